Sixth to thirteenth full passes: SRAM view, frozen outline, bus layers, clock trunk
===================================================================================

Each pass ran ``make final`` from a clean build folder on a worktree of the commit named below, with eight (sixth to tenth: six) threads, followed by ``make bus-plan-check-routed``. The sixth and the thirteenth pass also had the whole sign-off run. Stage figures are the flow's own (slow and fast scenes of both modes); the rows are in ``runs.csv``.

Sixth pass: SRAM view with room at the pins, frozen outline
-----------------------------------------------------------

The fifth pass left one M4.W.5 marker at every SRAM connection, because a turned macro's 24 nm pins could only be reached by wrong-way M4 stubs as narrow as the pins. Widening the stubs to 46 nm was tried first on the fifth pass's routed database: the router then saw 2,192 spacing faults against the kit view's M4 obstruction and supply stripes, rerouted their neighbours into 5,567 faults, and extraction stopped on 9 shorts. The kit's view leaves no room for any access that the deck accepts, so the layout now reads a view with a notch around each pin (floorplan notes, "Pin access"), and the router lands a plain V4 via on every pin. The core was also fixed at the derived 462.294 x 92.610 um. Commit b530e58.

::

    5_route.log    Number of violations = 0.
    signoff        PASS routing, PASS drc (the M4.W.5 row under pending had nothing left to match), PASS lvs, PASS macros

With that, the sixth pass's sign-off failed only on two pending rows that no longer matched anything and on the recorded core and die areas, which the new outline changed. Its bus-plan check, written since, failed the layer item of every bus: the router had chosen all layers itself.

Seventh to thirteenth passes: bus layers, scan hops, clock trunk
-----------------------------------------------------------------

==========  ========  ===============================================================  =========================================
pass        commit    change                                                           routed bus-plan check
==========  ========  ===============================================================  =========================================
seventh     4f06394   bus nets get their row's layers; SI pins off far repair buffers  feedthrough 99.9%, ring 97.8% on plan
eighth      7363034   ring pins on M6, repeaters of every kind traced                   all functional layers pass but lane span
ninth       60a5af1   a scan buffer on every bus net                                    every bus fails layers (buffer extends bus)
tenth       43f35fb   chains stitched again after placement, lifting's gate moved       lane passes; one lane net without wire
eleventh    31fc3ec   designed clock trunk, unloaded repeaters removed                 70 of 73 registers found in each station
twelfth     d2b0b64   station trace 16 deep, feedthrough output buffers moved           feedthrough: one 11.2 um M2 run
thirteenth  1d31886   scan ports yield to bus layers, SI pins off far slew chains       only the scan chains fail
==========  ========  ===============================================================  =========================================

The ninth pass was taken back. In the tenth, one buffer was left with no load after its SI pin moved, so the bus net it drove had no wire, and the flow now removes such repeaters. In the eleventh, hold repair put up to eight buffers in front of the feedthrough inputs' first station, past the eight-cell search of the station trace. In the twelfth, the last flop of a scan chain was a feedthrough register, and the scan ports' M2 to M4 range, given last, won over the feedthrough's.

============================================  =========  =========  =========  =========  =========
figure                                        sixth      tenth      eleventh   twelfth    thirteenth
============================================  =========  =========  =========  =========  =========
clock tree                                    builder    builder    trunk      trunk      trunk
final setup WNS, flow's own (ps)              +25.7      +21.1      +25.6      +36.4      +25.9
final hold WNS, flow's own (ps)               +5.6       +7.6       +7.9       +8.3       +8.5
hold buffers                                  3,289      3,281      3,862      3,881      3,853
cells, fill apart                             61,996     61,828     61,959     61,982     61,892
scan hops off M2 to M4 / over their span      n/a        24 / 14    26 / 16    26 / 18    21 / 2
clk port registers, east minus west (SS)      n/a        n/a        -4.7 ps    -4.0 ps    n/a
============================================  =========  =========  =========  =========  =========

What stays open is the scan chains' row of the bus plan. A hop whose flip-flop sits on a bus hangs on the bus's net, which keeps to M5 to M7, so a hop that must cross a gap between flops (such as the 48 um between the first feedthrough station and the vertical lifting) runs on M6. The thirteenth pass's sign-off is recorded in ``thirteenth_pass_signoff.txt``.
