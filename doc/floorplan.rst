Cepheus-RCE floorplan
=====================

The block is a flat strip about five times as long as it is high. The SRAMs stand in two rows along the long edges with their pins facing a channel in the middle, and the logic fills that channel from the pixel input on the west edge to the coded output on the east edge. Everything in this document is built by the layout flow (``flow/``) and held by its floorplan check (``scripts/check_floorplan.tcl``). Where a figure comes from a run, the run is named next to it.

Outline
-------

The outline is sized from the synthesized cell area at 46% starting utilization, counting standard cells, taps and macros over the core. Synthesis knows nothing of scan, taps or the hold buffers that the SRAM inputs need at the fast corner, so these are added before the core is sized. ``make outline`` prints the derivation from the current netlist. The figures below are from its run on the netlist of the frozen RTL (49,970 cells).

==============================================================  ============
item                                                              area (um2)
==============================================================  ============
synthesized standard cells (49,970 cells, 12,323 flip-flops)         7,350.1
scan swap, each flip-flop replaced by its SDFH twin                    898.3
hold buffers at the SRAM inputs, 1,200 x BUFx2                          87.5
taps and end caps, 343 rows                                            120.0
16 macros, 16.72 x 42.0 um each                                     11,235.8
total                                                               19,691.8
core at 46%                                                         42,808.3
==============================================================  ============

A 5:1 core of that area is 92.61 um high (343 rows of 0.27 um) and 462.294 um long (8,561 sites of 0.054 um). The die adds 1.08 um on every side for the pins and the grid, which makes it 464.454 x 94.770 um. This outline is fixed in ``core_width`` and ``core_height`` of ``flow/settings.tcl``. The run mode of the code, added after the freeze, kept it: its netlist of 59,770 cells fills the same core to 49.5% at the floorplan (twenty-fourth to thirty-first full passes). The floorplan check therefore holds the core to the frozen 462.294 x 92.610 um and the utilization at every stage to the placer's ceiling of 75%.

The channel between the macro rows is 92.61 - 2 x 16.72 = 59.17 um high, and 57.0 um once the keep-outs in front of the macro pins are taken off.

Macro rows
----------

The 16 ``fakeram_256x64`` macros are found by master name and placed by ``flow/macros.tcl``. A macro is 16.72 um wide and 42.0 um tall as drawn, with all its pins on the left edge in M4. Turned by 90 degrees it is 42.0 um long east-west and 16.72 um deep. The north row is turned R90, which brings the pin edge to the south, and the south row R270, which brings it to the north, so that every pin edge faces the channel.

=========  ======  ==============  ==========================
row        orient  x of the west   macros, west to east
                   edges (um)
=========  ======  ==============  ==========================
north      R90     1.08 to 127.94  ``u_line_0`` to ``u_line_3``
north      R90     170.23 to       ``u_coef_0`` to ``u_coef_3``
                   297.10
south      R270    1.10 to 127.96  ``u_line_4`` to ``u_line_7``
south      R270    170.25 to       ``u_coef_4`` to ``u_coef_7``
                   297.12
=========  ======  ==============  ==========================

The line store takes the west 169 um of both rows and the coefficient store the next 169 um, which leaves the east 124 um of the strip free of macros for the coder, the packer and the output FIFO. The macros of a row stand 0.288 um apart (six M4 tracks). Abutted, the end pin of one macro lay 24 nm from the next one's obstruction, where M4 needs 72 nm, which gave 14 routing markers in the first full pass. Each row stands flush with its long core edge, so no row segment narrower than a tap distance is left beside a macro. Each macro is then shifted by less than 48 nm into the core so that its pins sit on M4 and M5 tracks. The shift is the same for every macro of a row, because the pin pitch of 0.288 um and the macro length of 42.0 um are both multiples of the 0.048 um track pitch.

A placement blockage of 1.08 um (four rows) stands in front of every pin edge, so that no cell sits on top of the pin access and the tap rows start clear of the macro. The other three edges need no keep-out. The tap insertion uses the same 1.08 um halo when it cuts the rows.

Pin access
~~~~~~~~~~

