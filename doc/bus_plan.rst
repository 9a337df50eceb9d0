Cepheus-RCE bus plan
====================

A long bus is one that spans more than a third of the strip. The core is 462.294 um long (Cepheus-RCE floorplan, section Outline), so a long bus spans more than about 154 um. Every long bus is listed below. A station is a rank of flip-flops on the bus. Its place is set by the floorplan (Cepheus-RCE floorplan, section Stations), not left to the placer. East-west runs use M4 in the channel, where the macros do not block it, and M6 anywhere. M5 and M7 carry only short north-south drops.

.. list-table:: Long buses
   :header-rows: 1

   * - bus
     - width
     - from and to
     - stations
     - layers
     - latency
   * - feedthrough
     - 73 (72 data, valid)
     - west pins to east pins
     - 4, ``feedthrough_0`` to ``feedthrough_3``
     - M5-M7
     - 4 cycles, fixed
   * - lane L, lane H
     - 42 (2 x 16 coefficient, 9 tag bits and valid shared)
     - ``u_hlift`` to ``u_estimator``, ``u_rate_ctrl`` and ``u_coef_store``
     - 3, ``lane_station_0``, ``lane_station_2`` and ``lane_station_1``
     - M4-M7
     - 1 cycle a station, the rate loop counted from ``lane_station``
   * - candidate lengths
     - 220 (``CANDIDATES`` x 2 x 10, a 6-bit codeword length and a 4-bit flag or deferred count)
     - estimator candidates to their accumulators beside the controller
     - 1, ``length_station``
     - M5-M7
     - 1 cycle, inside the 10-cycle rate loop
   * - candidate ladder
     - 77 out (``CANDIDATES`` x 7), 11 in (base and delta)
     - controller to every estimator quantizer
     - 1, ``ladder_station``
     - M5-M7
     - 1 cycle, before the next precinct
   * - store read
     - 128 (2 x 64)
     - coefficient macros to the coder
     - 1, the coder's read register
     - M4-M7
     - fixed by the coder's pipeline
   * - ring
     - 17
     - west pins to the ring node to the east pins
     - 1 for each crossing
     - M5-M7
     - 1 ring cycle for the node
   * - configuration
     - about 300
     - frame-start copies beside the ring node to the pixel input, estimator and coder
     - none, ordinary ``clk`` paths
     - M4-M7
     - 1 cycle
   * - scan chains
     - 16
     - ``scan_in`` (west) to ``scan_out`` (east)
     - every flip-flop
     - M2-M4
     - shift only

The layers column gives the range of routing layers that a bus's nets may use. The horizontal layers of the range (M2, M4 and M6) carry the east-west runs, and M5 and M7, where the range holds them, carry the drops. So the feedthrough runs on M6 and drops on M5 and M7, the lane and the store read run on M4 and M6, and the scan chains run on M2 and M4 and never drop from above M4.

.. list-table:: Stations
   :header-rows: 1

   * - station
     - bus
     - registers
     - place
     - made of
   * - ``feedthrough_0``
     - feedthrough
     - 73
     - 0.02
     - first stage of ``u_feedthrough``, behind the ``ft_in`` pins
   * - ``feedthrough_1``
     - feedthrough
     - 73
     - 0.333
     - second stage
   * - ``feedthrough_2``
     - feedthrough
     - 73
     - 0.667
     - third stage
   * - ``feedthrough_3``
     - feedthrough
     - 73
     - 0.98
     - fourth stage, which drives the ``ft_out`` pins
   * - ``lane_station_0``
     - lane L, lane H
     - 42
     - 0.31
     - lane register at the east end of ``u_hlift``
   * - ``lane_station_2``
     - lane L, lane H
     - 42
     - 0.42
     - ``lane_station`` in the top level, beside the estimator
   * - ``lane_station_1``
     - lane L, lane H
     - 35
     - 0.45
     - input register of ``u_coef_store``
   * - ``ladder_station``
     - candidate ladder
     - 77
     - 0.55
     - ``base_ladder`` of ``u_estimator``
   * - ``length_station``
     - candidate lengths
     - 220
     - 0.62
     - ``length_code`` and ``length_extra`` of both lanes of every candidate

A place is the share of the core length, from the west edge of the core, at which the station's column stands. The register counts are those of the netlist built with 11 candidates.

The feedthrough stations are the four register stages of ``u_feedthrough``, each clock-gated by the valid bit of the stage before it. The first and last stand 2% in from the ends, beside the pin columns. A word in cycle ``t`` leaves in cycle ``t + 4``, and no buffer chain may replace a station, since the latency is part of the interface.

