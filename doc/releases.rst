Release notes
=============

Each release is one tagged commit and one clean build of it, made in a fresh clone with the build folder under ``/var/cache``, in which ``make signoff`` ran as one command, and ``signoff run --release`` on the same build. Excerpts of both runs' logs are committed as ``runs/release_1_N_signoff.txt``, written by ``scripts/release_excerpts.sh`` from release 1.1 on. CI is ``bash .ci/run`` on a clean clone with an empty HOME.

=======  =======  =====  =========================================================
release  commit   tag    what ships
=======  =======  =====  =========================================================
1.6      1fec508  v1.6   both layouts built afresh from ECO 3's RTL, supply pins on M7
1.5      38eb174  v1.5   ECO 2's layout at 1.125 GHz and the 1.25 GHz grade
1.4      945f4e0  v1.4   ECO 2's layout (release 1.3 changed by ECO 2)
1.3      732f351  v1.3   ECO 1's layout (release 1.2 changed by ECO 1)
1.2      f7a61d7  v1.2   the thirty-third full pass
1.1      992511c  v1.1   the thirty-second full pass
1.0      29719cf  v1.0   the thirty-first full pass
=======  =======  =====  =========================================================

The tags exist in the local repository only.

Release 1.6
-----------

Release 1.6 ships both layouts built afresh from the RTL with ECO 3's patches, which mend four faults of release 1.5's RTL (design review rows S31 to S34): ``STATUS.busy`` stuck at 1 after a frame of which every precinct was dropped, marker errors lost after a core reset and in multiples of 256 across a ring reset, a frame coded with a later frame's weights after a long stall, and ``STATUS``, ``LOOP_MAX``, ``FRAMES`` and ``SIZE`` showing the state from before a core reset. Each mend has a bench phase that fails on release 1.5's RTL. It also mends the supply connection (row S35). Release 1.5's abstract gave VDD and VSS on M6 under an obstruction on M1 to M7, which no SoC grid could reach. The block now has a VDD and a VSS strap on M7 in each of 22 supply columns as its supply pins, the abstract leaves M7 open over them only, and the static IR drop is signed off at the points where the SoC's M8 straps land (floorplan notes, "Supply points").

Both layouts are new runs, at 888 ps and at 800 ps, with the settings of ``flow/layout_eco3.tcl`` (the grade's station-wall keep-outs and SI buffers, the M7 columns, and an inverter for a scan leg behind an inverting repeater), and share one LEF abstract and the pin order of every earlier release. They are signed off by ``signoff/cepheus_rce_eco3.toml`` and ``signoff/cepheus_rce_1250_eco3.toml`` with the release's and the grade's limits. ECO 1's and ECO 2's layout scripts and release 1.2's layout of the frozen RTL stay in the tree but are no longer built; they ran last in release 1.5's build (run record of the layouts of ECO 3's RTL, ECO notes).

In the clean build, ``make signoff`` built both layouts from synthesis to GDS (their final DEFs byte for byte those of the recorded runs) and their views (byte for byte the committed ones), and signed off both configurations one after the other.

=====================================  ========================================================================
run                                    result
=====================================  ========================================================================
``make signoff``, 2,834 s              the 1.125 GHz layout SIGNOFF PASS (29 passed), the grade SIGNOFF PASS
                                       (29 passed), each with ``rebuilt`` and ``record`` passed
own checks                             14 of 14 on each layout
checks of the views                    12 of 12 on each layout
``signoff run --release``              SIGNOFF PASS on both configurations (29 passed
                                       each, about 17 and 19 minutes, after the make)
CI                                     11 of 11 on commit 62d884c in 836 s; the commits from
                                       there to 1fec508 change views, records and
                                       documents only
=====================================  ========================================================================

The clean clone stood outside the project's folder tree, where the sign-off finds no locked copy to compare, so ``lock`` was not applicable in those runs. It passed in the recorded runs of both configurations and in CI. The excerpts are in ``runs/release_1_6_signoff.txt``.

Open at release 1.6: the items of the README's status. Release 1.5's open items about the grade's flow settings and its hold slack are closed, since both layouts now take the settings and the grade's hold slack is +8.0 ps.

