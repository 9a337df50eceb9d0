Cepheus-RCE interface
=====================

This document gives what is seen at the ports and registers of ``cepheus_rce``: signals, timing, the register ring, the coded stream, and what happens at resets, errors and stalls. It is written to be verified from. Section numbers of the specification are given as "spec 5.2".

Ports
-----

Pins stand on the two short edges only, in the order of this table from north to south. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. Budgets count from the mean clock arrival at the registers.

West edge
~~~~~~~~~

======================  ===  =====  ============  ========================================================
port                    dir  bits   clock         meaning
======================  ===  =====  ============  ========================================================
``clk``                 in   1                    core clock, 888 ps
``rst_n``               in   1                    core reset, active low, asynchronous assertion
``ring_clk``            in   1                    ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``          in   1                    ring reset, active low, asynchronous assertion
``pix_valid``           in   1      ``clk``       a pixel is on ``pix_data``; input delay 360 ps
``pix_data``            in   12     ``clk``       raw pixel, unsigned
``pix_sol``             in   1      ``clk``       first pixel of a row
``pix_eol``             in   1      ``clk``       last pixel of a row
``pix_sof``             in   1      ``clk``       first pixel of a frame
``pix_eof``             in   1      ``clk``       last pixel of a frame
``ring_in_valid``       in   1      ``ring_clk``  a ring word is on ``ring_in_data``; input delay 2.5 ns
``ring_in_data``        in   16     ``ring_clk``  ring word
``ft_in_valid``         in   1      ``clk``       statistics word valid; input delay 440 ps
``ft_in_data``          in   72     ``clk``       statistics word
``scan_in``             in   16     ``clk``       scan chain inputs (bit 15 on ``ring_clk``); 3.0 ns in shift
``scan_en``             in   1                    scan shift enable, 0 in ``func``
``scan_mode``           in   1                    scan mode, 0 in ``func``
======================  ===  =====  ============  ========================================================

East edge
~~~~~~~~~

======================  ===  =====  ============  ========================================================
port                    dir  bits   clock         meaning
======================  ===  =====  ============  ========================================================
``out_valid``           out  1      ``clk``       a coded word is on ``out_data``; output delay 400 ps
``out_last``            out  1      ``clk``       the word is the frame's last
``out_data``            out  64     ``clk``       coded word
``out_ready``           in   1      ``clk``       the fabric takes the word; input delay 400 ps
``ring_out_valid``      out  1      ``ring_clk``  a ring word is on ``ring_out_data``; output delay 2.5 ns
``ring_out_data``       out  16     ``ring_clk``  ring word
``ft_out_valid``        out  1      ``clk``       statistics word valid; output delay 440 ps
``ft_out_data``         out  72     ``clk``       statistics word
``scan_out``            out  16     ``clk``       scan chain outputs (bit 15 on ``ring_clk``); 3.0 ns in shift
======================  ===  =====  ============  ========================================================

Every input goes straight to a flip-flop and every output comes straight from one, with two exceptions. ``out_ready`` drives the load enable of the two-entry skid buffer at the output, since a registered ready would either pass a word twice or halve the rate. ``ring_in_data`` passes the node's header logic and register read before its flip-flops, inside its 2.5 ns budget, because a word must leave one ``ring_clk`` cycle after it enters.

Pixel input
-----------

A pixel is taken in every cycle in which ``pix_valid`` is high. The front end cannot be stalled, and the block never refuses a pixel once a frame has started. Pixels arrive in raster order, one sensor row of 2,048 pixels after another. ``pix_sol`` and ``pix_eol`` mark a row's first and last pixel, ``pix_sof`` the frame's first and ``pix_eof`` its last. Markers count only with ``pix_valid``. Line and frame blanking may be zero cycles, and ``pix_valid`` may also drop inside a row.

A frame starts at a pixel with ``pix_sof`` and ``pix_sol`` while the pixel input is idle, the core holds a completed transfer of the settings, and ``CONTROL.enable`` is 1. The pixel input copies the settings then. While idle, other pixels are dropped without a flag.

Once started, a frame takes exactly ``HEIGHT * 2048`` pixels, counted by the pixel input, and then the pixel input is idle again. The next frame's first pixel may follow in the next cycle.

