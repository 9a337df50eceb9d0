Full passes at eleven candidates
================================

After the first full pass the RTL moved to eleven candidates, a second lane station and a lane bus without ``band_last``, so its layout no longer matched the RTL and the ``rtl``, ``gatesim``, ``power`` and ``ir`` checks failed on it. We ran the whole flow again from synthesis, four times in a row, each run answering the sign-off report of the one before. Every run went from a clean build folder of its own with ``make final`` and then ``signoff run signoff/cepheus_rce.toml``. The rows are in ``runs.csv`` as the second to fifth full passes.

Second pass: abutted macros, scan enable tree of sixteen loads a buffer
-------------------------------------------------------------------------

The netlist now matched the RTL: ``rtl``, ``gatesim`` (all twelve runs on both netlists, from three random starts and all ones), ``power`` and ``slack`` passed. Two layout faults remained::

    FAIL routing rules/Metal_Spacing/M4: 14 markers (the end pin of each macro 24 nm from the next macro's obstruction)
    OPEN electrical slew/func/SS: 31 pins over; worst scan_enable_buffer_1_0/A 0.3946 ns (at most 0.32)

The macros of a row now stand 0.288 um apart (six M4 tracks), and the scan enable tree takes eight loads a buffer instead of sixteen, so that its upper nets no longer span half the strip.

Third to fifth passes: spaced macros, the smaller scan tree, slew margin
-------------------------------------------------------------------------

The spacing removed the 14 M4 markers. In the fourth pass the scan tree's slew was in limits, but a dozen other pins, in the register block, read 383 ps of slew against 320 ps after extraction, where the flow's estimate on global routes had them inside. ``repair_design`` now keeps 25% of slew margin at the clock tree and after global routing, and in the fifth pass no pin is over the limit. The fifth pass is the layout that ``make final`` builds from the commit that adds the content stamps of the later stages, and its sign-off run was made with ``--record``, which wrote ``runs/signoff.csv``.

==========================================  ===========  ===========  ===========  ===========
figure                                      second       third        fourth       fifth
==========================================  ===========  ===========  ===========  ===========
final setup WNS, flow's own (ps)            +24.6        +38.9        +39.6        +36.6
final hold WNS, flow's own (ps)             +5.9         +8.0         +8.3         +6.1
sign-off setup slack (ps)                   n/a          n/a          +45.4        +43.8
sign-off hold slack (ps)                    n/a          n/a          +6.6         +7.7
cells, fill apart                           62,100       61,627       62,475       62,514
utilization                                 48.9%        48.8%        49.0%        49.0%
routing markers at sign-off                 14 (M4)      n/a          3 (M5)       3 (M5)
DRC markers, rule M4.W.5                    n/a          n/a          135          135
slew pins over the limit at SS              31           0            12           0
static IR drop                              n/a          n/a          0.48%        0.48%
==========================================  ===========  ===========  ===========  ===========

The second pass's sign-off run was stopped after ``gatesim`` once its two faults were known, and the third pass's after ``corners``, because the fourth pass covered both, so "n/a" marks figures that those runs did not reach. Every run also failed on the stale rows of ``signoff/pending`` written before the first routed layout, which named checks that now pass.

What is left
------------

The M4.W.5 markers and the three M5 end-of-line markers sit at the SRAM pins. The macros are turned so that the pin edge faces the channel, which makes every M4 pin face north or south. M4 runs east-west, so the router reaches each pin with a wrong-way M4 stub as narrow as the 24 nm pin, below the 44 nm that the rule asks for a wrong-way shape. A wider stub would touch the macro's obstruction beside the pin. This needs either a macro view that leaves room at the pins or another arrangement of the macros, and it is the first item of the next layout work.
