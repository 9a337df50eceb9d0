Candidate count
===============

The plan sized the estimator for eight candidates and accepts 4 to 12. We synthesized the whole block at every count from 8 to 12, on the RTL of the lane-station commit, with the project's synthesis script at the slow corner (``make synth``, three threads), and chose the count whose netlist comes nearest the planned 50,000 cells. The figures count every cell of the synthesized netlist, the 16 SRAM macros included, before scan, clock tree and repair.

==========  ==========  ===============  ==============================
candidates  cells       area (um2)       SLVT share of the cells
==========  ==========  ===============  ==============================
8           47,895      17,937           8.5%
9           47,995      18,024           5.8%
10          48,761      18,180           5.9%
11          50,148      18,378           6.1%
12          51,337      18,532           6.8%
==========  ==========  ===============  ==============================

Eleven candidates come nearest, so the block is built with ``CANDIDATES = 11``. A candidate costs only about 700 cells here, against the plan's 2,600, because the estimator shares each lane's eight mantissa products among all candidates and keeps only a select, a shift, a length and a band state per candidate. The reference model and every bench case were regenerated at eleven candidates. At this count the noise case's second frame no longer escapes: the wider ladder reaches base 60 at once.

The worst slack that synthesis reports before repair moves between -150 and -270 ps across the counts, always on the product stage of the estimator's first pipeline stage, which the placement stage repairs (see the placement record).