The kit's view of the SRAM covers the whole macro with one M4 obstruction, and its M4 supply stripes start 24 nm behind the 24 nm square signal pins. That view expects each pin to be reached by an M4 wire from the side, along M4's preferred direction. Once the macro is turned, that side faces north or south, where M4 may only run as a wrong-way stub at least 44 nm wide (deck rule M4.W.5), and a stub that wide comes closer to the obstruction and the stripes than the 72 nm that M4 keeps from wide metal. In the fifth full pass the flow drew stubs as narrow as the pins, which left one M4.W.5 marker at every SRAM connection.

The layout and the sign-off therefore read a view of the SRAM with room at the pins. ``flow/macro_view.py`` writes it into the build folder from the kit's view at every build. It is the kit's view with two changes: the M4 obstruction leaves a notch 0.144 um deep and 0.24 um long around each signal pin, and the supply stripes start 0.144 um in from the pin edge instead of 0.048 um. Pins, size and the other layers are unchanged. The router then reaches every pin from M5 with the kit's own V4 via, whose 46 nm M4 enclosure lies inside the notch, at least 85 nm from the obstruction and 120 nm from the stripes. A real SRAM for this block must leave the same room at its pins, which the integration notes state.

Pins
----

All pins stand on the two short edges, spread evenly over the height of the channel (19.8 um to 73.6 um), in the order of the interface document from north to south. Bus bits run from the highest bit in the north to bit 0 in the south. ``flow/pins.tcl`` finds each group of ports by query, and the flow stops if a port is left without a place in the order.

======  =====  =============================================================================
edge    pins   order from north to south
======  =====  =============================================================================
west    129    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``pix_*``, ``ring_in_*``,
               ``ft_in_*``, ``scan_in``, ``scan_en``, ``scan_mode``
east    173    ``out_valid``, ``out_last``, ``out_data``, ``out_ready``, ``ring_out_*``,
               ``ft_out_*``, ``scan_out``
======  =====  =============================================================================

Pins are on M4, except the feedthrough and ring data pins (``ft_in_*``, ``ft_out_*``, ``ring_in_*``, ``ring_out_*``), which are on M6 because both buses cross the strip on M6. Both layers are horizontal.

Power grid
----------

The grid is defined in ``flow/pdn.tcl``.

=======  ========  ===========  =========  ======================================================
layer    width     pitch        offset     use
=======  ========  ===========  =========  ======================================================
M1, M2   0.018 um  0.54 um      0          rails on the cell rows
M5       0.120 um  5.4 um       0.300 um   straps north-south, cut over the macros
M6       0.288 um  5.4 um       0.513 um   straps east-west, over the whole core
M7       0.288 um  20.992 um    10.395 um  a VDD and a VSS strap north-south in each of 22 supply
                                           columns, 0.096 um apart, over the whole core
=======  ========  ===========  =========  ======================================================

The M2 rails join the M5 straps and the M5 straps join the M6 straps. A turned macro has its M4 supply stripes running north-south, parallel to M5, so M5 straps would meet them only by chance. The macro grid therefore joins the M6 straps, which cross every macro east-west, down to the macro's M4 stripes by stacked vias through M5. A macro of 16.72 um depth is crossed by three VDD and three VSS straps. The M7 straps join every M6 strap of their net through bar vias at a cut pitch of 0.096 um, because the DRC deck wants 45 nm between V6 cuts and the via generator's own pitch leaves 34 nm. ``check_power_grid`` passes on VDD and VSS at the floorplan (``make floorplan``), and the flow stops if it does not.

Supply points
~~~~~~~~~~~~~

The SoC feeds the block from above, with its grid on M8 and up. The block's M7 straps are its supply pins: 22 columns along the strip, 328 M7 tracks (20.992 um) apart, each a VDD and a VSS strap over the core's height. The LEF abstract blocks M1 to M6 over the whole die and M7 everywhere but the columns, which it leaves open by the pins widened by the wide-metal spacing (0.072 um). The SoC lands V7 vias from its M8 straps on the pins, and nothing of it runs on M7 over the block. The block's own signals also use M7 (the drops of the bus plan), and the router treats the straps as fixed shapes, so no signal wire or via of the block enters a column. The hand-off LEF check confirms this on the final DEF.

