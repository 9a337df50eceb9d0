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

Checking
--------

``scripts/check_bus_plan.tcl`` (``make bus-plan-check``) holds a placed or routed DEF to this table. On a placed design it finds every station, checks its register count against the widths above, checks that its mean position lies within 3% of the length of the planned share and that it is no wider than its column, and checks that every feedthrough output comes from the fourth station through buffers only. Synthesis removes a station register whose bit no unit reads, so a tag that falls out of use shows up as a short station and must be taken out of the lane and this table. The layer columns need the routed design. Until that part is written, the check reports them as skipped on a placed design and fails them on a routed one.
