Twentieth to thirty-first full passes: the run mode of the code, closed again
=============================================================================

The run mode of the code (zero groups with one-bit flags, a 60-position look-ahead in the coder and a causal count in the estimator) added 9,760 synthesized cells and 3,144 flip-flops to the frozen netlist, in the frozen outline. Each pass ran ``make final`` with eight threads (the twenty-third and the twenty-sixth to twenty-ninth with seven) in a fresh clone of the commit named below, with the build folder under ``/var/cache``, followed by ``make bus-plan-check-routed``. Stage figures are in ``runs.csv``.

==============  =======  ===================================================================  ==================================================================================================================
pass            commit   change                                                               result
==============  =======  ===================================================================  ==================================================================================================================
twentieth (1)   b23e66a  run mode in the RTL                                                  route stage stopped: no ``length_*`` register
twentieth       5417c3e  length station registers named ``length_code`` and ``length_extra``  overflow 0, setup +26.8 ps, hold +8.9 ps
twenty-first    080a33f  scan stitch by hop cost, stations as runs, far SI nets on M2-M4      scan hops 2 of 17,754; overflow 2, then 3
twenty-second   ec15ab6  look-ahead registers packed                                          sign-off ``rtl`` passes; overflow 2
twenty-third    46ec12d  store read on M4 to M7                                               overflow 1, at the lengths station's top
twenty-fourth   afd5455  station columns stop ten rows short of the macro keep-outs           overflow 0, setup +27.1 ps, hold +7.6 ps
twenty-fifth    7227301  a buffer behind each reset port                                      repair removed the buffers; overflow 3, then 2
twenty-sixth    1b65aae  reset buffers kept from repair; M4 to M7 keep back 15%               overflow 2, then 2; setup +36.2 ps
twenty-seventh  (local)  as the twenty-sixth, M4 to M7 keep back 12%                          overflow 1, then 1; setup +36.4 ps
twenty-eighth   547be7f  a band at half density in front of each keep-out                     placement check refused it (DPL-0033)
twenty-ninth    (local)  as the twenty-eighth, the band at a quarter density                  placement check refused it (DPL-0033)
thirtieth       1b32c25  as the twenty-sixth, eight threads                                   same layout; the check's test missed a net
thirty-first    cf756b7  feedthrough valid nets held past their reset gates                   overflow 1, then 1; setup +32.2 ps
==============  =======  ===================================================================  ==================================================================================================================

Run mode and naming
-------------------

The first try of the twentieth pass stopped at the route stage, because the estimator's length registers had new names and the layout settings find the lengths station by ``length_*``. The registers were renamed in the RTL rather than the pattern widened, and the bus plan's station grew from 132 to 220 registers (a 6-bit codeword length and a 4-bit flag or deferred count for each lane of each candidate).

The twentieth pass met timing with margin and global routing showed no overflow. Its whole sign-off (``signoff run`` in the same clone) passed every check but three::

    FAIL  rtl       fail registers: 122 of 15471 registers' next states differ from the RTL: u_coder.ahead_neg[0][0], ...
    ERROR rebuilt   there is no file build/handoff/cepheus_rce.lef
    FAIL  record    fail cell_area_um2: 10915, recorded as 9117.9; fail power_mw: 111.54, recorded as 107.43

The 120 sign registers of the look-ahead were declared as an unpacked array of one-bit words, which the RTL reader takes as a memory, and the comparison could not pair them with the netlist's, nor the two sign bits that they feed. The equivalence with the synthesized netlist passed. Declared as packed arrays, the same registers pass (``signoff run --only lock,rtl`` on the twenty-second pass: 7 of 7 items). The hand-off views had not been built in that clone, and the recorded figures were still the old netlist's.

Scan chains
-----------

On the twentieth pass, with the old stitching, 15 of 17,591 scan hops had under 90% of their long east-west wire on M2 and M4 and one ran 42.3 um on M5. The twenty-first pass stitched each feedthrough station as one run that enters and leaves its column at the same end, ordered the bands by a cost that keeps hops from bus registers short, and gave M2 to M4 to functional nets whose SI pin stands a column away from their other pins. That left 2 hops under 90% (19.3 um on M6) and a 9.1 um run on M5. The same stitching on the nineteenth pass's netlist had taken the 17 hops down to 4 and passed the drops item.