We take the SoC's M8 straps of each net to cross every column at least every 10.8 um, and sign off with that spacing. Each supply point is a crossing of an M7 strap with one of the SoC's straps of the same net, placed on the M7 strap above every second M6 strap of that net, so each column has 9 points a net and each net 198. A denser SoC grid only lowers the drop. The floorplan stage finds the straps by query and writes the points to ``supply_points.toml`` in its build folder, in the form of sign-off's ``[power]`` table, and to one CSV file a net for the router's own grid analysis. ``make eco3-supply-points`` copies them into ``signoff/cepheus_rce_eco3.supply.toml``, which both layouts' configurations include.

=========================================================  ==========================  ========  ========
supply points of a net                                     run                         VDD drop  VSS drop
=========================================================  ==========================  ========  ========
M7 columns, every second M6 strap, 198                     sign-off, 1.125 GHz         0.67%     0.67%
M7 columns, every second M6 strap, 198                     sign-off, 1.25 GHz grade    0.72%     0.71%
=========================================================  ==========================  ========  ========

The M7 straps spread the current of each SoC via along the column to the M6 straps, so the drop stays well under the 3% of the specification and leaves the SoC's grid its share (integration notes, "Power").

Taps
----

``TAPCELL_ASAP7_75t_R`` is used both as tap and as end cap, at a tap distance of 25 um, which keeps every cell within 25 um of a tap in its own row and so within the kit's 30 um. The floorplan run inserted 2,133 taps and 676 end caps.

Scan
----

Right after the floorplan is set, ``flow/scan_swap.tcl`` replaces every ``DFFHQN`` flip-flop by the ``SDFH`` cell of the same drive and threshold and ties its SE pin to ``scan_en``. The instance keeps the name that synthesis gave it. Both cells have only a QN output, so the polarity does not change. A flip-flop with a Q output would get an inverter behind its QN, but synthesis maps none. The four ``DFFASRHQN`` flip-flops of the two reset synchronizers have no scan twin and stay as they are. The flow stops if any other register has no twin.

After a first global placement, ``flow/scan_stitch.tcl`` builds 16 chains by location. The ``clk`` flip-flops are sorted by height and cut into 15 bands of nearly equal count, and each band becomes one chain from its ``scan_in`` pin on the west edge to its ``scan_out`` pin on the east edge, mostly west to east. Chain 15 takes the ``ring_clk`` flip-flops, in columns 8.64 um wide. Each flip-flop's QN drives the next SI, so every chain inverts at every flip-flop. No chain ends on the first stage of a synchronizer. ``scan_en`` then reaches the SE pins and the clock gates' test enables through a buffer tree of ``BUFx4`` cells with a fanout of 8, built from the same placement. Flip-flops move in the timing-driven placement that follows, so the chains are stitched again, in the same way, once it is done.

A scan hop that leaves a register on a long bus rides that bus's net, which the bus plan keeps to M5 to M7, so the hop itself must stay short. Ordered plainly west to east, every band that crossed the first feedthrough station left the station's last register for the vertical lifting, 48 um further east, on M6. The stitch therefore orders each band by a cost of its hops, in which a hop from a bus register (a station register, a bus source, or a register whose loads span more than 20 um) costs 50 times its length beyond 6 um, and any other hop beyond 8.64 um costs extra. Each feedthrough station leaves the bands and is stitched as one run up its column on every other register and back down on the rest, so that the run is entered and left at the same end and no hop leaves a station register for a far flip-flop. The run joins its chain where its entry and exit hops are cheapest, and the bands are cut again so that the chains keep equal counts. Where a long hop remains, a stretch of up to 40 flip-flops beside it is reversed if that lowers the cost. ``scan_chains.txt`` in the layout folder lists each chain's stations and every remaining long hop from a bus register. The route stage gives the scan chains' layers (M2 to M4) to every net that carries only a hop and, since a scan leg of its own decides the layers of a functional net whose SI pin stands a column away from its other pins, to such a net too. After the repair on global routes, a hold or rebuffering repeater that drives nothing but the way to an SI pin goes beside the driver of the net that it hangs on (``flow/scan_legs.tcl``), so that the hop's length lies on the repeater's own net, which keeps to the scan chains' layers (bus plan, "Layers in the flow"). Ahead of that move, a leg whose SI pin, or the functional repeater that it hangs on, stands more than the 6 um reach from its flip-flop is taken onto the flip-flop's own net (``scan_legs_split``): a chain of repeaters that carries nothing but the leg is reconnected there when it hung behind hold buffers that also drive functional loads, and an SI pin with no repeater in front of it gets a ``BUFx2`` of its own beside the flip-flop, when it hung behind such buffers or on a bus net. On the thirty-third pass that took 2 chains off functional hold buffers and gave 3 SI pins a buffer of their own.

