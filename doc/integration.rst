Integration notes
=================

The SoC carries four copies of ``cepheus_rce`` side by side in the channel between the ISP to the north and the display pipeline to the south. Each copy encodes one 2,048-column stripe. This note gives what chip integration needs beyond the interface document: how the copies are joined, the budgets at each edge, the clock, resets, scan, power and the SRAM that the layout assumes. The views themselves are described in the hand-off views document, and every figure below names the run that made it.

Four copies side by side
------------------------

The block is a 5:1 strip, 464.454 um east-west by 94.770 um north-south, with pins on its short edges only. The four copies stand in a row with a gap between them, each one's east edge facing the next one's west edge. Three interfaces chain from copy to copy through wires in the gap:

==================  ========================================  ===========================================================
interface           west edge of copy ``n+1``                 east edge of copy ``n``
==================  ========================================  ===========================================================
feedthrough         ``ft_in_valid``, ``ft_in_data[71:0]``     ``ft_out_valid``, ``ft_out_data[71:0]``
register ring       ``ring_in_valid``, ``ring_in_data``       ``ring_out_valid``, ``ring_out_data``
scan chains         ``scan_in[15:0]``                         ``scan_out[15:0]``
==================  ========================================  ===========================================================

The two pins of a chained pair are on the same layer (M6 for the feedthrough and the ring, M4 for scan), but the west pin stands 0.86 um (``scan_in[0]``) to 12.4 um (``ring_in_valid``) higher than the east pin. Each wire therefore joins the two positions that the pin order table of the hand-off views gives. The copies must not abut. Abutted, 15 east pins would touch west pins of other signals (``out_valid`` would touch ``clk``, for example), and the pins of each copy's own signals on those edges could not be reached. Those signals run through the gap as well: the pixel input of each copy comes from its own stripe of the sensor front end to the west edge, each copy's coded output goes from the east edge to the fabric, and each copy takes its clocks, resets and scan controls on its west edge. Of the chained ports, only the first copy's inputs and the last copy's outputs leave the row.

Each port is timed against a budget for the logic outside the block, and each copy's side of a port path is timed with the full setup uncertainty (27 ps). A chained pair therefore closes when its two budgets add up to at least the period less one uncertainty, and whatever they add up to beyond that is left for the wire between the copies. The feedthrough's 440 ps each way leave about 19 ps for that wire at 888 ps, and the ring's 2.5 ns each way leave 27 ps. In ``shift`` the scan ports' 3.0 ns each way add up to less than the 10 ns period, so the budgets alone do not close a chained scan path, and it must be timed across the two copies.

=========================================  ============  ===================  ====================================================================
ports                                      clock         budget outside       meaning for the neighbour
=========================================  ============  ===================  ====================================================================
``pix_*``                                  ``clk``       360 ps input delay   the front end's flip-flop and wire to our pin take at most 360 ps
``out_valid``, ``out_last``, ``out_data``  ``clk``       400 ps output delay  the fabric's path from our pin to its flip-flop takes at most 400 ps
``out_ready``                              ``clk``       400 ps input delay   the fabric drives ready within 400 ps of the clock
``ft_in_*``, ``ft_out_*``                  ``clk``       440 ps each way      the neighbour's station and our station split the cycle
``ring_in_*``, ``ring_out_*``              ``ring_clk``  2.5 ns each way      half the 5 ns ring cycle on each side
``scan_in``, ``scan_out``                  both          3.0 ns each way      in ``shift`` only, at 100 MHz
=========================================  ============  ===================  ====================================================================

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the constraints, and the hand-off SDC gives the same delays as plain numbers.

Clock at each edge
------------------

``clk`` runs at 1.125 GHz (888 ps) and ``ring_clk`` at 200 MHz, asynchronous to it. Inside the block the clock enters on the west edge and runs east in a trunk with balanced taps, so that the port registers of both short edges see the same mean arrival. Every port budget counts from that mean arrival, which is the insertion delay that the SoC's tree must allow for at each copy. The figures are from the 1.125 GHz layout of ECO 3's RTL, with extracted parasitics and one corner a session (``make clock-ends-check`` in its own checks):

============  ======  ==================  ==================  ========================
clock         corner  west mean (ps)      east mean (ps)      largest spread at an edge
============  ======  ==================  ==================  ========================
``clk``       SS      401.1               388.1               20.7 ps
``clk``       FF      254.0               237.4               18.9 ps
``ring_clk``  SS      243.2               243.0               1.4 ps
``ring_clk``  FF      149.9               149.7               1.5 ps
============  ======  ==================  ==================  ========================

