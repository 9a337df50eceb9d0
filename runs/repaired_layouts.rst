Layouts of ECO 3's RTL
======================

Both shipped layouts were built afresh from the RTL with ECO 1's, ECO 2's and ECO 3's patches, at 888 ps (``make eco3-layout``) and as the 1.25 GHz grade at 800 ps (``make grade-layout``), on the release's outline, macros and pins, with the supply pins on M7 (floorplan notes, "Supply points") and the settings of ``flow/layout_eco3.tcl``. Every stage ran on eight threads. Stage figures are the flow's own reports (worst of the slow and fast scenes of both modes), and the rows ``repair_*`` of ``runs.csv``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - trial
     - ECO 2's RTL at 888 ps with the M7 supply columns, to try the new grid before ECO 3's RTL was ready.
     - Routed with no marker, +30.5 ps setup and +7.8 ps hold after the ECO stage. A sign-off of the layout checks passed ``grid``, ``routing``, ``lvs``, ``slack``, ``clocks``, ``power`` and ``ir`` (0.66%, at 198 points a net), and failed ``drc`` on V6 spacing in the grid's M6-M7 via arrays: ``478 of 'Min. spacing between V6 : 45nm'``. The via generator had spaced the cuts 34 nm apart. The M6-M7 connection now takes a cut pitch of 0.096 um (64 nm between cuts).
   * - 888 ps, attempt 1
     - ECO 3's RTL, with the cut pitch.
     - No router marker, +27.2 ps setup, +8.4 ps hold. The own checks passed 13 of 14: the routed bus-plan check failed the scan chains' span on one net, ``worst net6833 at 16.2 um of 15.5``. The SI leg of ``u_coder.current_l[36]`` ran through ``rebuffer9475``, an inverter that hung on the functional net of ``rebuffer9474``, another inverter 12.4 um east of the hop's flip-flop ``u_coder.s1_coef_l[15]``. The leg pull had moved ``rebuffer9475`` beside ``rebuffer9474``, east of both ends of the hop. The split had left the leg on the functional net, because the net of the same polarity behind it was that net itself.
   * - 800 ps, attempt 1
     - As the 888 ps attempt 1, at 800 ps.
     - No router marker, +5.2 ps setup, +6.3 ps hold. Not checked further, since attempt 2 followed at once.
   * - 888 ps and 800 ps, attempt 2
     - Where the settings ask for buffers on far functional legs, a repeater chain that hangs on a net driven through an inverting repeater from its flip-flop takes the flip-flop's own net through an inverter of its own beside the flip-flop (``flow/scan_legs.tcl``). The route stage onwards ran again.
     - One chain took an inverter in each layout (``rebuffer9475 onto u_coder._02262_ through an inverter`` at 888 ps). The own checks passed 14 of 14 and the view checks 12 of 12 on both layouts. These are the shipped layouts.

The first whole sign-off of the 888 ps layout, attempt 2, passed every check but ``design``, which allows at most 12 bench runs where the design file then listed 16: ECO 3's four new runs had been added beside the twelve. They became phases of ``noise``, ``markers``, ``flat`` and ``resets``, whose earlier phases print the same lines as before, and the sign-offs below ran on that bench.

Each first global route ended with no overflow in its final congestion report and three congestion markers of one track each, at the lengths station's east wall and near it. After repair the grade's incremental route stored no marker. The 888 ps layout's stored three, one of them a gcell edge with 11 tracks used of 10 at (280.4, 17.7) um, on the north edge of the south row of coefficient store macros. Detailed routing ended with no marker on both, and the sign-off's ``routing`` check passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (ECO 2's layout)
     - 888 ps, attempt 2
     - grade of release 1.5
     - 800 ps, attempt 2
   * - synthesized cells (sign-off ``size``)
     - 60,030
     - 60,031
     - 60,260
     - 60,646
   * - placed cells, taps apart (sign-off)
     - 68,100
     - 69,384
     - 69,590
     - 70,732
   * - SLVT share of logic cells, final
     - 5.6%
     - 6.1%
     - 8.3%
     - 8.9%
   * - utilization, final
     - 51.5%
     - 51.9%
     - 51.9%
     - 52.2%
   * - setup slack, sign-off
     - +41.6 ps
     - +36.1 ps
     - +21.7 ps
     - +17.9 ps
   * - hold slack, sign-off
     - +6.1 ps
     - +7.8 ps
     - +5.2 ps
     - +8.0 ps
   * - power on the workload
     - 110.7 mW
     - 111.2 mW
     - 119.6 mW
     - 120.0 mW
   * - static IR drop, VDD and VSS
     - 0.50%, 0.56% (770 points on M6)
     - 0.67%, 0.67% (396 points on M7)
     - 0.55%, 0.61% (770 points on M6)
     - 0.72%, 0.71% (396 points on M7)
   * - port skew of ``clk``, clock slew
     - 20.3 ps, 30.0 ps
     - 17.8 ps, 29.1 ps
     - 17.5 ps, 30.4 ps
     - 11.5 ps, 30.8 ps
   * - ``clk`` east minus west at SS, FF (own check)
     - +0.0 ps, +1.6 ps
     - -13.1 ps, -16.5 ps
     - +0.7 ps, -2.4 ps
     - -1.6 ps, -1.5 ps
   * - sign-off DRC, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Both sign-offs (``signoff run --record``, excerpts in ``repaired_signoff.txt``) gave SIGNOFF PASS with 29 checks passed, and ``record`` wrote the figures of both configurations to ``signoff.csv``. The bench gave 1.000 pixel a cycle, 99.12% of the frame's target, 8 cycles of rate loop and 4 of feedthrough on both. The drop rose by about 0.1% to 0.17% against the layouts with their pins on M6, since half as many points feed the grid and each through an M7 strap. The 888 ps layout's trunk reaches its east port registers 13 to 17 ps earlier than its west ones, against about 0 in release 1.4's layout, which is inside the 30 ps of the own check and the 44.4 ps of the sign-off's port skew. That tree was not tuned further.

``make signoff`` on a clean clone of commit 1fec508 (release 1.6) rebuilt both final DEFs byte for byte and gave the same verdicts, with ``record`` passed against these figures (release notes, release 1.6). What was not run: the unit benches' hand-made mutants (``eco2-unit-mutants``) on ECO 3's RTL.

Layout pictures
---------------

.. figure:: layout.png

   The 1.125 GHz layout (attempt 2), drawn by ``flow/overview.py`` from its final DEF. The dark lines are the 22 supply columns on M7.

.. figure:: layout_1250_eco3.png

   The grade's layout (attempt 2), drawn the same way.