The lane bus has one tag for both lanes, because position ``i`` of both lanes leaves in the same cycle. Its first station is the lane register at the east end of the horizontal lifting. The second is ``lane_station`` in the top level, beside the estimator, and the estimator, the controller and the coefficient store all read the lane from it. It keeps the long wire from the lifting apart from the fan-out into the estimator's sixteen product trees. The third is the input register of the coefficient store, in front of the write delay. The store takes only the valid bit, ``first``, ``last`` and both coefficients, so this station has 35 registers. The layout settings and the check name the three stations ``lane_station_0``, ``lane_station_2`` and ``lane_station_1``, from west to east.

The rate loop is counted from the estimator's input, which is now ``lane_station``. The station therefore adds a cycle in front of the loop but none inside it, and the chosen step still reaches the coder 8 cycles after a precinct's last coefficient leaves ``lane_station``. The coefficient store reads the lane from the same station, so the writer and the coder keep their distance.

The ladder station holds one base index for each candidate, computed from the controller's ``B_0`` and ``LADDER.delta``. It stands in the middle of the estimator, so that all quantizers are about equally far from it. The lengths station stands between the candidates and the accumulators, east of the middle, on the way to the controller.

Layers in the flow
------------------

The router picks layers by congestion alone. Left to itself in the fifth full pass, it put 63% of the feedthrough's long runs on M2 and M4, 45% of the ring's and 54% of the store read's on M6 (figures below). The route stage (``flow/bus_layers.tcl``) therefore gives every bus net the range in the layers column of its row before global routing. It reads the ranges from the long-bus table of this document, so a change of the table changes the flow's layers and the check together. The store read had M4 and M5 alone until the run mode of the code. With the larger netlist, M4 in front of the north coefficient macros' pin edges then exceeded its global-route capacity by one track in two passes out of three (the twenty-first and twenty-second), where the store read's M4 runs leave the macros, so the store read now also takes M6 and M7. The stage stops if a row that it needs is missing or its layers cell is not a range such as ``M5-M7``.

A bus net is found as the check finds it, from its station registers, pins or macro pins through every kind of repeater (repair also uses clock inverters as signal repeaters). Nets that repair splits with slew buffers come out without a range, and a routed DEF carries none, so the ranges are given again after the repair on global routes and at the start of the ECO stage. The nets between the scan pins and their chains take the scan chains' range, and so do nets that carry nothing but the way to one SI pin (a chain of slew or hold buffers on a scan hop). Such a net, which leads to SI pins alone through buffers and inverters, is a scan leg: it carries no bus's signal, so a bus's trace stops in front of it, in the flow and in the check alike, and it keeps the scan chains' range even where a bus net drives it through a hold buffer. A functional net that a bus also reaches keeps the bus's range. The feedthrough and ring pins stand on M6 for the same reason.

A scan hop whose flip-flop sits on a bus hangs on that bus's net, so it takes the bus's layers. Four things keep those hops short: the chains are stitched again after the timing-driven placement, an SI pin that repair hung on a far buffer of the functional fan-out goes back onto its source's net after each setup repair, the feedthrough's output buffers stand beside the last station instead of at the east pins, and after the repair on global routes a hold or rebuffering repeater that drives nothing but a scan leg goes beside the driver of the net that it hangs on (``flow/scan_legs.tcl``), so that this net reaches it by a pin-access stub and the leg's length lies on the scan leg's own net. A dedicated scan buffer on each bus net was tried (ninth pass) and dropped, because a buffer on a bus net extends the bus and its M2 to M4 net then counts as bus wire off the plan.

Checking
--------

``scripts/check_bus_plan.tcl`` holds a placed or routed DEF to this plan. ``make bus-plan-check`` runs it on the placed design and ``make bus-plan-check-routed`` on the final routed one (``ROUTED_DEF`` names another).

The check takes its rules from the three tables of this document titled Long buses, Stations and Check limits, and the flow takes its layer ranges from the first. The cells that they read keep a fixed form: a bus name or names separated by commas, a layers cell such as ``M5-M7``, a whole register count, a place as a decimal share, and a limit as a number with its unit or as a fraction. Before it checks anything, the check stops with ``FAIL bus_plan_table`` if one of these tables, a row or a column that it needs is missing, or if a cell does not have its form. It stops in the same way if the tables name a bus that the check has no rules for, a station that the layout settings do not place, or a layer that the technology lacks.