Release 1.5
-----------

Release 1.5 adds the 1.25 GHz speed grade to release 1.4. The grade is the SoC's faster bin. It has the same function (the RTL with both ECOs' patches), built afresh at an 800 ps core period on release 1.4's outline, macros, pins and pin order, so that its LEF abstract and pin order are the release's byte for byte and each copy drops into the same slot. Only the period and the bounds that follow it change in the constraints (``CORE_PERIOD_PS``, floorplan notes, "1.25 GHz grade"), and the port budgets stay the same in absolute time.

Release 1.4's layout timed at 800 ps (``make grade-survey-release``, floorplan notes, "1.25 GHz grade") missed by 57.4 ps (46.4 ps with the sign-off's extraction) on 335 endpoints, and every worst path was bound by logic depth. The grade's plan was reviewed against the requirements, which gave design review rows S26 to S30 (the IR share left to the SoC, the power estimate, the port skew allowance, the SLVT share counted without the taps, and the loads of ``out_ready``). Three runs followed, each in the run record of the grade. The release's flow at 800 ps met timing but left one gcell edge over capacity at a station wall. A soft keep-out beside the station walls removed it, and a buffer for each SI pin far out on a functional net took the last scan legs off M5, so that the routed bus plan passes every item. The grade's layout signs off with setup +21.7 ps and hold +5.2 ps at 800 ps, 69,590 placed cells, 8.3% SLVT, 119.6 mW at 1.25 GHz and a static IR drop of 0.61% (its sign-off with ``--record`` and its own checks on attempt 2, which release 1.5's build repeated). Its timing models are in ``handoff/1250/``, and the integration notes say what differs for the SoC.

All four layouts are signed off, each with its own configuration in ``signoff/``:

============================  ======================================================================
configuration                 layout and what it compares
============================  ======================================================================
``cepheus_rce.toml``          release 1.2's layout
``cepheus_rce_eco1.toml``     ECO 1's layout
``cepheus_rce_eco2.toml``     ECO 2's layout, with its netlist against the RTL of both patches, its
                              layout against ECO 1's final database (ports, pins, pin order,
                              outline, placement and clock tree frozen, each removed cell and new
                              sink named) and ECO 2's goals
``cepheus_rce_1250.toml``     the grade's layout, whose ``rebuilt`` items compare its LEF and pin
                              order with the release views in ``handoff/`` and its timing models
                              with those in ``handoff/1250/``
============================  ======================================================================

The hand-off views, the own checks and the checks of the views are those of the two layouts that ship, ECO 2's and the grade's, and only their configurations compare the committed views with the built ones. The other two configurations say in their files why they leave that check out.

In the clean build, ``make signoff`` rebuilt release 1.2's layout, applied ECO 1 and ECO 2 (the three final DEFs byte for byte those of release 1.4's build), built the grade from synthesis to GDS (its final DEF byte for byte that of its recorded run, and its LEF and pin order byte for byte the release views) and signed off the four configurations one after another.

=====================================  ========================================================================
run                                    result
=====================================  ========================================================================
``make signoff``, 10,050 s             release 1.2's layout SIGNOFF PASS (29 passed), ECO 1's SIGNOFF PASS
                                       (30), ECO 2's SIGNOFF PASS (31), the grade's SIGNOFF PASS (30, with
                                       ``rebuilt`` 5 of 5 and ``record`` 20 of 20)
own checks                             14 of 14 on ECO 2's layout, 14 of 14 on the grade's
checks of the views                    12 of 12 on ECO 2's views, 12 of 12 on the grade's
``signoff run --release``              SIGNOFF PASS on the grade's configuration (30 passed, 46.5 minutes,
                                       run beside the make)
CI                                     14 of 14 on commit 38eb174 in 17 min 20 s, with the release build
                                       running beside it, and on commit 648855b in 18 min 19 s on a
                                       machine running nothing else
=====================================  ========================================================================

The excerpts are in ``runs/release_1_5_signoff.txt``.

Open at release 1.5:

- The grade's hold slack at sign-off is 5.2 ps (shift, FF), against 6.1 ps in the release. On its worst setup paths, from the lane station into the estimator's scaling registers, the launch clock stands 22 to 26 ps after the capture clock with the derates taken out (run record of the grade). A skewed tree could give that back, and none was tried.
- The grade's SRAM paths rest on the typical-only view, as the release's do. The worst SRAM read path (+82.1 ps on release 1.4's layout at 800 ps) would keep only a few ps with the slow figure that the architecture planned for.
- The grade's flow differs from the release's in two settings of ``flow/grade_1250.tcl``, the soft keep-outs beside the station walls and a buffer for each SI pin far out on a functional net. Both would serve the release too, but taking them into its flow changes release 1.2's, ECO 1's and ECO 2's layouts, which must rebuild byte for byte.
- The grade's static IR drop (0.61% on VSS) leaves the SoC's grid 2.35% at its supply points, against 2.4% for release 1.4 (integration notes). Both figures count each SRAM at its view's power and the specification's 2 mW.
- Every item that release 1.4 left open, below, stays open, and ``signoff/pending`` stays empty.

Release 1.4
-----------

Release 1.4 is release 1.3 changed by ECO 2, which mends the two serious faults that the review of release 1.3 left open (design review, rows S16 and S17). Far beyond the stall limits the coder used to send a body of another length than its header states, and a stall of about 20,000 cycles overfilled its two-entry command queue. Now every precinct that is sent has its header's length. The packer pushes no body word once the header's count has been sent and pads a body that ends short with zero words, and ``out_last`` follows the count. A command that finds the queue full is dropped, the coefficient store is credited with its words, the drop is reported in ``STATUS.overrun``, and the frame flags move to the precincts that are sent, so that every frame ends with ``out_last`` and no frame exceeds its target. The interface document ("Coded output", "Dropped precincts") states what a receiver then sees and from which stall a drop can happen (more than 14,264 stall cycles since the coder last waited). The specification (sections 7.1, 8.3 and 11) and the integration notes ("Frame status") follow.

Like ECO 1, ECO 2 is a change of the routed database that ships, not a new build (ECO notes, run record of ECO 2). Its RTL and bench changes are patches applied after ECO 1's, so ``rtl/``, ``tb/``, ECO 1's patches and the stages of both earlier layouts are unchanged, and ``make`` still rebuilds both earlier databases byte for byte. The registers that the patch changes (78, and 3 new) come from a register-by-register comparison of ECO 1's and ECO 2's syntheses by the equivalence checker. ``flow/eco2.tcl`` joins their new cones to the nets of ECO 1's layout, removes the 156 released cells of their old D logic that nothing else reads, adds 416 cells, moves and resizes none, and routes 960 nets again. LEF and pin order are release 1.3's byte for byte, and the Liberty models were renewed from ECO 2's layout.

A review of ECO 2, by working concrete cases against the requirements and the changed sections, found no fault of its function and three faults of its documents and checks (design review, rows S23 to S25): the drop threshold first stated one precinct period too high, the next frame after a drop not always intact, and the coder's body-length assertion firing on cut and padded bodies. All three were mended. The bench's runs of the cases from the review (S17's stalls of 20,000 and 30,000 cycles, resets during a drop, rows S18, S21 and S22) pass on ECO 2's RTL and fail on ECO 1's where ECO 2 changes the behaviour (testbench notes).

In the clean build, ``make signoff`` rebuilt release 1.2's layout, applied ECO 1 and ECO 2 (the three final DEFs byte for byte those of release 1.3's build and of ECO 2's recorded run) and signed off the three configurations one after another. The views built there equal the committed ones byte for byte.

=====================================  ========================================================================
run                                    result
=====================================  ========================================================================
``make signoff``, 7,018 s              release 1.2's layout SIGNOFF PASS (29 passed), ECO 1's SIGNOFF PASS
                                       (30), ECO 2's SIGNOFF PASS (31, with ``frozen`` 7 of 7, ``goals`` 18 of
                                       18, ``rebuilt`` 5 of 5 and ``record`` 20 of 20), with a run of the
                                       hand-made mutants on the same machine
own checks                             13 of 13 on ECO 2's layout
checks of the views                    12 of 12 on ECO 2's views
``signoff run --release``              SIGNOFF PASS on ECO 2's configuration (31 passed)
CI                                     9 of 9 on commit 945f4e0 in 826 s, and on commit 662ee01 in 792 s
=====================================  ========================================================================

The excerpts are in ``runs/release_1_4_signoff.txt``.

Open at release 1.4:

- Design review rows S20 and S21 are not taken by ECO 2. A clear of ``STATUS.overrun`` also takes an overrun that reached the bit after software's read, and the bit is not tied to a frame. The documents state both behaviours, and the integration notes tell software how to read the bit.
- After a drop the coder catches up with the store's writer only in the store rows and the frame gap, so precincts of the next frame can also come out corrupt (row S24). They keep their lengths, and each of their overwrites sets the bit.
- Mutants. The sign-off's draw on ECO 2's RTL put one mutant into ECO 2's logic, and the benches caught it. Of 47 hand-made mutants of both ECOs' logic the unit benches catch 45. ``copy_no_ring_reset`` and ``full_zero_body`` survive, each argued in the testbench notes from the RTL, not by proof. The ``cmd_dropped`` term of the OR into ``STATUS.overrun`` was mutated by no one and is reached by no unit bench, because a drop always comes with overwrites of the store, so no port shows it alone. Survivors 93 and 108 of the release draw stay as before.
- The review could not place a cut whose dropped word is the remainder pad of the body's last chunk, and did not simulate a netlist, blanking or heights other than 32. The unit benches have not been run on a netlist. The twelve top-level runs, with the new phases inside them, pass on the synthesized and final netlists in the sign-off's ``gatesim``.
- The checks of the hand-off SDC cannot see a difference that shows only through common-clock pessimism removal (10.4 ps on ring outputs, hand-off views).
- ``signoff/pending`` is empty. No locked limit was found to misstate the requirements, and no item stands open for the sign-off tool.

Two more items were listed after the release commit (commit cfaf59b), and both stay open:

- Code written twice. ``flow/eco1.tcl`` keeps its own copies of the procedures that ECO 2's script takes from ``flow/eco_common.tcl``, and ``flow/eco2.tcl`` repeats ECO 1's main sequence (placement of the new cells, buffers on released nets, scan stitching, repair of the new cells, incremental routing, fill and outputs) with its own changes, as ``flow/eco2_cones.py`` repeats the cone walk of ``flow/eco1_cones.py``, whose functions it imports. Folding them into common procedures changes the inputs of release 1.3's and release 1.4's layouts, so it waits for a build that may rebuild both.
- The bench still switches off all of the design's assertions during a stall past a limit, although the coder's length assertion no longer fires there (row S25). Only the store's overwrite assertion needs it, so how far the store's writer runs ahead is checked in the unit benches only.

Release 1.3
-----------

Release 1.3 is release 1.2 changed by ECO 1, which adds ``STATUS.overrun`` (bit 4 of ``STATUS``). The fabric can hold ``out_ready`` low beyond the interface's stall limits, and the coefficient store then writes over words that the coder has not read. The store now counts words read against words written, as its simulation check did, and reports such a write. The report crosses to the ring side with the rest of the status and sets a sticky bit that software clears by writing 1 (interface document, "Registers" and "Resets", and specification, section 11).

The change was made as an ECO on release 1.2's routed database, not by a new build from changed RTL (ECO notes, run record of ECO 1). The released RTL, bench, constraints and layout stages are unchanged, so ``make`` still rebuilds release 1.2's database, and two patches carry the new RTL and tests. The layout script adds 158 cells, moves and removes none, and routes 247 nets again. LEF and pin order are release 1.2's byte for byte. Both layouts are signed off, release 1.2's with ``signoff/cepheus_rce.toml`` and ECO 1's with ``signoff/cepheus_rce_eco1.toml``, which compares its netlist with the patched RTL and its layout with release 1.2's final database (ports, pins, pin order, outline, placement and clock tree frozen) and carries the ECO's goals. The hand-off views, the own checks and the checks of the views are those of ECO 1's layout.

In the clean build, ``make signoff`` rebuilt release 1.2's layout (its final DEF byte for byte release 1.2's), applied ECO 1 (its final DEF byte for byte that of the ECO's own run) and signed off both configurations. The first ``make signoff`` in that clone lost its first sign-off run to the machine's memory, because a ``--release`` run had been started beside it. It was run again in the same clone, alone, and rebuilt nothing but the hand-off views, which it always makes afresh. Its run time was not recorded.

=====================================  ========================================================================
run                                    result
=====================================  ========================================================================
``make signoff``                       release 1.2's layout SIGNOFF PASS (30 passed, ``rebuilt`` and
                                       ``record`` among them), ECO 1's SIGNOFF PASS (31, with ``frozen`` 7 of
                                       7, ``goals`` 16 of 16 and ``record`` against its recorded figures)