======  ============  ================================
chain   clock         flip-flops (thirty-first pass)
======  ============  ================================
0-14    ``clk``       1,009 or 1,010 each, 15,138
15      ``ring_clk``  329
======  ============  ================================

ECO 1 changes no chain order. Its layout script puts each of its 22 new scan flip-flops into the chain of the nearest released scan flip-flop of the same clock, just ahead of it, on that flip-flop's clock leaf and scan enable, and gives the two links the scan chains' layers. Chains 6, 7 and 12 took one each, chain 13 fifteen, chain 14 two and chain 15 two, so chain 13 holds 1,024 flip-flops and chain 15 holds 331 (scan flush of the ECO's final netlist).

Stations
--------

The bus plan (the bus plan) fixes where the registers on the long buses stand. ``flow/stations.tcl`` holds each station in a column 8.64 um wide across the channel, as a placement region: its registers must stay in it, and the placer keeps every other cell out of it. The feedthrough stations are found by connectivity: the registers behind the ``ft_in`` pins are the first station, the registers behind those the second, and so on, together with the clock gate of each station. The other stations are found by register name.

=============  ====================================  =========  =========  ===========
station        registers                             count      x (share)  x (um)
=============  ====================================  =========  =========  ===========
feedthrough 0  first registers behind ``ft_in_*``    73 + gate  0.02       6.0 to 10.3
feedthrough 1  next stage                            73 + gate  0.333      155.0
feedthrough 2  next stage                            73 + gate  0.667      309.4
feedthrough 3  stage that drives ``ft_out_*``        73 + gate  0.98       454.1
lane 0         ``u_hlift.lane_*``                    42         0.31       144.4
lane 2         ``lane_station*`` (top level)         42         0.42       195.2
lane 1         ``u_coef_store.lane_*``               35         0.45       209.1
ladder         ``u_estimator.base_ladder``           77         0.55       255.3
lengths        ``u_estimator.g_candidate*length_*``  220        0.62       287.7
=============  ====================================  =========  =========  ===========

A station's registers pull towards their loads. Placed plainly, they stood one to three flip-flops wide against one wall of their column, with the unit's logic packed against the other side, and the rest of the column stood empty: at the lengths station's east wall the local cell density reached 0.95 next to the estimator's 0.6 to 0.7, and global routing ran over its capacity there (nineteenth and thirty-second passes, run records). ``flow/place.tcl`` therefore gives each station's registers empty sites on both sides before the first global placement, so that together they take about half their column: 22 sites a side in the lengths station, 7 in the half column of the first feedthrough station and 27 or 28 in the others. On the thirty-third pass the router's tightest area then fell from 109% to 99% of what detailed routing can fill, and global routing ended without overflow.

The x column gives the centre of each 8.64 um column, counted from the die's west edge. The first and last feedthrough stations stand 2% in from the ends, next to the pins rather than on them, so that the pin column stays free for the input and output registers of the other ports. The first station keeps to the west half of its column (6.0 to 10.3 um), beside the pin column, because the chain heads that the scan stitch draws there are the only flip-flops near enough for the scan hop that leaves the station (section "Scan"). The routed bus-plan check places it at 0.017 of the length, inside its 3% tolerance of the plan's 0.02.

Clock tree
----------

``clk`` enters at the top of the west pin column and runs in a designed trunk along the middle of the channel. The trunk is a buffered binary tree of ``BUFx12f`` cells from a root at the west end through a centre buffer out to eight taps, one for each eighth of the strip, so that every tap lies the same wire length from the root. Its nets keep to M5 and M6 with double width and spacing. Every register and clock gate is hung on the tap above its column, and the tree builder then builds the local trees in two calls. The trees behind the eight clock gates (and ``ring_clk``) come first, so that the taps' trees, built second, see the delay behind each gate and drive it that much earlier than the ungated registers beside it. Built in one call, the gated registers came about 180 ps after the ungated ones.

The taps still differ after that, because some of them carry a large gated branch. The stage measures the mean arrival below every tap at both corners, measures what each buffer kind adds behind a tap, and puts a chain behind every early tap that brings it to the latest one. In the twelfth pass (and the same in the later ones) the taps came out between 378 and 459 ps (SS) before the chains and between 454 and 461 ps after them, with 17 chain buffers (the trunk itself has another 17). Each SRAM's clock pin gets a ``BUFx12f`` of its own, fed one level above the leaf buffer of the registers nearest to it and delayed to match the registers within 20 um of its pin, so that the SRAM sees the arrival of the flip-flops that launch into it. Hung on a leaf net, an SRAM pin gave 100 ps of clock slew at TT against the limit of 60 ps.

At its neighbours' arrival, though, an SRAM takes more hold than a register does: its view asks 50 ps at every corner, derated by 10%, so up to 70 of an SRAM's 74 inputs had less hold slack than the repair's 8 ps margin, the worst 24 ps short of zero (placement parasitics, before repair). Through the thirty-second pass the repair mended this with hold buffers in front of the SRAM pins, and put them where it could: 668 and 738 in the 2.5 um in front of the north and south macro rows' pin edges, against 55 to 57 in any other band as deep, which raised those bands' cell density to 0.43 and 0.42, against 0.34 and 0.30 a few microns further into the channel (thirty-second pass, clock tree stage). Most gcell edges over their capacity after global routing lay in those bands (run record of the thirty-third pass). Each SRAM is therefore clocked early by what its inputs' hold asks. After the chains above, the stage times each SRAM's inputs, and while their worst hold slack is under a goal of 12 ps it steps the SRAM earlier, one measured step at a time: first the chain in front of the SRAM's clock buffer comes out, one buffer a step; then the clock buffer moves beside the driver of its feed net, so that it drives the run to the SRAM itself; then it is fed one level further up the tree, never from the trunk, and again stands beside the new driver. Standing there, it loads the upper net with one input pin and no long wire, so the registers below that net keep their arrival (fed from the far end of a long run, the pixel input's port registers came 17 ps later in a trial). A step that leaves the inputs less than 100 ps of setup slack, or puts the SRAM more than 60 ps ahead of its registers at FF, is taken back. Its read data then leave early too, which their setup gains and their hold, over 130 ps, can spare. On the thirty-third pass 14 of the 16 SRAMs took one to five steps and came 14.5 to 38.4 ps ahead of their registers at FF (the other two stood 5.3 and 7.1 ps ahead already); every SRAM but one then met the goal (the last, 5.0 ps, had no step left short of the trunk), their inputs kept at least 300 ps of setup slack, and the clock tree stage inserted 1,191 hold buffers in place of 2,781, 69 and 128 of them in the two bands.

The tree builder's own balanced tree, which the flow used up to the tenth pass, gave a smaller spread at the fast corner (10 ps against 24 ps in trial runs from the fifth pass's placement), but 65 ps of clock slew at the SRAM pins against 27 ps for the trunk. The trunk costs about 600 more hold buffers (3,862 against 3,281 in the eleventh and tenth passes).

``make clock-ends-check`` (``scripts/check_clock_ends.tcl``) holds the routed tree to that aim, on the final database and its extracted parasitics with one corner loaded in each session. It takes the port registers of each clock, that is the first register behind each input and the last in front of each output, through buffers and inverters (and, for the three valid inputs, the AND gate of their synchronous reset), and sorts them by the edge of their port. Arrivals are taken midway between early and late, as for the port budgets. At each corner the west and east means must lie within 30 ps of each other, and the registers of one edge within 30 ps of one another, tighter than the sign-off's port skew allowance of 5% of the period (44.4 ps at 888 ps, 40 ps at 800 ps). A registered port of the interface without its register fails the check, as does a port that the interface lacks. The insertion delay itself has no limit in the specification and is only printed. Note that the west side of ``ring_clk`` has just two registers, and one of them (behind ``ring_in_valid``) also drives ``ring_out_valid`` and counts at both ends, so a late east end of the ring shows only in part. ``make clock-ends-check-test`` puts three ``BUFx4`` cells, in memory only, ahead of the east port registers' clock pins, and the check must then fail on the means (+93.3 ps at SS on the twenty-fourth full pass; the test runs on every layout). On the layout of the thirty-third full pass it gave:

============  ======  ====================  ==============  ==============  ====================  ===================
clock         corner  registers west, east  west mean (ps)  east mean (ps)  east minus west (ps)  largest spread (ps)
============  ======  ====================  ==============  ==============  ====================  ===================
``clk``       SS      102, 148              386.4           385.9           -0.4                  22.8
``clk``       FF      102, 148              240.1           241.5           +1.3                  12.9
``ring_clk``  SS      2, 18                 204.6           204.5           -0.1                  1.0
``ring_clk``  FF      2, 18                 130.4           130.2           -0.1                  0.6
============  ======  ====================  ==============  ==============  ====================  ===================

Placement
---------

``flow/place.tcl`` runs a first global placement, stitches the chains, and places again, timing-driven and incrementally, at a target density of 0.62. It then repairs slew, capacitance and fanout (with a fanout limit of 24), legalizes, checks the placement and reports timing at the slow corner in both modes. Every stage runs on 8 threads. A database and a DEF are saved after each stage. The flow stops on any warning while reading the constraints, on an unconstrained endpoint or unclocked register in ``func`` other than the first SI pin of a chain, on a macro outside the core or on another macro, on an illegal placement and on an unconnected supply pin or an open grid.

The figures below are from one ``make place`` run on the netlist of 46,640 cells, with placement parasitics, ideal clocks, the SRAM derate of the constraints, and no clock tree.

===================================  ==============
figure                               value
===================================  ==============
utilization at the floorplan         45.7%
utilization after placement          46.4%
standard cells after placement       53,416
SLVT share                           5.8%
``func`` worst setup slack           -104.5 ps
``func`` total negative slack        -3,159 ps
``shift`` worst setup slack          5,696 ps
run time, floorplan / placement      3 s / 40 s
===================================  ==============

The worst ``func`` paths end in the estimator's scaling register (``u_scale_l.scaled``). Two runs of the same netlist gave the same DEF. In ``shift`` the registers behind the clock gates have no clock in the router's timer, because a gate whose test enable is held at 1 passes no edge there, so the shift figures cover only the ungated registers.

1.25 GHz grade
--------------

The SoC's faster bin runs the core clock at 1.25 GHz (800 ps) at the same SS corner, uncertainty and derates. The grade is the released function (the RTL with both ECOs' patches) built afresh at 800 ps on the release's outline, macros, pins and pin order, so that its LEF and pin order are the release's byte for byte. At 1.25 GHz the 8K, 120 fps stripe uses 84.6% of the cycles. Every other limit is the block's.