Malformed markers. Inside a frame the count decides where rows and the frame end. A marker that disagrees with the count (``pix_sol`` away from column 0, ``pix_eol`` away from column 2,047, ``pix_sof`` after the first pixel, ``pix_eof`` away from the frame's last pixel), or a missing marker where the count expects one, sets ``STATUS.marker``. Every such marker sets the bit, at most as late as an overrun sets ``STATUS.overrun`` (see "Order of events" and "Resets"), unless the core is reset before the error reaches the ring side. The pixel is still taken. A front end that sends too few pixels therefore leaves the frame open until enough pixels have arrived; a frame marker inside a frame does not restart it.

Coded output
------------

A word moves in a cycle in which ``out_valid`` and ``out_ready`` are both high. Once high, ``out_valid`` stays high until its word is taken (or the core is reset), and ``out_data`` and ``out_last`` hold until then. ``out_valid`` does not depend on ``out_ready`` in the same cycle. The output may run at one word a cycle with ``out_ready`` held high or toggling. While ``out_ready`` is high, the filler words after a precinct leave one a cycle. Between any other two words ``out_valid`` may be low.

Each frame's stream is its precincts in order. Each precinct is a header word, its body words, and then its filler words, if any. ``out_last`` is high on the frame's last word, which is the last precinct's last body word, or its header when the body is empty, or its last filler word when filler follows it.

Precinct header:

=======  ===============================================================
bits     field
=======  ===============================================================
63:56    ``0xA5``
55       escape: the precinct is coded as all zeros and has no body
54       the frame's first precinct
53       the frame's last precinct
52:48    0
47:32    precinct number in the frame, from 0
31       0
30:24    base index ``B`` (for an escape, the coarsest candidate)
23:16    0
15:0     body words
=======  ===============================================================

The body holds the group flags and codewords of spec 4.2, most significant bit first, in the order of spec 4.4, padded with zeros to a whole word. The first body bit is bit 63 of the first body word, and the padding takes the low bits of the last. A filler word is ``0x5A00_0000_0000_0000``. The number of filler words after each precinct follows spec 5.2.

Stall limits. ``out_ready`` may be low while ``out_valid`` is high for at most 16 cycles in total while the coder reads the frame's second-to-last precinct (from that precinct's header until its last body word has been sent), and at most 1,024 cycles in total for every precinct, the second-to-last included (from its header to the next header). The limit is on the sum, because the writer of the next precinct never waits. Beyond it the body of the second-to-last precinct, or of the precinct after a long stall, is corrupt. ``STATUS.overrun`` reports the overwrite in the coefficient store that corrupts it. A stall overwrites a word only once it has held the coder's reads back by more than the store's margin (spec 8.3), and how far it holds them back depends on where it falls and on how fast the body fills the output FIFO. A stall of several times a limit can therefore overwrite nothing, and the body is then intact and the bit stays clear.

Beyond the limits. Whatever the stall, every precinct that is sent has exactly the length that its header states: its header word, as many body words as the header's bits 15:0 give, and its filler. A body whose coefficients were overwritten is cut at that count, or padded with zero words up to it, so only its content is wrong. ``out_last`` stands on the frame's last word as stated above, counted from the headers, and no frame is longer than its target (spec 5.2).

Dropped precincts. The coder holds the commands of two precincts besides the one that it is sending (spec 8.3). A precinct whose command arrives while both are taken is dropped: none of its words is sent, and ``STATUS.overrun`` reports the drop as it reports an overwrite. That needs stalls that hold the coder on one precinct until three more precincts have been written. At a pixel a cycle four commands arrive at least 20,480 cycles apart from the first to the last (two precinct periods and the back-to-back pair of spec 6), and the coder needs at most 6,216 cycles for a precinct without stalls, so no precinct is dropped unless the stalls since the coder last waited for a command add up to more than 14,264 cycles. Stalls within the limits never add up so. A receiver then sees:

- the precinct numbers in the headers (bits 47:32) skip the dropped precincts, and the frame is shorter by their words, headers and filler included;
- if the frame's last precinct is dropped, the last-precinct flag (bit 53) and ``out_last`` move to the last precinct that is sent, which ends the frame as stated above, and ``SIZE`` and ``FRAMES`` count the frame so ended;
- if the frame's first precinct is dropped, the first-precinct flag (bit 54) moves to the frame's first precinct that is sent, whose number is then not 0;
- a frame of which every precinct is dropped is not sent at all and is not counted in ``FRAMES``.