.. list-table:: Check limits
   :header-rows: 1

   * - limit
     - value
     - use
   * - station place
     - 3%
     - of the core length, how far a station's mean position may lie from its place
   * - short run
     - 8.64 um
     - the longest run that counts as pin access or a jog, the width of a station column
   * - share on plan
     - 90%
     - of a net's long east-west wire, the least that must lie on its run layers
   * - span margin
     - 10 um
     - added to the distance that a net must cover to the next station or pin
   * - unit span
     - 1/3
     - of the core length, the span of a net that leaves a station into the units

On a placed design the check finds every station, checks its register count against the station table, checks that its mean position lies within the station-place limit of its place and that it is no wider than its column, and checks that every feedthrough output comes from the fourth station through buffers only. The place that the layout settings give each station must lie within the same limit of the table's, or that station fails. Synthesis removes a station register whose bit no unit reads, so a tag that falls out of use shows up as a short station and must be taken out of the lane and this plan. The layer items need the routed design and are reported as skipped on a placed one.

On a routed design the check also reads the wire of every bus net and reports four items for each bus: routed, layers, drops and span. A bus net is a net that the check reaches from a station or a pin through buffers and inverters only. Where the router's repair split a long net with buffers, each piece is a bus net of its own.

.. list-table::
   :header-rows: 1

   * - bus
     - nets followed
   * - feedthrough
     - from the ``ft_in`` pins and from each station to the next station or to the ``ft_out`` pins
   * - lane L, lane H
     - from the lane register of ``u_hlift`` to ``lane_station``, then from ``lane_station`` into its users. Lane L is the low coefficient with the shared tag and valid bits, lane H the high coefficient with the same shared bits.
   * - candidate lengths
     - into the ``length`` registers (back from their D pins) and out of them
   * - candidate ladder
     - out of ``ladder_base`` and ``ladder_delta`` in the controller, and out of ``base_ladder``
   * - store read
     - from the read data pins of the coefficient macros, from the store's ``rd_data_l`` and ``rd_data_h`` to the coder's read register (``current_l`` and ``current_h``), and from that register into the coder
   * - ring
     - from the ``ring_in`` pins into the ring node, and from the node's ``ring_out`` registers to the ``ring_out`` pins
   * - configuration
     - out of the frame-start copies (``config_copy`` of the registers, ``frame_cfg`` of the pixel input and ``cfg`` of the controller)
   * - scan chains
     - for every SI pin and ``scan_out`` pin, the part of the routed tree from the driver of its net to the pin, followed back through buffers to the flip-flop or ``scan_in`` pin before it

The SI pin of a scan flip-flop hangs on the functional net of the flip-flop before it, so for the scan chains we measure only the way from the driver to the SI pin. The functional branches of that net belong to the functional buses or to no bus.

A run is a straight piece of wire on one layer. Runs no longer than the short-run limit are pin access and jogs, and no layer rule applies to them. The rules below hold every bus net, and the bus passes an item only if every one of its nets does.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - routed
     - The net has a routed wire that the check can read, and for a scan hop that wire joins the two pins. A net that is missing, has no wire or holds a wire step that the check does not read fails this item, and it fails the other three items of its bus too, since it could not be measured.
   * - layers
     - Of the net's east-west wire in runs longer than the short-run limit, at least the share on plan lies on the run layers of its row. M4 counts only where it crosses no macro.
   * - drops
     - No north-south run on a drop layer of the row is longer than the channel between the macro rows as drawn (59.1 um on the nineteenth full pass). A north-south run on M5 or M7 outside the row's range is held to the short-run limit.
   * - span
     - The x extent of the net's wire is at most the distance from where its bit starts (a station register or a pin) to the farthest register of the next station that the bit reaches, or to the pin where it leaves, plus the span margin. Every register that the bit reaches through buffers and inverters must belong to the next station, and the next station must be reached with at most two other gates on the way.

The span margin covers the two station columns, since a register may stand anywhere in its column, and a cell's width at each end. For a ring input the next station is the ring node. The lane's nets from ``lane_station`` on, and every net of the lengths, the ladder and the store read, may span the unit span (154.1 um on the frozen outline). The plan places these stations beside units rather than between two stations, and a net longer than a third of the strip would be a long bus of its own that needs a row in the long-bus table. The configuration has no station, so its widest net is reported and not held. In a scan chain every flip-flop is a station, so each piece of a hop may span the x distance between the hop's two ends plus the margin.

The share on plan leaves room for a detour around a blockage without letting the bulk of a net leave the plan. A net that falls under it is listed with its layers, so that the flow can be given layer limits for it.