Release 1.4 at 800 ps
~~~~~~~~~~~~~~~~~~~~~

Before any layout of the grade, ECO 2's routed database of release 1.4 was timed at 800 ps (``make grade-survey-release``: ``scripts/timing_survey.tcl`` on the final database and its SPEF, one corner a session, and ``scripts/timing_survey.py``; a run of the sign-off's ``slack`` check on the same layout with the grade's period read -46.4 ps at SS, 11 ps better than the flow's own extraction, as at 888 ps):


.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4's layout at 800 ps
   * - setup at SS, worst
     - -57.4 ps (sign-off's extraction: -46.4 ps)
   * - endpoints below 0, -20 and -50 ps
     - 335, 200 and 7 of 32,458 (total -7,809 ps)
   * - hold at FF, worst
     - +6.0 ps (11 endpoints under 10 ps)
   * - port paths, setup at SS
     - ``out_ready`` -7.6 ps; pixel input +107.5, coded output +101.6, feedthrough in +90.9 and out +132.6 ps
   * - cells by flavor (taps, fill and decap apart)
     - RVT 57,632 (84.6%), LVT 6,685 (9.8%), SLVT 3,783 (5.6%)

The worst 20 setup paths fall into four groups by start and end unit, and every group is bound by logic depth: 14 to 26 cell stages, nets at most 1% of the data path's delay, no hop between two cells of a path longer than 28.2 um, and no SRAM arc or port among them.


.. list-table::
   :header-rows: 1

   * - group (start -> end)
     - paths
     - worst
     - stages
     - note
   * - lane station -> estimator's scaling (``u_scale_h``, ``u_scale_l``)
     - 12
     - -57.4 ps
     - 23 to 26
     - the scaling multiply after the lane bus
   * - coder -> coder (``s4_len``, ``head`` -> ``chunk_bits``, ``s4_code``)
     - 6
     - -52.0 ps
     - 14 to 23
     - the stage-4 length and code sums
   * - estimator -> estimator (candidate ``k`` -> ``length_code``)
     - 1
     - -44.6 ps
     - 17
     - a candidate's length code
   * - horizontal lifting, level 2 (``high_l`` -> ``out_lane_l``)
     - 1
     - -44.3 ps
     - 22
     - the lifting sum

On every one of these paths the launch clock arrives 406 to 420 ps after the clock port at SS, and the constraints' 5% late and 5% early derates on the two clock paths cost 38 to 39 ps, of which common-path pessimism removal gives back about 16 ps; without the derates the launch clock stands 8 to 21 ps after the capture clock. The port paths other than ``out_ready`` keep 90 ps or more, and ``out_ready`` (400 ps outside, into the packer's 64 output registers) misses by 7.6 ps.