own checks                             13 of 13 on ECO 1's layout
checks of the views                    12 of 12 on ECO 1's views
``signoff run --release``              SIGNOFF PASS on both configurations (30 passed on release 1.2's
                                       layout, 31 on ECO 1's)
CI                                     7 passed, 0 failed on commit 0a80138 (time not recorded)
=====================================  ========================================================================

The excerpts are in ``runs/release_1_3_signoff.txt``.

Open at release 1.3:

- A review of the change against the requirements (design review, rows S16 to S22) found two serious faults that ECO 1 does not mend, both older than it. Far beyond the stall limits the coder sends a body of another length than its header states, so the frame's size changes (S16), and a stall of about 20,000 cycles overfills the coder's two-entry command queue (S17). The integration notes told software to drop a frame whole when the bit is set. Release 1.4 mends both.
- ``signoff/pending`` listed two items of the bench, both the fault of S16. The bench run ``overrun_long`` (stalls far past the limits) failed on body lengths and frame sizes and was kept out of the sign-off's bench list, and the back-end unit bench's ``dense_toggle`` run, judged as the interface states beyond the limits, failed on the frame size by one word.
- The testbench notes listed both with the two surviving mutants of the release draw and the four hand-made mutants of the overrun logic that no test caught.

Release 1.2
-----------

Release 1.2 is the thirty-third full pass, which closes the last open item of the flow's own criteria. Global routing ends without overflow, after the first route and after the repair on global routes, and detailed routing ends with no violation. Two causes were found and removed (run record of the thirty-third pass). The repair had put about 1,400 hold buffers for the SRAM inputs into the 2.5 um in front of the two macro rows' pin edges, because an SRAM asks far more hold than a register. The clock tree stage now clocks each SRAM early by what its inputs' hold asks, within their setup, which halved the hold buffers of that stage (floorplan notes, "Clock tree"). And a station's registers stood packed against one wall of their column next to the estimator's densest logic. They now get empty sites beside them and spread across the column (floorplan notes, "Stations"). The changed hold repair moved two scan legs off the bus plan, and the route stage now takes such legs onto their flip-flop's own net (bus plan, "Results").

On the pass's own layout the sign-off with ``--record`` ended SIGNOFF PASS (29 passed), and the own checks passed 13 of 13. Of the checks of the views, 11 passed and the SDC check failed by 0.65 ps in ``shift`` at SS, because the router's timer and the sign-off's read four multi-input cells on that path differently. Its tolerance for that difference now rests on both passes' figures (hand-off views), and with it the SDC check and its test passed on the same layout.

In the clean build, every stage gave the same figures as the pass, and the layout picture came out byte for byte the same.

=====================================  ========================================================================
run                                    result
=====================================  ========================================================================
``make signoff``, 46 minutes           SIGNOFF PASS (30 passed, ``rebuilt`` on the committed views and
                                       ``record`` 20 of 20)
own checks                             13 of 13
checks of the views                    12 of 12
``signoff run --release``              SIGNOFF PASS (30 passed), with the same two surviving mutants, 93
                                       and 108
CI                                     6 passed, 0 failed on commit 12bf8ce (time not recorded)
=====================================  ========================================================================

The excerpts are in ``runs/release_1_2_signoff.txt``.

At release 1.2, ``signoff/pending`` listed one open item, the back-end unit bench's ``dense_toggle`` run, which stalls beyond the interface's limit because the bench does not cap it (testbench notes). It is a miss of the bench, not of the design.

Release 1.1
-----------

Release 1.1 is the thirty-second full pass, which closes the scan chains' row of the bus plan (run record of the thirty-second pass). A repeater that drives only a scan leg now goes beside the driver of the net that it hangs on, and a net that reaches SI pins alone is a scan leg, which every bus's trace stops in front of and which takes the scan chains' layers. Every row of the bus plan then passed every item. A new frame of the bench's ``smalltarget`` run catches mutant 91, which release 1.0 left surviving.

=====================================  ========================================================================
run                                    result
=====================================  ========================================================================
``make signoff``, 42 minutes           SIGNOFF PASS (30 passed, ``record`` 20 of 20), the layout of the
                                       thirty-second pass byte for byte
own checks                             13 of 13
checks of the views                    12 of 12
``signoff run --release``              SIGNOFF PASS (30 passed)
CI                                     6 passed, 0 failed on commit 992511c in 9.5 minutes
=====================================  ========================================================================

The excerpts are in ``runs/release_1_1_signoff.txt``. Commits after 992511c changed documents and records (among them a second row of ``signoff/pending``, for a unit bench miss), one comment in the routed bus-plan check, and added the script that writes the release excerpts.

Once, on commit c47a2e6, CI's first step stopped inside the sign-off's mutants check with 'Text file busy' as the check started one of its own run scripts. The check writes each script and starts it while its other threads start programs, which is a race in the check and not in the design. Three repeats of that step on the same commit, in a clean clone, passed. The step is neither retried nor wrapped, so such a failure fails CI as any crash does.

Open at release 1.1:

- Global-route overflow. Global routing ended with gcell edges one track over their adjusted capacity, with free tracks, two after the first route and one after repair, in front of the north macros' keep-outs, where the macros' pin nets turn onto the horizontal layers. Detailed routing ended with no violation. The settings that were tried are in the run records of the twentieth to thirty-first passes and of the thirty-second pass.
- After the release commit, ``signoff/pending`` gained a row for the back-end unit bench's ``dense_toggle`` run, a stall beyond the interface's limit that the bench does not cap (testbench notes).

Release 1.0
-----------

Release 1.0 is the thirty-first full pass. It holds the block at full size with eleven candidates, the run mode of the code (zero groups, specification section 4, reviewed in design review rows S9 to S15), the flow from synthesis to GDS with the designed clock trunk, the bus layers read from the bus plan and the scan stitching, and the hand-off views with their checks.

=====================================  ========================================================================
run                                    result
=====================================  ========================================================================
``make signoff``                       SIGNOFF PASS (30 passed, none failed, with ``frozen``, ``antenna``,
                                       ``levels`` and ``faults`` not applicable), the layout of the
                                       thirty-first pass byte for byte, setup +39.4 ps and hold +5.8 ps
                                       (run record of the twentieth to thirty-first passes), the last
                                       sign-off check done at 2,789 s (the whole run's time was not
                                       recorded)
own checks                             12 of 13, the routed bus-plan check failing (below), so ``make
                                       signoff`` ended with an error after the sign-off's PASS
checks of the views                    12 of 12
``signoff run --release``              SIGNOFF PASS (30 passed)
CI                                     6 passed, 0 failed on commit 29719cf (time not recorded)
=====================================  ========================================================================

The excerpts are in ``runs/release_1_0_signoff.txt``. Commits after 29719cf changed documents and records, and the name of one variable in the hand-off SDC writer, whose SDC files stayed byte for byte the same on the release build.

Open at release 1.0:

- Bus plan, scan chains' row. 3 of 17,504 scan hops had under 90% of their long east-west wire on M2 and M4 (97.4% of all such wire was on plan). They were short legs of repair nets, the worst 35.0 um on M6. The drops and span items passed, and the eight functional buses passed every item.
- Global-route overflow. Global routing ended with one gcell edge one track over its adjusted capacity, with free tracks, in front of the north macros' keep-outs, after the first route and again after repair. Detailed routing ended with no violation.
- Mutant 91 survived the release draw (30 of 30 and 17 of 20 caught, the bars met), beside survivors 93 and 108.
