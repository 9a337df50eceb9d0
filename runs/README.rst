Run records
===========

``runs.csv`` holds one row for each stage that a layout run reached, and one ``signoff`` row for each run that had the whole sign-off. The records beside it (``*.rst``) say what each group of runs changed and what it decided, with short excerpts of the sign-off reports in ``*_signoff.txt``.

=======================  =============================================================================================
column                   contents
=======================  =============================================================================================
``run``                  the run's name, as used in the records
``stage``                ``place``, ``cts``, ``global_route``, ``final`` (the flow's own report of that stage), or ``signoff``
``reached``              the last stage that the run reached
``setup_wns_ps``         worst setup slack over both modes and the slow and fast corners, in ps
``setup_tns_ps``         total negative setup slack, in ps (the sign-off does not report it)
``hold_wns_ps``          worst hold slack, in ps
``overflow``             overflow at the end of the first global route, in tracks (global-route rows only; 0 where the route wrote no congestion report)
``router_markers``       the detailed router's own violation markers after the last routing pass
``signoff_drc_markers``  markers of the sign-off's DRC deck in judged rules, in its sampled windows (``signoff`` rows only)
``cell_area_um2``        standard-cell area, in um2
``cells``                placed standard cells
=======================  =============================================================================================

An empty field means that the stage's report did not give the figure. The ``signoff`` rows take slack, area and cells from the sign-off's own report. Its cell count leaves out the tap cells, which the flow's rows include (59,080 against 61,937 on the nineteenth pass, which placed 2,857 taps). Neither counts filler or decap cells. The ``eco1`` rows are ECO 1's layout: its ``final`` row is the ECO script's own report of the finished database, and its ``signoff`` row the sign-off of the ECO's configuration (``eco1.rst``). The ``eco2`` rows are ECO 2's layout in the same way (``eco2.rst``). The ``grade_1250_attempt_0`` to ``_2`` rows are the three runs of the 1.25 GHz grade, the last of which is its layout, with the sign-offs of attempts 1 and 2 (``grade_1250.rst``; attempt 1's row has no cell count, which its log did not print). The ``repair_*`` rows are the layouts of ECO 3's RTL: a trial of the M7 supply columns on ECO 2's RTL, and two attempts each at 888 ps and 800 ps, whose second attempts are the shipped layouts (``repaired_layouts.rst``).
