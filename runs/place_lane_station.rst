Placement timing: the lane into the estimator
=============================================

The first placements missed the 888 ps clock at SS in ``func``, always on paths that end in the product registers of the estimator's shared quantizer (``u_estimator.u_scale_l`` and ``u_scale_h``, the registers ``scaled``). The path starts at the lane register at the east end of the horizontal lifting, crosses about 90 um of the channel, fans out to the sixteen product trees of both lanes, and goes through the whole constant multiplication in the same cycle. The placement stage ran ``repair_design`` only, so the slack it reported was the placer's own, before any sizing.

Report lines of the run before the fix (``3_place.func.rpt``, netlist of 46,640 cells at eight candidates)::

    setup worst slack max -104.5
    setup tns max -3159.0
    u_estimator.u_scale_l.scaled[...]  ...  (VIOLATED)

Two changes followed. The lane is registered a second time beside the estimator (``lane_station`` in the top, placed at 0.42 of the length as the bus plan says), so the wire and the fanout no longer share a cycle with the multiplication. The estimator, the controller and the coefficient store all read this register, and the rate loop is counted from it, so the loop stays at 8 cycles and the store's margin against the coder is unchanged. The placement stage now also runs ``repair_timing -setup`` once the design is placed, since the clock-tree stage repairs again anyway.

==============================================  ============  ============  ========  ========  ===========
run                                             WNS (ps)      TNS (ps)      hold      SLVT      utilization
==============================================  ============  ============  ========  ========  ===========
first pass, 59,061-cell netlist (8 candidates)  -243.4        -13,851       +1.0      6.4%      46.5%
16:33 netlist, 46,640 cells (8 candidates)      -104.5        -3,159        n/a       5.8%      46.4%
lane station and placement repair               +22.5         0             +1.1      6.3%      46.6%
same, lane tag ``band_last`` removed            +26.0         0             +0.3      n/a       46.4%
==============================================  ============  ============  ========  ========  ===========

All figures are at SS with placement parasitics, ideal clocks, scan flip-flops, clock gates, the 5% derates and 27 ps of uncertainty, as ``make place`` reports them. The placed design now meets the plan's bar of a WNS no worse than 5% of the period (-44 ps). The worst paths after the fix end in the controller's slack register and, 23 ps further down, in the same product registers.

What was not checked here: shift-mode hold at placement is still -1.3 to -4.9 ps with ideal clocks (the clock-tree stage repairs it), and the count of eleven candidates, chosen afterwards (see the candidate record), was placed only in the full layout runs.
