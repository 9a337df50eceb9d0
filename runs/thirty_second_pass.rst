Thirty-second full pass: the scan chains' row closed
====================================================

The thirty-first pass left one row of the bus plan open: 3 of 17,504 scan hops had under 90% of their long east-west wire on M2 and M4. All three ran from a functional or bus net to a hold or rebuffering repeater that drives nothing but the way to one SI pin, and repair had placed each repeater near its SI pin, so the long part of the hop lay on the net that the repeater hangs on, on M6 (bus plan, "Results", fourth attempt).

The pass took the build folder of the release build (synthesis to the clock tree of the thirty-first pass, which a clean build rebuilds byte for byte) and ran the route stage onward with eight threads on the two changes below, then ``make bus-plan-check-routed``, ``make handoff``, the whole sign-off with ``--record``, ``make own-checks`` and ``make handoff-checks``. Stage figures are in ``runs.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - After the repair on global routes, a repeater that drives only a scan leg goes beside the driver of the net that it hangs on.
     - 181 repeaters moved, the farthest 49.0 um. 1 hop under 90%: ``net10443``, 13.2 um on M6, the output of a hold buffer behind a feedthrough net, which the feedthrough's trace reached through the buffer and held to M5 to M7.
   * - 2
     - A net that leads to SI pins alone is a scan leg: every bus's trace stops in front of it, in the flow and in the check, and it takes the scan chains' range.
     - Every row of the bus plan passes every item; the scan chains have 100.0% of 2,399 um on M2 and M4. Setup +28.7 ps, hold +8.2 ps (flow report).

Run 2 is the thirty-second pass. Its global routing ended with 2 gcell edges one track over their adjusted capacity after the first route (one on M4, one on M6) and 1 after repair, on M4 at (119.7, 74.1) um, 1.2 um in front of the keep-out of the north line store's third macro, with free tracks (the thirty-first pass: 1 and 1). The edge lies in a column of the M5 supply straps, where the via stacks from the M2 rails up to M5 leave M4 pads at every rail, so that gcells there have 16 tracks of horizontal capacity where their neighbours have 20. The edge after repair on the thirty-first pass lay in such a column too, its edge after the first route did not. Detailed routing ended with no violation.

One more run (not kept) followed the sources of the overflowing edges, four of which were leaf nets of the scan enable's buffer tree. Those nets are constant in both modes and local, so the route stage gave them M2 and M3 alone (run 2 with ``set_net_routing -layers M2-M3`` on ``scan_enable_0_*``, six threads, route stage only). M4 was then clear, but M2 took 14% more demand and overflowed instead: 1 edge after the first route and 1 after repair, at (260.5, 74.1) um and (260.5, 74.7) um, again in the rows just in front of a north keep-out (of the coefficient store's third macro). Of the overflowing edges of the thirty-first pass, the thirty-second and this run, all but one lie in the band from about 70 to 75.9 um, below the north keep-outs, where the north macros' pin nets turn from M5 to the horizontal layers. The other (M6, at (291.3, 57.0) um, after the first route of the thirty-second pass) lies in the middle of the channel and was gone after repair.

A last run (not kept) tested whether the M6 supply straps matter there: the north keep-out band has no strap, while the strap pair nearest below it (at 71.8 and 72.2 um) lies in the band. With the M6 offset moved from 0.513 to 4.833 um, a strap pair stood inside the north keep-out and none in the north band, but one came into the same band in front of the south macros (at 22.1 and 22.5 um). From a full rebuild of the floorplan onward (six threads), global routing ended with 2 edges over their adjusted capacity after the first route, at (292.4, 39.3) um in mid-channel and at (292.4, 71.8) um in the north band, and 2 after repair, both in front of the south coefficient store at (271.3, 20.0) and (270.8, 22.8) um, beside the moved strap (M4 and M6, one track each). The band in front of each macro row overflows wherever the straps stand, so the offset went back to 0.513 um. With a 5.4 um pitch and turning bands about 6 um deep, no offset keeps straps out of both bands. A pitch of 7.254 um with the offset at 2.592 um does: one strap pair stands in each keep-out and the nearest others 6.4 um and 6.5 um from them, outside both bands (13 pairs in place of 17, 286 supply points a net in place of 374; the grid check passed at the floorplan). That run (not kept, six threads, stopped after global routing) still ended with 1 edge one track over after the first route and 1 after repair, now on M4 in front of the south macro row, at (65.6, 21.1) um and (265.1, 21.1) um, with no strap near them. So the M6 straps are not the cause: the rows in front of each macro row's pin edge are where the macros' pin nets turn onto M4, and one track more than the 15% reserve allows is asked for there, wherever the straps stand.

A last try gave the bands alone a smaller reserve: M4 and M6 at 10%, with a region cut of 6% everywhere but in the two bands (route stage on the release build's clock tree, six threads, stopped after global routing, not kept). The router rounds each cut capacity down, so M4's derated capacity fell by 26.9% in place of 17.3%, and global routing ended with 3 edges 4 tracks over. A band-only reserve cannot be set that way. The overflow item stays open.

The same pass also ran the testbench's new frame 4 of ``smalltarget``, which catches mutant 91 (testbench notes).

=========================  =============================
figure                     thirty-second pass
=========================  =============================
setup, hold (flow, final)  +28.7 ps, +8.2 ps
setup, hold (sign-off)     +37.3 ps, +8.1 ps
global-route overflow      2, 1
router markers             0
placed cells (sign-off)    71,251, taps apart
cell area (sign-off)       11,025.0 um2
static IR drop             0.60%
power on the workload      111.2 mW
port skew, clock slew      15.3 ps, 28.2 ps
mutants                    30 of 30, 18 of 20
own checks                 13 of 13
hand-off checks            12 of 12
=========================  =============================

The sign-off ended SIGNOFF PASS (29 checks passed; frozen, antenna, levels, faults and record not applicable, the last because ``--record`` wrote the figures to ``signoff.csv`` instead of comparing them).

Release build 1.1
-----------------

``make signoff``, run as one command in a fresh clone of commit 992511c with the build folder under ``/var/cache``, rebuilt the layout of the thirty-second pass byte for byte (the same final DEF; the stages up to the clock tree are those of the thirty-first pass) in 42 minutes, and ended the sign-off with SIGNOFF PASS (30 checks passed, the record among them at 20 of 20 figures). The own checks passed, 13 of 13, and the checks of the hand-off views, 12 of 12, so ``make signoff`` ended without an error. ``signoff run --release`` on the same build ended SIGNOFF PASS (30 passed). The excerpts of both runs are in ``release_1_1_signoff.txt`` (until release 1.2, ``release_signoff.txt``), written by ``scripts/release_excerpts.sh`` from their logs; those of release 1.0 are in ``release_1_0_signoff.txt``.