After a drop the coder still has the two waiting precincts to send, whose coefficients have been overwritten, and it gains on the store's writer only in the store rows and the frame gap. Until it has caught up, every precinct that it sends may be corrupt, in the next frame too, and each such overwrite sets ``STATUS.overrun`` as well.

Feedthrough
-----------

``ft_out_valid`` and ``ft_out_data`` repeat ``ft_in_valid`` and ``ft_in_data`` exactly four cycles later. There is no back-pressure. ``ft_out_data`` holds its last value while ``ft_out_valid`` is low.

Register ring
-------------

The ring carries 16-bit words with a valid bit on ``ring_clk``. Every word that enters at ``ring_in`` leaves at ``ring_out`` exactly one ``ring_clk`` cycle later, changed only as below. Each block on the ring is one node. A packet is two words in consecutive valid cycles, a header and a data word. After a ring reset the first valid word is a header, and then headers and data words alternate.

Header:

=======  =============================================================
bits     field
=======  =============================================================
15:14    operation: 0 none, 1 write, 2 read, 3 response
13:8     hop count
7:0      register address
=======  =============================================================

A node passes a header of operation 0 or 3 unchanged. For a write or a read with a hop count above zero, it passes the packet with the hop count less one. With a hop count of zero the packet is the node's: it performs the access when the data word arrives, sends the header on with operation 3, and replaces the data word with the register's value after the access. A write to a read-only or unknown address changes nothing; an unknown address reads as zero. Idle cycles may stand between a header and its data word. Software addresses the ``n``-th node after the ring's start with hop count ``n``.

Registers
~~~~~~~~~

=======  ================  ====  ===========  ===========================================================
address  name              type  default      contents
=======  ================  ====  ===========  ===========================================================
0x00     ``ID``            RO    0xCE01       block identifier
0x01     ``CONTROL``       RW    0x0001       bit 0 ``enable``: frames may start
0x02     ``HEIGHT``        RW    32           sensor rows a frame
0x03     ``TARGET_LO``     RW    0x1000       target words, bits 15:0; a write is held until ``TARGET_HI`` is written
0x04     ``TARGET_HI``     RW    0x0000       target words, bits 21:16 in bits 5:0; a write commits both halves
0x05     ``LADDER``        RW    0x2804       bits 3:0 ``delta`` (D), bits 14:8 ``base`` (the first reference R)
0x06     ``WEIGHT0``       RW    0x0608       bits 5:0 band 0, bits 13:8 band 1
0x07     ``WEIGHT1``       RW    0x0204       bands 2 and 3
0x08     ``WEIGHT2``       RW    0x0C00       bands 4 and 5
0x09     ``WEIGHT3``       RW    0x080A       bands 6 and 7
0x0A     ``WEIGHT4``       RW    0x0406       bands 8 and 9
0x10     ``STATUS``        RW1C  0            bit 0 ``marker``, bit 1 ``refused``, bit 4 ``overrun`` (sticky, write 1 to clear); bit 2 ``busy``, bit 3 ``ready`` (live, read only)
0x11     ``FRAMES``        RO    0            frames whose last word has been sent, modulo 65,536
0x12     ``SIZE_LO``       RO    0            words of the last complete frame, bits 15:0
0x13     ``SIZE_HI``       RO    0            bits 21:16 in bits 5:0
0x14     ``LOOP_MAX``      RO    0            longest rate-loop latency since the core reset, in cycles (spec 9)
=======  ================  ====  ===========  ===========================================================

Bits outside the listed fields read as 0, and writes to them are ignored. Band ``b`` is ``5 * lane + level`` (spec 2.2). Reads of ``TARGET_LO`` and ``TARGET_HI`` return the committed target. ``busy`` is 1 while a frame is between its marker and its last word, or until its last command is dropped when every precinct of the frame is dropped. ``ready`` is 1 once the core holds a transfer of the settings made after its last reset.