The check writes the figures of every bus net to ``check_bus_plan.nets.txt`` in the layout folder (scan hops only where they break a rule). It has two tests of its own, and ``make bus-plan-check-test`` runs both. The first (``make bus-plan-table-test``) runs the check on the routed design with copies of this document. In one copy the store read's layers are changed from M4-M7 to M5-M7, and the test passes only when the check fails the store read's layers item. In the other the feedthrough's layers cell reads ``M5 to M7``, and the test passes only when the check stops with ``FAIL bus_plan_table`` on that row. The second breaks four feedthrough nets in a copy of the routed DEF, one for each item (a long M6 run moved to M2, a run drawn 200 um long, an 80 um run on M5, and a net without wire), and passes only when the check fails with each of the four nets named. Neither test has a broken case for the scan-leg rule (a scan leg stops a bus's trace and is measured by the scan chains' row alone), so a fault in that rule would show only as a changed figure of the scan row or of a bus.

Results
~~~~~~~

``make bus-plan-check-routed`` gives the figures below on the final DEF of the fifth full pass, where the router chose every layer itself, of the nineteenth, which has the layer ranges, the scan-hop handling and the clock trunk described above (``make signoff`` from a clean clone of commit e550129), of the thirty-first, with the run mode of the code, the store read on M4 to M7, the third way of stitching the scan chains and the feedthrough's valid nets held past their reset gates (commit cf756b7), of the thirty-second, which adds the scan legs' handling (the fourth attempt below; route stage onward on the thirty-first pass's clock tree), and of the thirty-third, which pads the station registers, clocks the SRAMs early and takes scan legs off functional hold buffers (below; placement onward on the release build's synthesis and floorplan). Every net was found and routed in all five, and no station of the plan is bypassed.

.. list-table::
   :header-rows: 1

   * - bus
     - fifth pass: long east-west runs on the planned layers
     - nineteenth pass: on the planned layers
     - thirty-first pass: on the planned layers
     - thirty-second pass: on the planned layers
     - thirty-third pass: on the planned layers
     - thirty-third pass: longest drop, widest net (allowed)
   * - feedthrough
     - 37.1% of 24,615 um (602 of 1,451 nets under 90%)
     - 100.0% of 30,832 um
     - 100.0% of 30,920 um
     - 100.0% of 30,820 um
     - 100.0% of 29,740 um
     - 2.4 um, 97.9 um (150.3)
   * - lane L
     - 87.2% of 3,839 um (30 of 248)
     - 100.0% of 4,089 um
     - 100.0% of 2,938 um
     - 100.0% of 2,909 um
     - 100.0% of 2,426 um
     - 14.2 um, 108.9 um (154.1)
   * - lane H
     - 84.6% of 3,669 um (33 of 227)
     - 100.0% of 3,644 um
     - 100.0% of 3,055 um
     - 100.0% of 3,030 um
     - 100.0% of 2,783 um
     - 12.7 um, 108.9 um (154.1)
   * - candidate lengths
     - 70.3% of 2,649 um (45 of 402)
     - 100.0% of 2,630 um
     - 100.0% of 2,368 um
     - 100.0% of 2,355 um
     - 100.0% of 2,709 um
     - 17.0 um, 38.2 um (154.1)
   * - candidate ladder
     - 53.7% of 670 um (22 of 121)
     - 100.0% of 1,499 um
     - 100.0% of 1,011 um
     - 100.0% of 993 um
     - 100.0% of 913 um
     - 7.4 um, 73.8 um (154.1)
   * - store read
     - 30.8% of 7,060 um (215 of 1,153)
     - 100.0% of 4,081 um (M4 only)
     - 100.0% of 7,290 um (M4 and M6)
     - 100.0% of 7,158 um (M4 and M6)
     - 100.0% of 7,079 um (M4 and M6)
     - 5.0 um, 54.2 um (154.1)
   * - ring
     - 55.2% of 6,416 um (89 of 212)
     - 100.0% of 7,190 um
     - 100.0% of 7,436 um
     - 100.0% of 7,515 um
     - 100.0% of 7,290 um
     - 13.2 um, 125.6 um (391.4)
   * - configuration
     - 96.3% of 244 um (1 of 517)
     - 100.0% of 134 um
     - 100.0% of 102 um
     - 100.0% of 119 um
     - 100.0% of 218 um
     - 18.0 um, 83.1 um (not held)
   * - scan chains
     - 66.9% of 5,904 um (71 of 13,913); 52 hops over their span
     - 80.5% of 2,597 um (17 of 13,776 under 90%); no hop over its span
     - 97.4% of 2,369 um (3 of 17,504 under 90%); no hop over its span
     - 100.0% of 2,399 um (0 of 17,699 under 90%); no hop over its span
     - 100.0% of 2,571 um (0 of 17,217 under 90%); no hop over its span
     - 8.4 um on M5 (limit 8.64 um), 105.7 um (115.9)

