Cepheus-RCE bus plan
====================

This table lists every bus that spans more than a third of the strip, about 150 um of its 456 um. A station is a rank of flip-flops on the bus. Its place is set by the floorplan (the floorplan notes), not left to the placer. East-west runs use M4 in the channel, where the macros do not block it, and M6 anywhere. M5 and M7 carry only short north-south drops.

.. list-table::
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
     - 4, at 0.02, 1/3, 2/3 and 0.98 of the length
     - M6, pins on M6
     - 4 cycles, fixed
   * - lane L, lane H
     - 2 x 16 coefficient, 9 tag bits and valid shared (42)
     - ``u_hlift`` to ``u_estimator``, ``u_rate_ctrl`` and ``u_coef_store``
     - 3, the lane register of ``u_hlift`` at 0.31 (42), ``lane_station`` at 0.42 (42) and the input register of ``u_coef_store`` at 0.45 (35)
     - M4, M6
     - 1 cycle a station, the rate loop counted from ``lane_station``
   * - candidate lengths
     - ``CANDIDATES`` x 2 x 6 (132)
     - estimator candidates to their accumulators beside the controller
     - 1, ``length_l`` and ``length_h`` at 0.62
     - M6
     - 1 cycle, inside the 10-cycle rate loop
   * - candidate ladder
     - 11 in (base and delta), 77 out (``CANDIDATES`` x 7)
     - controller to every estimator quantizer
     - 1, ``base_ladder`` at 0.55
     - M6
     - 1 cycle, before the next precinct
   * - store read
     - 2 x 64
     - coefficient macros to the coder
     - 1, the coder's read register
     - M4 in the channel, M5 drops
     - fixed by the coder's pipeline
   * - ring
     - 17
     - west pins to the ring node to the east pins
     - 1 for each crossing
     - M6
     - 1 ring cycle for the node
   * - configuration
     - about 300
     - frame-start copies beside the ring node to the pixel input, estimator and coder
     - none, ordinary ``clk`` paths
     - M4, M6
     - 1 cycle
   * - scan chains
     - 16
     - ``scan_in`` (west) to ``scan_out`` (east)
     - every flip-flop
     - M2 to M4
     - shift only

The feedthrough stations are the four register stages of ``u_feedthrough``, each clock-gated by the valid bit of the stage before it. The first and last stand 2% in from the ends, beside the pin columns. A word in cycle ``t`` leaves in cycle ``t + 4``, and no buffer chain may replace a station, since the latency is part of the interface.

The lane bus has one tag for both lanes, because position ``i`` of both lanes leaves in the same cycle. Its first station is the lane register at the east end of the horizontal lifting. The second is ``lane_station`` in the top level, beside the estimator, and the estimator, the controller and the coefficient store all read the lane from it. It keeps the long wire from the lifting apart from the fan-out into the estimator's sixteen product trees. The third is the input register of the coefficient store, in front of the write delay. The store takes only the valid bit, ``first``, ``last`` and both coefficients, so this station has 35 registers. The layout settings and the check name the three stations ``lane_station_0``, ``lane_station_2`` and ``lane_station_1``, from west to east.

The rate loop is counted from the estimator's input, which is now ``lane_station``. The station therefore adds a cycle in front of the loop but none inside it, and the chosen step still reaches the coder 8 cycles after a precinct's last coefficient leaves ``lane_station``. The coefficient store reads the lane from the same station, so the writer and the coder keep their distance.

The ladder station holds one base index for each candidate, computed from the controller's ``B_0`` and ``LADDER.delta``. It stands in the middle of the estimator, so that all quantizers are about equally far from it. The lengths station stands between the candidates and the accumulators, east of the middle, on the way to the controller.

Layers in the flow
------------------

The router picks layers by congestion alone. Left to itself in the fifth full pass, it put 63% of the feedthrough's long runs on M2 and M4, 45% of the ring's and 54% of the store read's on M6 (figures below). The route stage (``flow/bus_layers.tcl``) therefore gives every bus net the layers of its row before global routing: the lowest layer of the row's east-west runs up to M7, so that M5 and M7 carry the drops. Feedthrough, ring, lengths and ladder get M5 to M7, lane and configuration M4 to M7, the store read M4 and M5, and the nets between the scan pins and their chains M2 to M4. A bus net is found as the check finds it, from its station registers, pins or macro pins through every kind of repeater (repair also uses clock inverters as signal repeaters). Nets that repair splits with slew buffers come out without a range, and a routed DEF carries none, so the ranges are given again after the repair on global routes and at the start of the ECO stage. Nets that carry nothing but the way to one SI pin (a chain of slew or hold buffers on a scan hop) get the scan chains' M2 to M4, and a net that a bus also reaches keeps the bus's layers. The feedthrough and ring data pins stand on M6 for the same reason.

A scan hop whose flip-flop sits on a bus hangs on that bus's net, so it takes the bus's layers. Three things keep those hops short: the chains are stitched again after the timing-driven placement, an SI pin that repair hung on a far buffer of the functional fan-out goes back onto its source's net after each setup repair, and the feedthrough's output buffers stand beside the last station instead of at the east pins. A dedicated scan buffer on each bus net was tried (ninth pass) and dropped, because a buffer on a bus net extends the bus and its M2 to M4 net then counts as bus wire off the plan.

Checking
--------

``scripts/check_bus_plan.tcl`` holds a placed or routed DEF to this table. ``make bus-plan-check`` runs it on the placed design and ``make bus-plan-check-routed`` on the final routed one (``ROUTED_DEF`` names another).

