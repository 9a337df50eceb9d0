First full pass, placement to GDS
=================================

This is the first run of the layout from the placed database through the clock tree, routing, the ECO stage and filler to the GDS, followed by the whole sign-off run. It was run three times on the same day, each time from the placement that was current then. Pass 1 started from the placement of the first synthesized netlist (53,581 placed cells), and its sign-off run found the RTL had moved on. Pass 2 and pass 3 started from the next placement (53,416 cells). Pass 3 differs from pass 2 only in the names of the SRAM clock nets: in pass 2 each of them had the name of its buffer, which the Verilog readers of sign-off refuse, so that ``rtl``, ``structure``, ``crossings``, ``equiv`` and ``power`` could not read the netlist. ``make final`` repeated pass 3 from the same placement and wrote the same DEF.

The figures below come from the stage reports in ``build/route``, ``build/route/pass2`` and ``build/route/pass3`` and from ``signoff run signoff/cepheus_rce.toml --out build/signoff-full``. Excerpts of the last sign-off report are in ``first_full_pass_signoff.txt`` beside this record, and ``layout.png`` shows the final layout of pass 3 without M1, M2, M5 and M6.

Flow
----

The stages are ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl``, with the make targets ``cts``, ``route``, ``final`` and ``signoff``. From the clock tree on, every stage times both modes (``func`` and ``shift``) at the slow and the fast corner, each corner with the SRAM's typical view, and saves a database and a DEF.

- Clock tree: ports get buffers, the SRAM clock pins are taken off ``clk``, and the tree builder runs with ``-max_skew 30`` and clock wires priced on M5. Each SRAM clock pin then gets a buffer of its own, fed from the same net as the leaf buffer of the nearest ungated register. The SDC is read again, so that the port budgets follow the tree, and setup and hold are repaired with 10 ps and 8 ps in hand. Crosstalk cures are off (``set_signoff_parts -noise_cures 0``).
- Global route with adjustments of 0.45 (M2), 0.35 (M3) and 0.20 (M4 to M7), repair on global routes, then detailed route on M2 to M7 with the SRAM access below.
- ECO: extraction and ``repair_routed_timing``. In pass 3 it found timing and limits met and changed nothing.
- Final: decap and filler, database and DEF, then extraction and timing through a SPEF. KLayout merges the GDS with the platform's layer map.

Results
-------

==============================  =========  =========
figure                          pass 1     pass 3
==============================  =========  =========
placed setup WNS, slow (ps)     -243.4     -104.5
setup WNS after the tree (ps)   26.8       31.2
setup WNS at global route (ps)  18.7       16.2
final setup WNS (ps)            25.6       23.6
final setup TNS (ps)            0          0
final hold WNS (ps)             4.0        8.4
global route overflow           0          0
router markers, final           2,210      2,206
cells (fill apart)              58,519     57,718
cell area (um2)                 8,565.8    8,481.8
utilization                     47.6%      47.4%
hold buffers added              4,240      3,358
==============================  =========  =========

Pass 1 timed ``func`` only, so its hold figure leaves out ``shift``. Global routing ended with one or two gcell edges over the adjusted capacity, all with free tracks left. The clock reaches both ends of the strip at nearly the same mean time (pass 3, ``6_final.arrival.rpt``)::

   clk west sixth: 1412 registers, mean arrival 314.4 ps late, 168.1 ps early
   clk east sixth: 937 registers, mean arrival 310.3 ps late, 167.3 ps early

Our own checks on the final netlist of pass 3: ``make scan-flush`` carries all 16 chains from ``scan_in`` to ``scan_out`` (11,666 flip-flops), and ``make reset-check`` finds ``out_valid``, ``ring_out_valid`` and ``ft_out_valid`` known after both resets. ``make scan-flush-test`` and ``make reset-check-test`` fail as they must, on a chain cut at its 5,000th flip-flop (chain 8) and on a core reset synchronizer whose clears are tied off.

SRAM pin access
---------------