Figures that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints are the release's file, in which the period of ``clk`` is one variable: 888 ps, or the grade's ``CORE_PERIOD_PS`` of 800, which its build and its sign-off configuration give. That variable is the only difference.


.. list-table::
   :header-rows: 1

   * - figure
     - release
     - grade
   * - ``clk`` period
     - 888 ps
     - 800 ps
   * - ``set_max_delay`` from ``scan_in``, to ``scan_out``
     - 888 ps
     - 800 ps
   * - ``set_max_delay`` from ``rst_n``
     - 888 ps
     - 800 ps
   * - ``set_max_delay`` from ``ring_clk`` to ``clk``
     - 888 ps
     - 800 ps
   * - ``set_max_delay`` from ``clk`` to ``ring_clk``, from ``ring_rst_n``
     - 5,000 ps
     - 5,000 ps
   * - pixel input: budget outside, time inside
     - 360, 528 ps
     - 360, 440 ps
   * - ``out_ready`` and coded output: outside, inside
     - 400, 488 ps
     - 400, 400 ps
   * - feedthrough in and out: outside, inside
     - 440, 448 ps
     - 440, 360 ps
   * - register ring: outside, inside
     - 2,500, 2,500 ps
     - unchanged
   * - port skew allowance of the sign-off (5% of the period)
     - 44.4 ps
     - 40 ps
   * - own clock ends check (the smaller of 5% and 30 ps)
     - 30 ps
     - 30 ps