Overrun. ``STATUS.overrun`` is set when the coefficient store writes over a word that the coder has not read, or when a precinct is dropped (see "Coded output"), both of which happen only beyond the stall limits. Each such write and each drop is an overrun. Every overrun sets the bit, and several between two reads leave one set bit. The store's writer never leads the coder by more than 4,096 words, because a dropped precinct counts as read, so every overwrite is reported. A write of 1 to bit 4 clears the bit at the end of its ``ring_clk`` cycle, unless an overrun reaches the bit in that same cycle, in which case the bit stays set. A clear therefore takes every overrun that reached the bit in an earlier cycle, including those that arrived after software last read the register.

The bit tells that a word was overwritten, not that a body changed. The words of an escaped precinct are never read, and the store counts them as read only when the coder takes the escape, so a write over them before then is an overrun although no body is corrupt. A word overwritten with an equal value, as in a flat image, leaves its body intact too. The bit is not tied to a frame either. An overwritten word is read after the overwrite, and a frame's last word leaves at least 60 cycles after the frame's last read, so an overrun that corrupts a frame reaches the bit before ``FRAMES`` counts that frame. While the fabric holds a frame's last words, however, the coder already reads the next frame's first precinct, and an overrun there can reach the bit before ``FRAMES`` counts the earlier frame.

Checked writes. A write to ``HEIGHT``, or to ``TARGET_HI`` (with the held ``TARGET_LO``), is refused when the resulting pair breaks spec 5.3 or the height is not a multiple of 4 from 8 to 8,188. A write to ``LADDER`` is refused when ``delta`` is 0 or ``(C-1) * delta > 127``. A refused write changes nothing and sets ``STATUS.refused``. The response's data word shows the register's value after the access, so software can see the refusal in the response.

Order of events
~~~~~~~~~~~~~~~

Register writes reach the core through the settings transfer. A write reaches the core at most 60 ns after its data word enters the node, or after the core leaves reset if that is later. A frame whose marker comes after those 60 ns uses the new value, a frame whose marker comes before that data word never does, and a frame in between has either the old or the new value, never a mixture. A write never changes a frame already started, because the frame uses the settings copied at its marker (spec 11). Status crosses back the same way, so a read shows the core's state of up to about 60 ns earlier. An overrun is copied to the ring side with the status and sets ``STATUS.overrun`` at most ten ``ring_clk`` cycles (50 ns) after the store's write or the dropped precinct's command (spec 11).

Resets
------

=======================  ======================================================================================
event                    outcome
=======================  ======================================================================================
``rst_n`` low            The datapath empties, the coder's waiting commands with it. ``out_valid`` and ``ft_out_valid`` drop in the next cycle at the latest and stay low. Pixels and statistics words are dropped. The core's copies of the settings, ``LOOP_MAX``, ``FRAMES`` and ``SIZE`` clear. From about 60 ns after ``rst_n`` falls until the core's first status transfer after the release, ``STATUS.busy``, ``STATUS.ready``, ``FRAMES``, ``SIZE`` and ``LOOP_MAX`` read 0. The ring and its registers go on, and ``STATUS.overrun`` keeps its value, but an overrun (an overwrite or a drop) not yet copied to the ring side may be lost. The first frame after the reset is coded from its own coefficients.
``rst_n`` released       The core leaves reset two or three ``clk`` cycles later. It takes pixels again at the first frame marker after a full transfer of the settings has completed (``STATUS.ready``). Statistics words are taken from the first cycle after the reset ends.
``ring_rst_n`` low       The registers return to their defaults, the sticky status bits clear, and ``ring_out_valid`` drops. Ring words are dropped. An overrun that the ring side had already copied is lost with its bit. The core goes on; frames in flight keep their settings.
``ring_rst_n`` released  The ring leaves reset two or three ``ring_clk`` cycles after the release and takes words from the next cycle. The first valid word is a header. The next transfer carries the defaults to the core. An overrun not yet copied when the ring reset began, or made during it, sets ``STATUS.overrun`` within twelve ``ring_clk`` cycles (60 ns) of the release.
=======================  ======================================================================================

Each reset must be held low for at least two cycles of its clock. The registers behind the reset synchronizers reset synchronously, so at power-up both clocks must run for at least two cycles each, with both resets low, before either reset is released. No port takes a transfer while the logic behind it is in reset.
