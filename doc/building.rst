Building
========

The block is built by make from the top ``Makefile``, which includes the layout stages (``flow/flow.mk`` through placement, ``flow/route.mk`` from the clock tree to the GDS), the hand-off (``flow/handoff.mk``), the two ECOs (``flow/eco1.mk``, ``flow/eco2.mk``), the 1.25 GHz grade (``flow/grade.mk``) and the tool commands (``tools/tools.mk``). Every stage depends on a stamp of its inputs' checksums, so it is redone when their content changes and not when only their dates do.

Results go under ``build/``: release 1.2's layout in ``build/layout``, ECO 1's copy, synthesis and layout in ``build/eco1``, ECO 2's in ``build/eco2`` and the grade's in ``build/1250``. The grade's stages, and the views and checks of each ECO's layout, run in a second make with their own folders, so that the released layouts see none of their settings.

What the build needs
--------------------

The build needs the ASAP7 platform of the installed OpenROAD flow scripts (``$FLOW_HOME``), KLayout with its Python module, Verilator, Python 3 with NumPy, the installed ``signoff`` command, and make, Perl, awk, sed, ``timeout``, ``realpath`` and ``patch``, which ``.ci/run`` installs where they are missing. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are given in ``tools/README.rst``. The ``signoff`` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Continuous integration
----------------------

``bash .ci/run`` creates the build folder and runs ``make ci``, which runs each step on its own and ends with a line ``N passed, N failed``. A step whose input another step failed to make is counted as failed without running. The steps, in order:

1. ``signoff-function``: lock, design, bench, coverage and mutants of the release's configuration.
2. ``signoff-eco-bench`` and ``signoff-eco2-bench``: lock, design and bench of ECO 1's and ECO 2's configurations on their patched copies.
3. ``eco2-unit-benches``: ECO 2's unit benches.
4. ``signoff-grade-lock``: lock and design of the grade's configuration.
5. ``grade-place``, then ``grade-eq-placed``, ``grade-early`` and ``grade-floorplan-check``: the grade's synthesis and layout through placement, the equivalence of its placed netlist with the RTL, its early sign-off and its floorplan check.
6. ``synth`` and ``place``, then ``eq-placed``, ``early`` and ``floorplan-check``: the same for release 1.2's design.

The grade's bench is left out, because it is ECO 2's bench on the same RTL, which step 2 already runs, and the grade's whole sign-off runs it again. Release 1.5's CI passed all 14 steps in 17 min 20 s (release notes). A start race inside the sign-off's mutants check failed the first step once, and the step is neither retried nor wrapped (release notes, release 1.1).

Sign-off
--------

``make signoff`` rebuilds release 1.2's layout from a clean checkout to GDS, applies ECO 1 (``make eco-layout``) and ECO 2 (``make eco2-layout``) on the routed databases, and builds the grade afresh from the RTL of both patches at 800 ps (``make grade-layout``). It then builds the hand-off views from ECO 2's layout and from the grade's, and runs the whole sign-off on the four configurations one after another, because two whole sign-offs side by side do not fit in the machine's memory. Last come the own checks and the checks of the views on ECO 2's layout and on the grade's. Every step runs, and the target fails if any of them does. It took 10,050 s in release 1.5's build.