The first detailed route left about 3,300 router markers, 3,252 of them at the SRAM pins, and 42 nets shorted or open, so that extraction refused the layout. The cause is the turned macro. Its M4 pins are 24 nm squares on the channel edge, inside the macro's M4 obstruction and 24 nm from the end of a 96 nm supply stripe, and the router reaches such a pin only along M4, which now runs along the macro edge through the obstruction.

We now draw the access ourselves. While the router runs, each SRAM pin is replaced by a port on an M5 pad beyond the macro edge, with an M4 blockage over the stub and pad. After the route, ``flow/sram_access.py`` puts the pins back into the DEF and draws, for each, a via from the router's end point on the pad down to an M4 stub as wide as the pin and reaching over it.

=============================================  =======  =======
marker                                         before   pass 3
=============================================  =======  =======
router's check, at SRAM pins                   3,252    2,206
router's check, elsewhere                      3        0
nets shorted or open (extraction)              42       0
sign-off routing, Metal_Spacing/M4             n/a      14
sign-off DRC, M4.W.5 (sampled windows)         n/a      129
=============================================  =======  =======

The router's own check counts every stub as RightWayOnGridOnly on M4 (2,192), which sign-off's routing check does not. The 14 spacing markers are the stubs of the end pins of each macro, 24 nm from the obstruction of the abutting macro where 72 nm is needed. The deck, however, marks every stub with M4.W.5 (44 nm least horizontal width of M4). An M4 shape that reaches a north- or south-facing pin can't be 44 nm wide without meeting the macro's obstruction, so the turned macros need either a macro view whose obstruction leaves room at the pins or another orientation.

Clock trunk
-----------

A designed trunk is in ``flow/cts.tcl``, selected with ``CLOCK_TRUNK=1``: a buffered binary trunk along the middle of the channel with eight taps at equal wire length and local trees below the taps. The tree builder balances neither the local trees against each other nor the gated branches against the taps, and its one try, on the placement before pass 1, left 186 ps between registers, against 68 ps with the builder's own tree. So the passes use the builder's tree, whose H-tree gives both ends the same mean arrival within 5 ps.

Sign-off
--------

The verdict of the run on pass 3 is SIGNOFF FAIL. Setup slack is 24.2 ps and hold slack 8.7 ps over all modes and corners, and ``lvs``, ``equiv``, ``crossings``, ``clocks``, ``slack``, ``electrical``, ``parasitics`` and the placement, grid and macro checks pass every item of their own. Each of these, however, fails on its row in the pending list, which still says that no routed layout exists, and those rows must go. What fails on the layout itself:

=============================  ==========================================  ====================================
check and item                 figure                                      cause
=============================  ==========================================  ====================================
drc, rule/M4.W.5               129 markers in the sampled windows          SRAM access stubs, 24 nm wide
routing, Metal_Spacing/M4      14 markers                                  end pins beside an abutting macro
rtl, registers                 1,281 of 11,662 registers differ            netlist older than the RTL
gatesim, synth and final       24 of 24 runs fail                          netlist older than the RTL and bench
power, ir                      no activity                                 the workload fails on the netlist
record                         no row in runs/signoff.csv                  no run with ``--record`` yet
=============================  ==========================================  ====================================

The layout of pass 1 showed two more faults that pass 3 no longer has: hold in ``shift`` from ``scan_in`` to the first flip-flop of each chain (-90 ps at SS, 16 endpoints), and a clock slew of 99.7 ps at TT at 245 registers that shared a leaf net with an SRAM clock pin.

What was not checked
--------------------

- The hold buffers at the SRAM inputs were not counted apart from the others, most of which sit on scan paths.
- The fast RVT Liberty gives XOR and XNOR cells a non-unate arc that the slow one lacks, and the timer passes it by (STA-1122).
- The power, IR drop and gate-level runs of sign-off did not run on a netlist of the current RTL.

Next
----

Settle the SRAM pin access with the floorplan, leave at least 72 nm between abutting macros, and run the layout again on a netlist of the current RTL, with ``--record``.