========================  ======================  ======================  ============================
pass                      hops under 90%          longest drop            widest hop (allowed)
========================  ======================  ======================  ============================
nineteenth                17 of 13,776 (80.5%)    23.6 um on M7           149.1 um (361.3)
twentieth                 15 of 17,591 (81.0%)    42.3 um on M5           97.8 um (350.7)
twenty-first              2 of 17,754 (98.8%)     9.1 um on M5            not printed
twenty-third              4 of 17,688 (97.0%)     12.9 um on M5           123.4 um (350.9)
twenty-fourth             2 of 17,453 (98.0%)     15.8 um on M5           100.5 um (139.4)
========================  ======================  ======================  ============================

The functional buses passed every item in every pass, as the check then measured them. On the thirtieth pass the check's own bad-input test moved the longest M6 run of a feedthrough valid net to M2, and the check did not see it: the check, like the route stage, followed a station hop forward through buffers and inverters only, and the valid bit passes its reset gate on the way to the next station. Both now also trace back from each station register. The check then found 4 feedthrough nets under 90% on the thirtieth pass (52.8 um on M4), and none on the thirty-first, where the route stage gave them the feedthrough's range.

Global-route overflow
---------------------

The nineteenth pass took 2 overflowing gcell edges into detailed routing, on M6 at the east edge of the lengths station's column (x 291.3 to 292.4 um). Every overflow of these passes was one track over the adjusted capacity of a gcell edge that still had free tracks, and the global router stops its extra rounds once every remaining overflow is of that kind. They lay in two kinds of place: the east edge of the lengths station's column, and the gcells within 3 um of the macros' pin-edge keep-outs, north and south, in front of both stores.

- Twenty-first and twenty-second passes: 2 edges after the first route, in front of the north coefficient macros (y 72.4 to 75.8 um, x 222 to 293 um) and at the lengths station's edge. The store read then kept to M4 and M5, so all its east-west runs crowded M4 where they leave the macros.
- Twenty-third pass, store read on M4 to M7: 1 edge, at (292.4, 75.2) um, where the lengths station's column, now 220 registers, met the keep-out in front of the north macros.
- Twenty-fourth pass, station columns ending ten rows short of the keep-outs: no overflow after the first route nor after repair.
- Twenty-fifth to twenty-seventh passes, one buffer more behind each reset port: 3, 2 and 1 edges again, in front of the north line store (x 92 and 120 um), the north coefficient store (x 260 um) and once the south line store (x 82 um). Keeping back 15% or 12% of M4 to M7 instead of 20% did not change the kind or the count of these excesses, since the router fills whatever capacity it is given to the same stopping point. 15% gave the best setup slack and was kept.
- Twenty-eighth and twenty-ninth passes, a band of 2.7 um in front of each keep-out held to a lower placement density: the placer's own check refused the partial blockages, and both passes stopped at placement.

The excesses move between these gcells from run to run with any change of the netlist or the tree, and detailed routing ended with no violation in every pass. We found no setting of the global router that removes them, so the item stays open: global routing must show no overflow before detailed routing, and the released layout does not meet that (``signoff/pending``).

Thirty-first pass
-----------------

The thirty-first pass is the layout that ``make signoff`` rebuilds from a clean clone. The thirtieth pass, run with eight threads, gave the same layout as the twenty-sixth with seven, so the thread count did not change the result.

=========================  =============================
figure                     value
=========================  =============================
synthesized cells          59,770 (15,471 registers)
placed cells               73,823 with taps
utilization at floorplan   49.5%
final utilization          52.2%
setup, hold (flow, final)  +32.2 ps, +6.4 ps
global-route overflow      1, 1
router markers             0
=========================  =============================

Its sign-off, run with ``--record`` in the same clone on the checks that give the recorded figures, wrote ``signoff.csv``. The twenty-fourth pass had the whole sign-off, which passed every check but ``electrical``: ``ring_rst_n`` reached its synchronizer with no buffer, since ``buffer_ports`` leaves ports alone that reach only asynchronous clears, and a repair buffer had stood there by chance before. The clock tree stage now puts a buffer behind each reset port and keeps it from repair (twenty-sixth pass on).

Release build
-------------

``make signoff``, run as one command in a fresh clone of commit 29719cf, rebuilt the layout of the thirty-first pass byte for byte (the same final DEF) and ended the sign-off with SIGNOFF PASS (30 checks passed). ``signoff run --release`` on the same build ended SIGNOFF PASS as well. The own checks passed but the routed bus-plan check (scan chains' row), and the checks of the hand-off views all passed. The excerpts are in ``release_1_0_signoff.txt``.

=========================  =============================
figure                     release build
=========================  =============================
setup, hold (sign-off)     +39.4 ps, +5.8 ps
placed cells (sign-off)    70,966, taps apart
cell area                  11,012.8 um2
static IR drop             0.60%
power on the workload      111.2 mW
port skew, clock slew      15.4 ps, 28.2 ps
=========================  =============================