On the thirty-first pass the eight functional buses passed every item, and the scan chains passed the drops and span items but still failed the layers item. On the thirty-second pass every bus, the scan chains included, passes every item, and the row is closed. The thirty-third pass keeps that.

Four attempts were made at the scan chains' row, each after a pass that had failed it:

1. A scan buffer on every bus net (ninth pass), so that a hop would leave the bus net at once. The buffer extended each bus net by its own wire, and every bus then failed its layers item. Taken back.
2. A chain order that never ends on a feedthrough station (eighteenth pass), against the 23.6 um drop of the last hop to a ``scan_out`` buffer. More hops failed than before. Taken back.
3. Stitching by hop cost (twenty-first pass on, kept). The cause of the failing hops was the order of the chains: each chain was a horizontal band ordered west to east, so every band that crossed the first feedthrough station left that station's last register straight across the 48 um of empty ground to the vertical lifting, on the feedthrough's own net, which keeps to M6. Each feedthrough station is now stitched as one run up and down its column, entered and left at the same end, and the bands are ordered by a cost that keeps every hop from a bus register short (floorplan notes, "Scan"). A functional net whose SI pin stands a column away from its other pins takes the scan range too. On the nineteenth pass's netlist this took the failing hops from 17 to 4 and passed the drops item. On the run-mode netlist it gave 2 to 5 hops under 90%, and drops between 7.6 um (within the limit, thirtieth and thirty-first passes) and 15.8 um on M5 (twenty-first to thirty-first passes).

4. Scan legs behind repeaters (thirty-second pass, kept). The 3 hops under 90% on the thirty-first pass were legs that run to a hold or rebuffering repeater which drives nothing but one SI pin: 10.8 um on M6 from ``u_coef_store._1061_`` to ``hold9983``, 14.8 um on M6 from the feedthrough net ``u_feedthrough._0079_`` to ``hold12628``, and 35.0 um on M6 from ``_1329_`` to ``rebuffer216``. Repair had placed each repeater near its SI pin, so the long part of the hop lay on the functional or bus net that the repeater hangs on, on that net's layers. The route stage now moves such a repeater beside the driver of its net after the repair on global routes (181 repeaters on the thirty-second pass, the farthest 49.0 um away). That left one leg under 90%: ``net10443``, the 13.2 um output of ``hold12628``, which leads to an SI pin alone but which the feedthrough's forward trace had reached through the hold buffer, so the flow gave it the feedthrough's M5 to M7 and the check measured it for both rows. Such a scan leg now stops the trace of every bus in the flow and in the check and takes the scan chains' range. With both changes every scan hop has at least 90% of its long east-west wire on M2 and M4, the whole row has 100.0%, and the functional buses still pass every item. The final stage's own report gives +28.7 ps of setup slack and +8.2 ps of hold slack, against +32.2 ps and +6.4 ps on the thirty-first pass.

Clocking each SRAM early, so that far fewer hold buffers are needed (floorplan notes, "Clock tree"), changed where hold repair put its buffers, and two scan legs then failed the row in a trial before the thirty-third pass: the hop from the feedthrough station register behind ``u_feedthrough._0079_`` lost its hold buffer, so its SI pin hung on the feedthrough net itself, 14.6 um on M6 (a hop from a bus register that the stitch had left 14.4 um long, and one of the three listed in ``scan_chains.txt``), and a leg from ``u_vlift.out_low[2]`` hung behind two hold buffers that also drive functional loads about 17 um to the south, so that the hop's way back ran 12.2 um north-south on M5 along the functional wire. The route stage now takes such a leg onto its flip-flop's own net before it moves the chain heads, wherever the SI pin or the functional repeater that the leg hangs on stands more than the 6 um reach from the flip-flop: a repeater chain that carries only the leg is reconnected there, and an SI pin without one gets a buffer of its own beside the flip-flop (``scan_legs_split`` in ``flow/scan_legs.tcl``; 2 chains and 3 buffers on the thirty-third pass). The row then passes every item again (table above).

Until the thirtieth pass the check and the route stage traced a station hop forward through buffers and inverters only. The feedthrough's valid bit passes a reset gate on its way to the next station, so the nets behind that gate were neither measured nor given the feedthrough's layers. The check's own bad-input test picked such a net on the thirtieth pass, whose longest M6 run it had moved to M2, and the check did not see it. Both now also trace back from each station register through buffers and inverters. On the thirtieth pass the check then found 4 of the feedthrough's nets under 90% (52.8 um on M4), and on the thirty-first, with the route stage giving them their range, none.
