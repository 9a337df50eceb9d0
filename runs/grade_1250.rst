1.25 GHz grade
==============

The grade is the released function, the RTL with both ECOs' patches, built afresh at an 800 ps core period on release 1.4's outline, macros, pins and pin order (``flow/grade.mk``, ``make grade-layout``). Its plan and the survey of release 1.4's layout at 800 ps are in the floorplan notes ("1.25 GHz grade"), and the review of the plan in the design review (rows S26 to S30). Every run below started from the same synthesis at 800 ps and ran each layout stage on eight threads. Stage figures are the flow's own reports (worst of the slow and fast scenes of both modes, with the flow's extraction after routing), and the rows ``grade_1250_attempt_0`` to ``grade_1250_attempt_2`` of ``runs.csv``. Slack distributions are from ``make grade-survey`` and ``make grade-survey-release`` (``scripts/timing_survey.tcl`` and ``.py``, one corner a session, the flow's SPEF, which reads about 11 ps worse in setup than the sign-off's extraction).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - attempt 0
     - The release's flow and settings, with the period at 800 ps.
     - Met timing at every stage after placement, and detailed routing ended without a marker. Global routing left one gcell edge one track over its adjusted capacity, with free tracks, after the first route and again after repair, at (291.84, 37.05) um on M2, the east wall of the lengths station's column. A whole sign-off, stopped once attempt 1 had been decided, had passed every check that it reached (``slack`` 42 of 42, ``lvs``, ``equiv``, ``crossings``, ``corners`` and the rest, all but ``power``, ``ir``, ``drc``, ``clocks``, ``gatesim``, ``mutants`` and the last three).
   * - attempt 1
     - A soft placement keep-out of 0.54 um (10 sites) on either side of each station column's walls (``station_wall_keepout`` in ``flow/grade_1250.tcl``, applied by ``flow/place.tcl``). The release keeps none.
     - No overflow after the first route or after repair, detailed routing without a marker, timing met at every stage. A whole sign-off passed every check but ``record`` (the grade had no recorded figures yet): setup +23.6 ps, hold +4.4 ps, 119.6 mW. The own checks passed 13 of 14: the routed bus-plan check failed the scan chains' row on a 9.6 um north-south run on M5 in the net ``_0974_`` from ``u_regs.status_copy[3]`` to the SI pin of ``status_copy[26]``, 11.6 um north of it.
   * - attempt 2
     - As attempt 1, and an SI pin farther than the scan reach (6 um) from its flip-flop on a functional net that is no bus gets a buffer of its own beside the flip-flop (``scan_leg_buffer_functional`` in ``flow/grade_1250.tcl``, applied by ``flow/scan_legs.tcl`` in the route stage). The release buffered such pins only on bus nets, and keeps that.
     - 294 SI pins took a buffer, and their legs took the scan chains' layers. The routed bus-plan check passed 46 of 46, with no overflow, no router marker and timing met at every stage. This is the grade's layout.

What the overflow came from: the station padding gives each register room on both sides, but the lengths station's 220 registers still stand in one file against the column's east wall, towards their loads. On attempt 0's clock tree stage, in 1.08 um bins across the column and the estimator east of it at every height, the bin against the wall (x 290 to 291 um) held 0.67 to 0.88 of its area in cells, the bins between 284 and 289 um next to nothing, and the estimator's first bins east of the wall 0.66 to 0.88. Release 1.4's layout has the same shape (0.79 at the wall, 0.75 beyond), and its route stayed just under the capacity there. At 800 ps the repair sized the estimator's cones up (the cell area grew from 10,685 to 10,808 um2 at the clock tree stage), and the M2 edge at the wall ran one track over. The keep-out moves the unit's logic 0.54 um back from each wall, so that the gcells at the wall carry the wires that cross it, not pin access as well.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (ECO 2's layout)
     - grade, attempt 0
     - grade, attempt 1
     - grade, attempt 2
   * - synthesis
     - 60,030 cells, SLVT 6.3% (ECO 2's synthesis, 888 ps)
     - 60,260 cells, SLVT 7.9%
     - the same
     - the same
   * - placement, setup at SS
     - +10.7 ps (release 1.2, 888 ps)
     - -10.1 ps
     - +15.1 ps
     - +15.1 ps
   * - clock tree stage, setup and hold
     - +20.9, +8.0 ps (release 1.2)
     - +21.1, +4.4 ps
     - +7.2, +8.0 ps
     - +7.2, +8.0 ps
   * - global route, setup and hold
     - +24.4, +8.1 ps (release 1.2)
     - +13.8, +8.3 ps
     - +17.9, +4.3 ps
     - +17.8, +4.3 ps
   * - global-route overflow, first route and after repair
     - 0, 0
     - 1, 1
     - 0, 0
     - 0, 0
   * - final, setup and hold (flow)
     - +30.6, +6.0 ps
     - +17.6, +7.1 ps
     - +16.5, +7.8 ps
     - +15.0, +8.3 ps
   * - hold buffers (clock tree stage, route stage)
     - 1,191, 1,227 (release 1.2)
     - 1,544, 1,216
     - 1,585, 1,354
     - 1,585, 1,354
   * - cells, taps included (flow, final)
     - 70,957
     - 71,758
     - 72,157
     - 72,447
   * - utilization (cells and macros over the core, final)
     - 51.5%
     - 51.7%
     - 51.8%
     - 51.9%
   * - run time of the layout stages, floorplan to final
     - 308 s (release 1.2)
     - 349 s
     - 363 s
     - 266 s (a quieter machine)

Slack at 800 ps
---------------

Setup at SS and hold at FF over every endpoint, with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - layout
     - setup worst
     - endpoints below 0, -20, -50 ps
     - hold worst
     - hold endpoints under 10 ps
   * - release 1.4 (ECO 2's layout)
     - -57.4 ps
     - 335, 200, 7 (of 32,458)
     - +6.0 ps
     - 11
   * - grade, attempt 0
     - +17.6 ps
     - 0, 0, 0
     - +7.1 ps
     - 25
   * - grade, attempt 1
     - +16.5 ps
     - 0, 0, 0
     - +7.8 ps
     - 25
   * - grade, attempt 2
     - +15.0 ps
     - 0, 0, 0
     - +8.3 ps
     - 27

The worst 20 setup paths of every attempt are logic-depth paths of the same groups as on release 1.4's layout: the lane station into the estimator's scaling registers (18 of attempt 1's 20, all 20 of attempt 2's), then the vertical into the horizontal lifting and the coder's stage-4 sums, with 17 to 25 cell stages and nets at most 2% of the delay. At 800 ps synthesis built them shallower (on attempt 1 the scaling paths have 17 to 25 stages and 653 to 686 ps of cell delay, against 23 to 26 stages and 732 to 752 ps on release 1.4's layout). On those paths the launch clock still stands 22 to 26 ps after the capture clock with the derates taken out, which a skewed tree could give back. The port paths of attempt 2 keep at least 62.9 ps (``out_ready``, -7.6 ps on release 1.4's layout) in setup and 12.7 ps in hold.

Cells by threshold flavor, taps, fill and decap apart:

.. list-table::
   :header-rows: 1

   * - layout
     - RVT
     - LVT
     - SLVT
   * - release 1.4 (ECO 2's layout)
     - 57,632 (84.6%)
     - 6,685 (9.8%)
     - 3,783 (5.6%)
   * - grade, attempt 0
     - 54,249 (78.7%)
     - 9,264 (13.4%)
     - 5,388 (7.8%)
   * - grade, attempt 1
     - 54,416 (78.5%)
     - 9,122 (13.2%)
     - 5,762 (8.3%)
   * - grade, attempt 2
     - 54,706 (78.6%)
     - 9,122 (13.1%)
     - 5,762 (8.3%)

Sign-off of attempt 2
---------------------

``signoff run signoff/cepheus_rce_1250.toml --record`` on attempt 2's layout wrote the grade's figures to ``signoff.csv``. Every check passed but ``rebuilt``, which found no pin order in ``build/1250/handoff``: the views had been copied into that folder while a second make was still writing them, so the check had nothing to compare, and the release build runs it again on views that its own make writes (release notes, release 1.5). The recorded figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (ECO 2's layout)
     - grade, attempt 2
   * - setup, worst of both modes and all corners
     - +41.6 ps at 888 ps
     - +21.7 ps at 800 ps (``lane_station[24]`` to ``u_scale_h.scaled[119]``)
   * - hold
     - +6.1 ps
     - +5.2 ps (``scan_in[9]`` to ``u_vlift.even_state[27]``, shift, FF)
   * - placed cells, cell area
     - 68,100, 10,728 um2
     - 69,590, 10,883 um2
   * - wire length
     - 464,690 um
     - 467,175 um
   * - power on the workload (TT), SRAMs at their view's power and 2 mW each
     - 110.7 mW at 1.125 GHz
     - 119.6 mW at 1.25 GHz (SRAMs 88.1 mW, clock 10.0 mW, leakage 2.2 mW)
   * - static IR drop, VDD and VSS
     - 0.50%, 0.56%
     - 0.55%, 0.61%
   * - port skew, clock slew
     - 20.3 ps, 30.0 ps
     - 17.5 ps (limit 40 ps), 30.4 ps
   * - mutants
     - 30 of 30, 18 of 20 control (survivors 93 and 108)
     - the same draw and survivors (the same RTL)

The plan expected about 119 mW and a drop of about 0.54% and 0.60% (floorplan notes, corrected by rows S26 and S27).

On the same layout the own checks passed 14 of 14 (``make grade-own-checks``: supply points, floorplan at every stage with the SLVT share at 8.3% of 69,590 logic cells, the SLVT test, the bus plan at 46 of 46 with its tests, clock ends with east minus west +0.7 ps at SS and -2.4 ps at FF and the west port registers spread over 26.5 ps at SS against the limit of 30 ps, scan flush through all 16 chains and the reset check, each with its test). The checks of the grade's views passed 11 of 12 at first: the SDC check's test of output delays against the clock port failed, not the check. The check failed there as it should, with 156 setup slacks off by 363.5 ps, but listed ``ft_out_data[31]`` first where the test expected an ``out_`` port; the test now takes either, and passed on the same views.

Run times: synthesis about 30 s; the layout stages from floorplan to final 266 to 363 s on eight threads; the whole sign-off 33.7 minutes (attempt 1, on a machine shared with other runs) and 41.6 minutes with ``--record`` (attempt 2).

Release build
-------------

Release 1.5 is commit 38eb174. In a fresh clone of it with the build folder under ``/var/cache``, one ``make signoff`` (10,050 s) built the grade afresh beside the three released layouts. The grade's final DEF was byte for byte attempt 2's, its LEF and pin order the release views, and its timing models those in ``handoff/1250``; its sign-off ended SIGNOFF PASS (30 passed, ``rebuilt`` 5 of 5, ``record`` 20 of 20, with the same figures as above), its own checks passed 14 of 14 and the checks of its views 12 of 12. ``signoff run --release`` on its configuration in the same build ended SIGNOFF PASS (30 passed, 46.5 minutes). Excerpts: ``release_1_5_signoff.txt``.

Layout picture
--------------

.. figure:: layout_1250.png
   :alt: routed layout of the 1.25 GHz grade

   The grade's routed layout, drawn by ``flow/overview.py`` from the final DEF of attempt 2, which release 1.5's build gave byte for byte, with the colours of the release's picture. Outline, macros, pins and stations are the release's. The logic stands a little further from the station columns' walls, where the grade keeps a soft keep-out of 0.54 um.