Deliver both clocks to the four copies with matched insertion delay, so that the chained feedthrough and ring see the same clock at both ends of each wire between copies. Where the sending copy's clock arrives later than the receiving copy's by ``t``, ``t`` comes off the wire's share above, and where it arrives earlier, ``t`` comes off the pair's hold margin.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring and its registers. Each is asserted asynchronously at its synchronizer and released through it, and must be held low for at least two cycles of its clock. Either can be pulsed alone (interface document, "Resets"). At power-up we expect this order:

1. Both resets low while the clocks start and run for at least two cycles each (interface document, "Resets").
2. ``ring_rst_n`` released. The registers hold their defaults, and the ring takes words once it has left reset.
3. ``rst_n`` released. The core leaves reset two or three ``clk`` cycles later.
4. The registers are programmed over the ring. Each write reaches the core at most 60 ns after its data word enters the node, and ``STATUS.ready`` rises once a transfer made after the core reset has arrived.
5. The first frame marker after that starts a frame (with ``CONTROL.enable`` at 1, its default).

Releasing ``rst_n`` first also works, once both clocks have run as in step 1: the core then waits for the next settings transfer, which runs continuously.

Frame status
------------

Software reads ``STATUS`` after each frame. A set ``overrun`` (bit 4) means that the fabric held ``out_ready`` low beyond the interface's stall limits: a precinct body may have come out corrupt, or, after a stall of more than two precinct periods, whole precincts were dropped. The SoC then drops or flags that frame, and software clears the bit by writing 1 to bit 4. Whatever the stall, the stream still parses: every precinct has its header's length, the frame ends with ``out_last`` and is no longer than its target, and a dropped precinct shows as a gap in the headers' precinct numbers, with the first- and last-precinct flags moved to the frame's first and last precincts that were sent (interface document, "Coded output"). A receiver that stores frames at fixed offsets must therefore take the frame's size from its words or from ``SIZE``, not from the target. The clear should follow the read closely, because it also takes any overrun that arrived between the two (interface document, "Registers"). The bit is not tied to a frame: an overrun in the next frame's first precinct can reach it before ``FRAMES`` counts the earlier frame, and a clear can take a report that arrived after the read (design review, rows S20 and S21, which stay open). A frame of which every precinct was dropped is not sent and not counted in ``FRAMES``, and ``busy`` falls once its last precinct is dropped. Software that pulses ``rst_n`` alone can poll ``STATUS.ready``: it reads 0 from about 60 ns after the fall until a settings transfer made after the release has reached the core.

Scan
----

The block has 16 chains, from ``scan_in[15:0]`` on the west edge to ``scan_out[15:0]`` on the east edge. In ``shift`` both clocks run at 100 MHz, and ``scan_mode`` and ``scan_en`` are held at 1. Chains 0 to 14 are clocked by ``clk`` and chain 15, which holds every ``ring_clk`` flip-flop, by ``ring_clk``. The reset synchronizers are in no chain, and ``scan_mode`` holds their outputs released. ASAP7's scan flip-flop has only an inverted output, so a chain inverts at each flip-flop, and the scan flush (``make scan-flush``) shifts through every chain with that in mind. Both layouts of ECO 3's RTL stitch 15,598 flip-flops by placement, the same in each:

=========================  ============  ==================
chains                     clock         flip-flops a chain
=========================  ============  ==================
0                          ``clk``       1,018
1 to 14                    ``clk``       1,019
15                         ``ring_clk``  314
=========================  ============  ==================

If the four copies' chains are joined through the wires between them, chain ``i`` of the row is chain ``i`` of each copy in turn, at most 4,076 flip-flops (1,256 for chain 15), and chain 15 stays on ``ring_clk`` throughout.

Power
-----

The block has one supply and one ground. Its supply pins are M7 straps in 22 supply columns along the strip, a VDD and a VSS strap 0.288 um wide in each, 20.992 um from column to column, over the core's height (floorplan notes, "Supply points"). The LEF abstract leaves M7 open over each column and blocks the rest of M7 and all of M1 to M6, and no signal of the block runs in a column. The SoC connects from its grid on M8 with V7 vias onto the pins, and must not route on M7 over the block. Its M8 straps of each net must cross every column at least every 10.8 um, which is what the signed-off drop assumes: 198 supply points a net, listed in ``signoff/cepheus_rce_eco3.supply.toml``.

