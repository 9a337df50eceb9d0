ECO 1: STATUS.overrun on the released layout
============================================

ECO 1 adds ``STATUS.overrun`` to release 1.2 by a change of its routed database (``eco/README.rst``). The patched RTL was synthesized with the release's script, and ``flow/eco1.tcl`` put the new registers' cones into release 1.2's final database with every released cell locked. The figures below are from the sign-off of the ECO's configuration with ``--record`` on the layout of commit 9b63428 (``runs/signoff.csv``), against the thirty-third pass's sign-off, which release 1.2 repeated. Release 1.3 (``make signoff`` on a clean clone of commit 732f351) rebuilt the same ECO layout, with a final DEF byte for byte the same, and its sign-off gave every figure of this table again.

=====================================  ===================  ====================
figure                                 release 1.2          ECO 1
=====================================  ===================  ====================
setup slack, worst of both modes       +41.4 ps             +41.4 ps
hold slack, worst of both modes        +7.8 ps              +6.1 ps
static IR drop                         0.56%                0.56%
power on the workload (estimate)       110.6 mW             110.7 mW
cells placed (sign-off, taps apart)    67,682               67,840
cells added, removed, moved            (none)               158, 0, 0
nets routed again                      (none)               247
scan flip-flops                        15,467               15,489
=====================================  ===================  ====================

The 158 cells are 96 gates of the cones and 22 flip-flops from the patched synthesis, 12 gates of the read term of ring data bit 4, 16 buffers on released nets and 12 cells that repair added or swapped on the new nets. Setup is still bound by the release's own worst path. Hold lost 1.7 ps on a released scan path (``lane_station[25]`` to ``lane_station[27]``), whose capturing clock leaf gained new flip-flops as loads. The ECO's configuration checks that nothing else moved: ``frozen`` passed on ports, pins, pin order, outline, placement and clock tree (the 22 flip-flops excepted as new sinks), and LEF and pin order came out byte for byte as release 1.2's.

Run time
--------

============================================  =========================================
step                                          time
============================================  =========================================
synthesis of the patched RTL                  about 150 s
cones and layout script (``flow/eco1.tcl``)    79 s (81 s in the release build), of which detailed routing 5 s
GDS                                           about 60 s
the release's layout from its netlist         298 s (floorplan to final) and GDS
============================================  =========================================

The ECO took about as long as the layout stages it spares, because this flow rebuilds the whole block in five minutes. What it buys is the release's layout untouched: a rebuild from the patched RTL would have placed and routed every cell again.

What failed on the way
----------------------

- The first patch counted words with one 13-bit adder. Synthesis made a ripple of full adders, and the ECO's layout missed setup by 354 ps on it. The ten low bits now step by one at most and toggle on ANDs of the bits below them (-128 ps), and the count's inputs are registered once more so that it works from local flip-flops (-3.6 ps, then met after the script's repair of the new cells).
- The cones reached the core reset through the release's NAND gate at the root of its tree, and the first layout hung 29 new loads on that net. Released reset paths then missed setup by 86 ps. A released net that many new cells read now gets one new buffer beside the driver of its nearest copy.
- New gates on the ``ring_in_valid`` and ``ring_in_data[4]`` port nets broke the sign-off's port-buffer rule and the slew limit (0.52 ns). A port is now read behind its input buffer.
- A new cell and a new net had the same name, which the sign-off's netlist reader refused. Cells and nets of the term are now named apart.
- In one run the router moved one released cell (``u_vlift._4787_``) by one site, far from the ECO. The script now counts released cells that moved after each step and stops if any did. No run since has moved one.
- A new flip-flop stood 21.6 um from its chain successor, and the link ran north-south on M7, which failed the bus plan's scan-chain row. The chain links that the ECO makes now take the scan chains' layers.
- The first make of the own checks in the ECO's folder ran the release's stage recipes there, because a make started from a recipe does not inherit ``-o``. The second make now keeps its own content stamps, written beforehand and dated before every result, and ran no stage.
- One trial with its stamps in another folder rebuilt the release's layout from its floorplan. Every stage came out byte for byte as before.
- The hand-off SDC check failed on the ECO's layout, because the two SDCs' ``ring_clk`` reference pins differ and the timer's removal of common clock pessimism moved the ring outputs' slacks by 10.4 ps. That removal is now off in the check's session (hand-off notes).
- The sign-off takes at most twelve bench runs, so the three passing overrun runs became phases of the ``ring`` run in the patched bench.

Not checked
-----------

- ``overrun_long`` and the unit bench's ``dense_toggle`` fail on body lengths far past the stall limits (design review S16) and stay listed in ``signoff/pending``.
- The ECO's new logic was timed only by the sign-off and the flow's reports. No path of it is near the worst.