A partial run with ``signoff run --only`` needs an ``--out`` folder of its own, since a run empties its folder.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - what it does
   * - ``synth`` (the default)
     - Synthesis of the RTL at the slow corner, with the cell counts by flavour and by unit.
   * - ``outline``
     - The strip's outline from the synthesized cell area at the starting utilization.
   * - ``floorplan``, ``place``, ``cts``, ``route``, ``final``
     - The layout stages of release 1.2's design. ``final`` writes the final DEF, netlist, SPEF and GDS and draws the layout pictures.
   * - ``ir-estimate``
     - The static IR drop of the placed design.
   * - ``eq-synth``, ``eq-placed``
     - Equivalence of the synthesized and of the placed netlist with the RTL.
   * - ``sim``
     - One run of the testbench on the RTL in the four-state simulator (``TEST``, ``SEED``).
   * - ``signoff``
     - The whole build and sign-off, described above.
   * - ``signoff-validate``
     - Validation of the release's sign-off configuration.
   * - ``signoff-design``, ``signoff-bench``, ``signoff-function``
     - Sign-off of lock and design, then with the bench, then with coverage and mutants as well.
   * - ``early``, ``early-synth``
     - Early sign-off of the placed design or of the synthesized netlist.
   * - ``supply-points``, ``supply-points-check``, ``supply-points-check-test``
     - Copy of the floorplan's supply points into the sign-off configuration, the check that the committed points are the floorplan's, and its test.
   * - ``own-checks``
     - Every own check with its test, on release 1.2's layout.
   * - ``floorplan-check``, ``floorplan-check-final``, ``floorplan-check-test``, ``floorplan-check-slvt-test``
     - The floorplan check after the floorplan and placement, on the final DEF, and its tests on a turned macro and on a raised SLVT share.
   * - ``bus-plan-check``, ``bus-plan-check-routed``, ``bus-plan-check-test``, ``bus-plan-table-test``
     - The bus plan on the placed and on the routed design, and the tests on broken feedthrough nets and on a changed plan table.
   * - ``clock-ends-check``, ``clock-ends-check-test``
     - Clock arrival at the port registers of both short edges, and its test on a late east tree.
   * - ``scan-flush``, ``reset-check``, and their ``-test`` targets
     - Scan flush through every chain and the four-state reset check on the final netlist, and their tests on broken netlists.
   * - ``handoff``, ``handoff-release``
     - The hand-off views in ``build/handoff``, and the copy of the LEF, Liberty models and pin order into ``handoff/`` after a pass that is to be released.
   * - ``handoff-checks``
     - The six checks of the views (LEF, pins, timing, SDC, pin order, copies), each with its test.
   * - ``eco-copy``, ``eco-synth``, ``eco-layout``
     - ECO 1's patched copy of the RTL and bench, its synthesis, and its layout on release 1.2's routed database.
   * - ``eco-handoff``, ``eco-own-checks``, ``eco-handoff-checks``, ``signoff-eco-bench``
     - The views, own checks and view checks on ECO 1's layout, and the patched bench as CI runs it.
   * - ``eco2-copy``, ``eco2-synth``, ``eco2-compare``, ``eco2-layout``
     - ECO 2's copy with both patches, its synthesis, the register-by-register comparison with ECO 1's synthesis, and its layout on ECO 1's routed database.
   * - ``eco2-handoff``, ``eco2-own-checks``, ``eco2-handoff-checks``, ``signoff-eco2-bench``
     - The same for ECO 2's layout.
   * - ``eco2-unit-benches``, ``eco2-unit-mutants``
     - ECO 2's unit benches, and the hand-made mutants of both ECOs on them (about 20 minutes, not in CI).
   * - ``grade-synth``, ``grade-place``, ``grade-cts``, ``grade-route``, ``grade-layout``
     - The grade's stages at 800 ps under ``build/1250``. ``grade-layout`` runs them to the GDS.
   * - ``grade-eq-placed``, ``grade-early``, ``grade-floorplan-check``
     - Equivalence, early sign-off and floorplan check of the grade's placed design.
   * - ``grade-handoff``, ``grade-handoff-release``
     - The grade's views, and the copy of its timing models into ``handoff/1250`` after a pass that is to be released.
   * - ``grade-own-checks``, ``grade-handoff-checks``, ``grade-signoff``
     - Own checks, view checks and the whole sign-off on the grade's layout.
   * - ``signoff-grade-lock``
     - Lock and design of the grade's configuration, as CI runs them.
   * - ``grade-survey``, ``grade-survey-release``
     - Timing of the grade's or release 1.4's routed layout at 800 ps, one corner at a time, without rebuilding it.
   * - ``ci``
     - The CI steps above.