The specification allows a static IR drop of 3% on each rail, and the drops of the SoC's grid and the block's grid add. With the supply points held ideal, the block's own drop is 0.67% on VDD and 0.67% on VSS in the sign-off of the 1.125 GHz layout of ECO 3's RTL, at 111.2 mW with each SRAM counted at its view's power and 2 mW. The SoC's grid must therefore keep its own drop at the supply points within 2.3% of the supply on each rail.

SRAM macros
-----------

The layout uses the kit's 256 x 64 SRAM (``fakeram_256x64``) turned by 90 degrees, with the pin edge facing the channel, and reaches each signal pin from M5 with a V4 via. The kit's view of this macro has M4 obstruction over the whole macro and M4 supply stripes 24 nm behind the pins, which leaves no access that the DRC deck accepts. The layout and the sign-off therefore read a view (written by ``flow/macro_view.py``) that leaves room at each signal pin. The macro that is finally placed must leave at least this room:

=====================================================  ===========
feature, measured in the macro's own frame             value
=====================================================  ===========
pin edge                                               x = 0 (west edge), all signal pins on M4
notch depth, free of M4 obstruction and M4 supply      0.144 um from the pin edge
notch length along the edge                            the pin's length plus 0.108 um on each side
M4 supply stripes                                      start 0.144 um or more from the pin edge
pins, size and the rest of the supply                  as the kit's view
=====================================================  ===========

A memory supplier can check a real macro against this table. If its pins cannot be reached this way, the pin access has to be drawn again.

The layout clocks each SRAM early against the registers beside it, by what the view's 50 ps of hold at its inputs asks (floorplan notes, "Clock tree", which give that advance as measured on release 1.4's layout; it has not been measured on the current layouts). The clock tree stage measures the advance afresh from the macro's view on every build, so a real macro with other hold and setup times gets its own advance, and its hold buffers change with it.

The 1.25 GHz grade
------------------

The faster bin of the SoC takes the grade, built from the same RTL (ECO 3's) at 800 ps (floorplan notes, "1.25 GHz grade"). Its LEF abstract and pin order are the 1.125 GHz layout's byte for byte, so each copy drops into the same slot, is joined to its neighbours by the same wires and is fed at the same supply points. The port budgets in absolute time are the same too, so a neighbour of either grade meets the other. At 800 ps the feedthrough's 440 ps each way leave about 107 ps for the wire between two copies of the grade. What differs for the SoC:

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz layout
     - 1.25 GHz grade
   * - ``clk``
     - 888 ps
     - 800 ps
   * - timing models and hand-off SDC
     - ``handoff/``
     - ``handoff/1250/``, and the grade's hand-off SDC with the clock and the bounds that follow it at 800 ps
   * - clock arrival at the port registers, SS, west and east mean
     - 401.1, 388.1 ps
     - 406.0, 404.3 ps
   * - the same at FF
     - 254.0, 237.4 ps
     - 256.7, 255.1 ps
   * - largest spread of the port registers of one edge, SS
     - 20.7 ps
     - 10.9 ps
   * - power on the workload, each SRAM at its view's power and 2 mW
     - 111.2 mW
     - 120.0 mW
   * - static IR drop of the block, VDD and VSS
     - 0.67%, 0.67%
     - 0.72%, 0.71%
   * - share of the 3% left to the SoC's grid
     - 2.3%
     - 2.25%

The grade's clock arrives about 5 to 16 ps later at its port registers than the 1.125 GHz layout's at SS, so an SoC that carries both grades balances its tree to each grade's own figures. Its faster flavours and higher clock raise its power, and its own drop takes more of the 3%: the SoC's grid must keep its drop at the supply points within 2.25% on each rail (row S26 of the design review). The figures are from each layout's sign-off with ``--record`` and from ``make clock-ends-check`` on the same layouts (run record of the layouts of ECO 3's RTL).

What rests on estimates
-----------------------

- Every timing arc into or out of an SRAM rests on its typical-only view, derated by 10% (specification, section 13). The real SS figures may be nearer 320 ps clock-to-output and 72 ps setup, which we planned for by registering every SRAM output. The Liberty models of the hand-off carry the same arcs at every corner.
- The power and IR figures use the sign-off's default activity and 2 mW for each SRAM.
- The LEF abstract, Liberty and SDC of the hand-off are written from the signed-off layout. The Liberty models are checked against flat timing of that layout within stated tolerances (hand-off views document), so timing of the SoC from them is as good as those tolerances.

Open items
----------

- The testbench's known misses and the two surviving mutants, with the reasons why no legal stimulus shows them, are listed in the testbench notes.
