Integration notes
=================

The SoC carries four copies of ``cepheus_rce`` side by side in the channel between the ISP to the north and the display pipeline to the south. Each copy encodes one 2,048-column stripe. This note lists what chip integration needs beyond the interface document.

Placement and abutment
----------------------

The block is a 5:1 strip with pins on its short edges only. The pixel input, the ring input, the feedthrough input and the scan inputs enter on the west edge, and their outputs leave on the east edge, so the strips chain west to east without crossing wires over a long edge. The pixel input's 360 ps budget assumes that the sensor front end abuts the west edge. Nothing may route over the block on M1 to M7. The hand-off views are the GDS, a LEF abstract, a Liberty model at the slow, typical and fast corners, the pin order and the bus plan.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz (888 ps) and ``ring_clk`` at 200 MHz, asynchronous to it. The clock tree inside the block is balanced to the registers at both short edges, and port budgets count from the mean clock arrival at those registers, so the SoC should deliver ``clk`` to all four copies with matched insertion delay. Both resets are asserted asynchronously and released through synchronizers inside the block. Either can be pulsed alone (interface document, "Resets").

Register ring
-------------

The four copies and any other nodes form one daisy chain. Software reaches the ``n``-th node after the ring's start with hop count ``n``. Each node adds one ``ring_clk`` cycle of latency. After a ring reset the first valid word must be a header.

Coded output
------------

The fabric merges the four stripes' precincts on fixed slots, so each copy must see ``out_ready`` within the stall limits of the interface document: at most 16 cycles of stall in total while the frame's second-to-last precinct is read, and at most 1,024 cycles in total for any other precinct. Beyond them a precinct's body is corrupt.

Statistics feedthrough
----------------------

The 72-bit statistics stream and its valid cross each copy in exactly four cycles, so four abutted copies add 16 cycles between the front end and the fabric. The ISP's exposure loop must allow for that.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` on the west edge to ``scan_out[15:0]`` on the east edge. Chain 15 holds the ``ring_clk`` flip-flops. In ``shift`` both clocks run at 100 MHz with ``scan_mode`` and ``scan_en`` high. The reset synchronizers are not in any chain, and scan mode holds their outputs released.

Power
-----

The block has one supply and one ground, fed from the SoC's grid through the connection points given in the floorplan notes (the floorplan notes). The static IR drop limit of 3% per rail covers the block's own grid. Each SRAM is counted at 2 mW.

SRAM macros
-----------

The layout uses the kit's 256 x 64 SRAM turned by 90 degrees, and reaches each signal pin from M5 with a V4 via. The view that the layout is made with leaves every signal pin 0.144 um of room on M4, free of obstruction and supply metal, and 0.108 um along the edge on either side (floorplan notes, "Pin access"). The macro that is finally placed must leave at least that room at its pins, or the pin access has to be drawn again.
