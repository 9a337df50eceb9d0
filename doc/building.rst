Building
========

The block is built by make from the top ``Makefile``, which includes the layout stages (``flow/flow.mk`` through placement, ``flow/route.mk`` from the clock tree to the GDS), the hand-off (``flow/handoff.mk``), the repaired RTL (``flow/eco3.mk``), the two shipped layouts (``flow/grade.mk``), the two ECOs of release 1.2's layout (``flow/eco1.mk``, ``flow/eco2.mk``) and the tool commands (``tools/tools.mk``). Every stage depends on a stamp of its inputs' checksums, so it is redone when their content changes and not when only their dates do.

Results go under ``build/``: the repaired copy of the RTL and bench in ``build/eco3``, with the 1.125 GHz layout's synthesis, layout and views beside it, and the 1.25 GHz grade's in ``build/1250_eco3``. Each layout's stages run in a second make with its own folders, period and settings. Release 1.2's layout of the frozen RTL (``build/layout``) and ECO 1's and ECO 2's layouts on it (``build/eco1``, ``build/eco2``) are no longer part of the sign-off or CI. Their targets stay, and they last ran in release 1.5's build, at commit 38eb174.

What the build needs
--------------------

The build needs the ASAP7 platform of the installed OpenROAD flow scripts (``$FLOW_HOME``), KLayout with its Python module, Verilator, Python 3 with NumPy, the installed ``signoff`` command, and make, Perl, awk, sed, ``timeout``, ``realpath`` and ``patch``, which ``.ci/run`` installs where they are missing. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are given in ``tools/README.rst``. The ``signoff`` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.

Continuous integration
----------------------

``bash .ci/run`` creates the build folder and runs ``make ci``, which runs each step on its own and ends with a line ``N passed, N failed``. A step whose input another step failed to make is counted as failed without running. The steps, in order:

1. ``signoff-eco3-function``: lock, design, bench, coverage and mutants of the 1.125 GHz configuration on the repaired copy.
2. ``eco3-unit-benches``: the unit benches on the repaired copy.
3. ``grade-signoff-lock``: lock and design of the grade's configuration.
4. ``eco3-place``, then ``eco3-eq-placed``, ``eco3-early`` and ``eco3-floorplan-check``: the 1.125 GHz layout's synthesis and layout through placement, the equivalence of its placed netlist with the RTL, its early sign-off and its floorplan check.
5. ``grade-place``, then ``grade-eq-placed``, ``grade-early`` and ``grade-floorplan-check``: the same for the grade.

The grade's bench is left out, because it is the same bench on the same RTL as step 1, and the grade's whole sign-off runs it again. A start race inside the sign-off's mutants check failed the first step once, and the step is neither retried nor wrapped (release notes, release 1.1).

Sign-off
--------

``make signoff`` builds both shipped layouts from a clean checkout to GDS (``make eco3-layout``, ``make grade-layout``) and their hand-off views. It then runs the whole sign-off on the two configurations one after the other, because two whole sign-offs side by side do not fit in the machine's memory, and last the own checks and the checks of the views on both layouts. Every step runs, and the target fails if any of them does.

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
     - The layout stages, on release 1.2's design unless a second make names another. ``final`` writes the final DEF, netlist, SPEF and GDS and draws the layout pictures.
   * - ``ir-estimate``
     - The static IR drop of the placed design.
   * - ``eq-synth``, ``eq-placed``
     - Equivalence of the synthesized and of the placed netlist with the RTL.
   * - ``sim``
     - One run of the testbench on the RTL in the four-state simulator (``TEST``, ``SEED``).
   * - ``signoff``
     - The whole build and sign-off, described above.
   * - ``signoff-validate``
     - Validation of a sign-off configuration (``SIGNOFF_CONFIG``).
   * - ``signoff-design``, ``signoff-bench``, ``signoff-function``
     - Sign-off of lock and design, then with the bench, then with coverage and mutants as well.
   * - ``early``, ``early-synth``
     - Early sign-off of the placed design or of the synthesized netlist.
   * - ``supply-points``, ``supply-points-check``, ``supply-points-check-test``
     - Copy of the floorplan's supply points into the sign-off configuration, the check that the committed points are the floorplan's, and its test.
   * - ``own-checks``
     - Every own check with its test, on a layout.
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
   * - ``eco3-copy``, ``signoff-eco3-function``, ``eco3-unit-benches``
     - The repaired copy of the RTL and bench (all three patch sets of ``eco/``), its bench with coverage and mutants as CI runs it, and the unit benches on it.
   * - ``eco3-synth``, ``eco3-place``, ``eco3-cts``, ``eco3-route``, ``eco3-layout``
     - The 1.125 GHz layout's stages at 888 ps under ``build/eco3``. ``eco3-layout`` runs them to the GDS.
   * - ``grade-synth``, ``grade-place``, ``grade-cts``, ``grade-route``, ``grade-layout``
     - The grade's stages at 800 ps under ``build/1250_eco3``.
   * - ``eco3-eq-placed``, ``eco3-early``, ``eco3-floorplan-check``, and the same for ``grade-``
     - Equivalence, early sign-off and floorplan check of a placed layout.
   * - ``eco3-supply-points``
     - Copy of the floorplan's supply points into ``signoff/cepheus_rce_eco3.supply.toml``, which both layouts share.
   * - ``eco3-handoff``, ``eco3-handoff-release``, and the same for ``grade-``
     - A layout's views, and their copy into ``handoff/`` (the 1.125 GHz layout's LEF, pin order and timing models) or ``handoff/1250`` (the grade's timing models) after a pass that is to be released.
   * - ``eco3-own-checks``, ``eco3-handoff-checks``, ``eco3-signoff``, ``eco3-signoff-lock``, and the same for ``grade-``
     - Own checks, view checks, the whole sign-off, and lock and design as CI runs them, on a layout.
   * - ``grade-survey``, ``grade-survey-release``
     - Timing of the grade's or the 1.125 GHz layout at 800 ps, one corner at a time, without rebuilding it.
   * - ``eco-copy``, ``eco-synth``, ``eco-layout``, ``eco-handoff``, ``eco-own-checks``, ``eco-handoff-checks``, ``signoff-eco-bench``
     - ECO 1's copy, synthesis and layout on release 1.2's routed database, its views and checks (not in the sign-off or CI).
   * - ``eco2-copy``, ``eco2-synth``, ``eco2-compare``, ``eco2-layout``, ``eco2-handoff``, ``eco2-own-checks``, ``eco2-handoff-checks``, ``signoff-eco2-bench``, ``eco2-unit-benches``, ``eco2-unit-mutants``
     - The same for ECO 2 on ECO 1's layout, with the register comparison and the hand-made mutants of both ECOs on the unit benches (not in the sign-off or CI).
   * - ``ci``
     - The CI steps above.