The times inside are before the 27 ps setup uncertainty. The crossing bound stays one period of the receiving clock: the held words settle before the synchronizer releases them two ``clk`` cycles after the request, and 800 ps is still one cycle. The own clock ends check takes its limit from the clock's period, the smaller of 5% and 30 ps, and so stays at 30 ps, tighter than the sign-off's allowance at both periods.

Plan
~~~~

- Synthesis: the release's script and settings, at 800 ps through the constraints. Synthesis maps for the period and takes faster flavors where the slack asks: at 800 ps it gave 60,260 cells with 7.9% SLVT against 6.2% at 888 ps. Since the paths are bound by logic depth, not by wire, no floorplan is given to synthesis.
- Threshold voltages: every flavor stays open to synthesis and repair, flip-flops and clock buffers as in the release. The cap is 35% of the logic cells (taps, fill and decap apart), about 24,100 at 69,000 logic cells. The survey's gap of 57 ps over 14 to 26 stages asks for some of the RVT cells on the worst cones to turn LVT or SLVT, a few thousand at most. ``make floorplan-check-final`` counts the share on the same basis (limit 35%).
- Stations and macros: kept. No path of the survey is bound by wire or by an SRAM arc, the stations' hops are at most 28 um, and the outline, macros and pins must stay for the drop-in. The SRAM arcs rest on the typical-only view with its 10% derate: the worst read path (``u_coef_store.rd_data_l[61]``) keeps +82.1 ps at 800 ps, and with the slow figure that the architecture planned for (about 320 ps from clock to output) it would keep only a few ps.
- Clock tree and SRAM clock lead: the release's trunk, chains and SRAM lead (goal 12 ps of hold at the SRAM inputs, setup guard 100 ps). The insertion delay (about 410 ps at SS) costs each path about 23 ps net of derate; a shorter tree would earn that back in part, and is the second attempt if the first misses.
- Repair: the release's margins (setup 10 ps at the clock tree stage and 5 ps after global routing, hold 8 ps at FF). Faster flavors shorten the fast corner's data paths too, so hold at FF loses where the repair swaps cells; the hold repair works at FF with the same 8 ps margin and the hold buffers are counted.
- ``out_ready``: it enables the packer's 66 port registers and 65 skid registers and feeds ``skid_valid``, ``sent``, ``sent_last`` and ``frame_closed``, about 135 register inputs behind one pin with 400 ps outside. The repair buffers that net as a tree from the port buffer. If it stays short, the RTL would carry it better with a registered ready, which the interface does not allow at the same latency, so the fix stays in layout.
- Power and IR: release 1.4's sign-off read 110.7 mW at 1.125 GHz. Of that, 32 mW is the specification's 2 mW for each SRAM, which the sign-off adds to the SRAM's own Liberty power, and 2.2 mW is leakage; the remaining 76.5 mW (48.7 mW in the SRAMs' own view, 27.8 mW in the cells) follows the clock. The grade should therefore read about 119 mW, a little more with the faster flavors' leakage, and each SRAM about 5.5 mW (its view's 3.5 mW at 1.25 GHz and the 2 mW). The drop follows the power: from 0.50% and 0.56% (VDD, VSS) to about 0.54% and 0.60%. The 3% of the specification is shared with the SoC's grid, and the integration notes give the block of release 1.4 a share of 0.6%, which the grade's VSS drop would use up. The grade's own share is therefore stated from its sign-off (integration notes, "The 1.25 GHz grade"), and the block's grid cannot grow, since its straps are the LEF's supply ports.

Settings of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade was first built with two settings of its own, each taken from a run that missed a flow criterion (run record of the grade). Both shipped layouts of ECO 3's RTL, at 888 ps and at 800 ps, now take them, with the M7 supply columns, the inverter for a scan leg that hangs behind an inverting repeater, and six reset-synchronizer flip-flops (``flow/layout_eco3.tcl``, run record of the layouts of ECO 3's RTL):

- A soft placement keep-out of 0.54 um on either side of every station column's walls. The release's flow at 800 ps left one gcell edge one track over its capacity on M2 at the lengths station's east wall, where the station's registers stand in one file towards their loads and the estimator's logic, sized up for 800 ps, packs against the other side. With the keep-out, global routing ends without overflow after the first route and after repair.
- An SI pin farther than the scan reach (6 um) from its flip-flop on a functional net that is no bus gets a buffer of its own beside the flip-flop, as such pins on bus nets already do. Without it the router took the net ``_0974_`` 9.6 um north on M5 to the SI pin of ``u_regs.status_copy[26]``, which the bus plan's scan row does not allow; 294 SI pins took a buffer.

Release 1.2's layout, which ECO 1 and ECO 2 changed, keeps neither, so that it rebuilds byte for byte at the commits of those releases.