On a placed design it finds every station, checks its register count against the widths above, checks that its mean position lies within 3% of the length of the planned share and that it is no wider than its column, and checks that every feedthrough output comes from the fourth station through buffers only. Synthesis removes a station register whose bit no unit reads, so a tag that falls out of use shows up as a short station and must be taken out of the lane and this table. The layer items need the routed design and are reported as skipped on a placed one.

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

A run is a straight piece of wire on one layer. Runs of 8.64 um or less, the width of a station column, are pin access and jogs, and no layer rule applies to them. The rules below hold every bus net, and the bus passes an item only if every one of its nets does.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - routed
     - The net has a routed wire that the check can read, and for a scan hop that wire joins the two pins. A net that is missing, has no wire or holds a wire step that the check does not read fails this item, and it fails the other three items of its bus too, since it could not be measured.
   * - layers
     - At least 90% of the net's east-west wire in runs longer than 8.64 um lies on the layers of the table. M4 counts only where it crosses no macro. For the scan chains the east-west layers are M2 and M4.
   * - drops
     - No north-south run on M5 or M7 is longer than the channel between the macro rows as drawn (57.8 um on the fifth full pass). The store read may drop only on M5, and the scan chains on neither layer. A north-south run on a layer that the bus may not drop on is held to 8.64 um.
   * - span
     - The x extent of the net's wire is at most the distance from where its bit starts (a station register or a pin) to the farthest register of the next station that the bit reaches, or to the pin where it leaves, plus 10 um. Every register that the bit reaches through buffers and inverters must belong to the next station, and the next station must be reached with at most two other gates on the way.

The 10 um margin covers the 8.64 um of the two station columns, since a register may stand anywhere in its column, and a cell's width at each end. For a ring input the next station is the ring node. The lane's nets from ``lane_station`` on, and every net of the lengths, the ladder and the store read, may span a third of the strip (152.1 um). The table places these stations beside units rather than between two stations, and a net longer than a third of the strip would be a long bus of its own that needs a row in this table. The configuration has no station, so its widest net is reported and not held. In a scan chain every flip-flop is a station, so each piece of a hop may span the x distance between the hop's two ends plus 10 um.

The 90% share leaves room for a detour around a blockage without letting the bulk of a net leave the plan. A net that falls under it is listed with its layers, so that the flow can be given layer limits for it.

The check writes the figures of every bus net to ``check_bus_plan.nets.txt`` in the layout folder (scan hops only where they break a rule). Its own test, ``make bus-plan-check-test``, breaks four feedthrough nets in a copy of the routed DEF, one for each item (a long M6 run moved to M2, a run drawn 200 um long, an 80 um run on M5, and a net without wire), and passes only when the check fails with each of the four nets named.

Results
~~~~~~~

``make bus-plan-check-routed`` gives the figures below on the final DEF of the fifth full pass, where the router chose every layer itself, and of the nineteenth, which has the layer ranges, the scan-hop handling and the clock trunk described above (``make signoff`` from a clean clone of commit e550129). Every net was found and routed in both, and no station of the table is bypassed.

.. list-table::
   :header-rows: 1

   * - bus
     - fifth pass: long east-west runs on the planned layers
     - nineteenth pass: on the planned layers
     - nineteenth pass: longest drop, widest net (allowed)
   * - feedthrough
     - 37.1% of 24,615 um (602 of 1,451 nets under 90%)
     - 100.0% of 30,832 um
     - 23.6 um, 112.8 um (166.2)
   * - lane L
     - 87.2% of 3,839 um (30 of 248)
     - 100.0% of 4,089 um
     - 19.4 um, 117.3 um (154.1)
   * - lane H
     - 84.6% of 3,669 um (33 of 227)
     - 100.0% of 3,644 um
     - 14.3 um, 95.4 um (154.1)
   * - candidate lengths
     - 70.3% of 2,649 um (45 of 402)
     - 100.0% of 2,630 um
     - 23.4 um, 51.8 um (154.1)
   * - candidate ladder
     - 53.7% of 670 um (22 of 121)
     - 100.0% of 1,499 um
     - 3.6 um, 87.0 um (154.1)
   * - store read
     - 30.8% of 7,060 um (215 of 1,153)
     - 100.0% of 4,081 um
     - 7.2 um on M5, 49.4 um (154.1)
   * - ring
     - 55.2% of 6,416 um (89 of 212)
     - 100.0% of 7,190 um
     - 14.1 um, 131.7 um (391.3)
   * - configuration
     - 96.3% of 244 um (1 of 517)
     - 100.0% of 134 um
     - 13.5 um, 55.6 um (not held)
   * - scan chains
     - 66.9% of 5,904 um (71 of 13,913); 52 hops over their span
     - 80.5% of 2,597 um (17 of 13,776 under 90%); no hop over its span
     - 23.6 um on M7 (limit 8.64 um), 149.1 um (361.3)

On the nineteenth pass the eight functional buses pass every item, and the scan chains fail the layers and drops items. Ten of the 17 scan hops under 90% hang on the feedthrough's nets, which keep to M5 to M7, and run on M6 where they cross a gap between flip-flops, mostly the 48 um between the first feedthrough station and the vertical lifting. The other seven hang on nets of the estimator, the coder and the register block, which were not traced further. The one drop is the last hop of a chain that ends on a feedthrough station register, whose net takes the hop to the ``scan_out`` buffer down M7. Moving other flip-flops to the chains' ends was tried and made things worse (records of the fourteenth to nineteenth passes). The scan chains' row is therefore open.
