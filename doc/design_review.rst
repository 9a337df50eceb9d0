Design review
=============

The plan was reviewed twice before the RTL was written, by reading it against the requirements and working concrete cases through it. Rows R1 to R14 come from the first review, rows S1 to S6 from the second, S7 from the reference model, which found a fault in the code while the RTL was being written, S8 from the first sign-off of a routed layout, and S9 to S15 from the review of the run mode of the code. That review was made on the requirements and the changed sections of the specification alone, by working concrete cases with an encoder and decoder written for it (7,046 whole precincts and 1.9 million single-band patterns, all of which decoded to their own coefficients with the estimated length). Rows S16 to S22 come from a review of the ``STATUS.overrun`` change (ECO 1) against the requirements and the changed sections of the interface document, the specification and the integration notes, in which the RTL was read and ``rce_regs``, ``rce_coef_store`` and the whole block were simulated in Verilator. Rows S23 onwards come from the same kind of review of ECO 2, which mends S16 and S17: a probe bench traced every command through the coder's queue and judged about 60 whole-block Verilator runs with the design's assertions on, against runs of the same stimulus without stalls. Rows S26 onwards come from a review of the 1.25 GHz grade's plan (floorplan notes, "1.25 GHz grade"), in which the budgets were worked again from the requirements and checked against the survey of release 1.4's layout at 800 ps, the grade's first layout and the release's sign-off reports. Rows S31 to S35 record faults found in release 1.5's RTL and hand-off abstract after it shipped, each with a failing case run on the whole block, and the repairs that both new layouts carry. Each row names the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. A run named here is a run of the top-level testbench (``+test=NAME``) unless it says otherwise. Where a row says "open", the covering test has not yet passed on the integrated design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Clock gates keyed on the row type stopped the coder in store rows, exactly when it codes the previous precinct, and a gated output register showed a held word twice.
     - serious
     - Every unit is enabled by its own work. The output register is never gated while ``out_valid`` is high (specification, section 11).
     - ``workload``, ``toggle``
   * - R2
     - Filler sent only at a frame's end could not leave before the next frame overwrote the store (150,000 to 800,000 words for a flat 8K frame at a generous target).
     - serious
     - The slack is capped at ``T/64`` and the excess leaves as filler right after each precinct (section 5.2).
     - ``flat``; model run on an 8K-height flat frame
   * - R3
     - One settings copy at the frame marker fed units that work on different frames, so a weight change reached the coder but not the estimator and a frame went over target.
     - serious
     - Per-stage copies handed down from the pixel input's copy (section 11).
     - ``backtoback``
   * - R4
     - With zero line blanking the writer of the last precinct overwrote the previous one before the coder, which waits for its step, had read it. The ladder also used a result that was not ready.
     - serious
     - Zero blanking is legal. A write delay of 8 words a lane covers the rate loop and the read latency, the stall limit is stated, and the ladder uses precinct ``n-2`` (sections 5.1 and 8).
     - ``backtoback``, ``gaps``
   * - R5
     - The 830 ps logic budget ignored the scan flip-flop, setup, uncertainty and derate. About 700 ps is left.
     - serious
     - Budget restated, the band-state update takes two cycles, and the rate loop keeps two spare cycles (sections 9 and 13).
     - placed timing at SS with scan flip-flops, derates and uncertainty
   * - R6
     - The ladder followed the previous choice without bounds, drove the base index negative on a lens-cap frame, and climbed back too slowly after an escape.
     - moderate
     - ``B_0`` is clamped, and after an escape the next ladder starts above the old coarsest candidate (section 5.1).
     - ``noise`` at 11 candidates; model at 4, 8 and 12
   * - R7
     - The escape did not keep the slack non-negative when the target was below one header word a precinct, and bit lengths were compared against word output.
     - moderate
     - Target and height are checked together and a breaking write is refused and flagged. Costs are whole words, header included (sections 4.4 and 5.3).
     - ``smalltarget``, ``escape``
   * - R8
     - A turned macro's M4 supply stripes run north-south, parallel to M5, so M5 straps meet them only by chance.
     - moderate
     - Each macro gets a grid of M6 straps across its stripes with stacked vias (section 12).
     - check_power_grid at the floorplan; sign-off grid and IR
   * - R9
     - The bus table missed the candidate lengths and the ladder, which are long buses inside the rate loop, and named vertical layers for east-west runs.
     - moderate
     - Bus plan corrected (the bus plan).
     - bus-plan check on the placed design (stations, widths, places) and on the routed one (layers, drops, spans), both reading the bus plan's own tables: on the thirty-second full pass every bus passes every item, the scan chains included (100.0% of their long east-west wire on M2 and M4)
   * - R10
     - The SRAM's typical-only view, derated by 10%, understates its SS delay (about 320 ps against 240 ps).
     - minor
     - The larger figure is planned for, SRAM outputs are registered, and figures resting on the view are marked as estimates (section 13).
     - sign-off timing
   * - R11
     - A registered ``out_ready`` either passes a word twice or halves the port's rate.
     - minor
     - ``out_ready`` drives the load enable of a two-entry skid buffer.
     - ``toggle``; sign-off port timing
   * - R12
     - Scan chain 15 holds ``ring_clk`` flip-flops but its ports were timed on ``clk``.
     - minor
     - ``scan_in[15]`` and ``scan_out[15]`` are timed on ``ring_clk`` in ``shift``.
     - sign-off timing in ``shift``; scan flush
   * - R13
     - At FF every SRAM input misses hold by about 10 ps.
     - minor
     - About 1,200 hold buffers are budgeted in the area that fixes the outline. From the thirty-third pass the layout clocks each SRAM early by what its inputs' hold asks, within their setup, which halved the hold buffers of the clock tree stage (floorplan notes, "Clock tree").
     - sign-off hold at FF
   * - R14
     - The unit table did not add up to the stated total.
     - minor
     - Totals corrected.
     - first synthesis cell count
   * - S1
     - The estimator copied a weight at the frame's first coefficient and the coder copied a later value at its first precinct, so the coder quantized more finely than measured. A height written before the first coefficient gave the pixel input and the controller different precinct counts.
     - serious
     - One copy is taken at the frame marker and handed down stage to stage (section 11).
     - ``backtoback`` with writes between the marker and the first coefficient, and between that and the coder's start
   * - S2
     - With fixed slots and no buffer, the last precinct's first coefficients entered the lanes while the previous precinct's tail was still leaving, so one accumulator and one store order mixed two precincts.
     - serious
     - The finer bands are delayed so that every row leaves its lane as one block, in the fixed slot order, before the next row's first coefficient (section 2.3).
     - ``workload`` and ``backtoback`` at zero blanking
   * - S3
     - A limit on the longest single ``out_ready`` stall did not stop overwriting, because the coder never regains lost cycles in the back-to-back pair and stalls add up.
     - serious
     - The limit is on the total stall while precinct ``P-2`` is read, and on the total for other precincts (section 8.3 and the interface document).
     - ``backtoback`` with several stalls adding up to the limit
   * - S4
     - With two cycles of line blanking, a row's first coefficients fell into lane slots that the previous row's tail still held.
     - serious
     - Slots advance with the plane's samples and drain alternately after the row's end, so the next row's outputs always follow the tail (section 2.3).
     - ``gaps`` with every line blanking from 0 to 64 cycles
   * - S5
     - A legal target became illegal when the height was raised afterwards, and the slack went negative.
     - moderate
     - Height and target are checked together on a write of either (section 5.3).
     - ``smalltarget``
   * - S6
     - After a core reset alone nothing restored the core's copy of the settings, so the next frame used the defaults while the ring read back the programmed values.
     - moderate
     - The settings transfer runs continuously, and the pixel input takes no frame until a transfer has completed after the reset (section 11).
     - ``resets`` with no register write after the core reset
   * - S7
     - The first code wrote a zero run's count at the run's end. With bands interleaved in lane order, a decoder could not tell whether a band in a run wrote anything at a position: lane L ``q = 1`` with lane H ``q = 0`` gave the same bits as the reverse. Found by the reference model's decoding check.
     - serious
     - At ``k = 0`` every zero cost one bit, so a run was written where it happened. This was replaced by the run mode (row S9): group flags stand at positions that the decoder predicts from decoded state.
     - reference model's unique-decoding check
   * - S8
     - The plan turns the SRAMs so that their pin edge faces the channel, but the kit's view of the 256 x 64 SRAM has 24 nm M4 pins inside a whole-macro M4 obstruction, with supply stripes 24 nm behind them. Turned, every pin could only be reached by a wrong-way M4 stub as narrow as the pin, which the deck forbids (135 M4.W.5 markers in the sampled windows of the fifth full pass). Found by the first routed sign-off.
     - serious
     - The layout reads a view of the SRAM with a notch of room around each pin, and the router lands a V4 via on the pin (floorplan notes, "Pin access"). The macro that is finally used must leave that room (integration notes, "SRAM macros").
     - sign-off ``drc``, ``routing``, ``lvs`` and ``macros`` on the sixth, thirteenth, fourteenth and nineteenth full passes
   * - S9
     - The run mode's cost was not stated. The look-ahead holds 61 positions of 16 bits in each lane (1,952 flip-flops) and shifts on every read, and the estimator's state grows from 4 to 8 bits for each candidate, lane and band (880 flip-flops at 11 candidates).
     - moderate
     - The look-ahead's data shifts on a clock gated by the push, so it needs no load enables. The cell, flip-flop and SLVT figures of the synthesized netlist are recorded against the old code's.
     - synthesis cell and flip-flop counts (specification, section 4.5, and run records); sign-off power and IR
   * - S10
     - Nothing limited the stalls of precinct ``P-2`` after its last body word, and the look-ahead's flush takes 61 cycles of the same margin. A stall of about 6,000 cycles there lets the next frame's writer overwrite the last precinct before it is read.
     - moderate
     - The 1,024-cycle limit covers every precinct, ``P-2`` included, of which at most 16 cycles fall before ``P-2``'s last body word (specification 8.3, interface "Coded output").
     - unit bench of the coder with 16 stall cycles in ``P-2``'s body and 1,024 in the other precincts; a run with the 1,008 remaining cycles in ``P-2``'s filler is not in the bench, so this row's test stays open
   * - S11
     - The width of ``g`` was given as 2 bits for values 1 to 4. Stored as its plain value, 4 wraps to 0 and a band of zeros then costs 504 bits instead of 39.
     - minor
     - The state holds ``g - 1`` (specification 4.4).
     - ``flat`` (a precinct of zeros is 1,488 bits in the model, the estimator and the coder); estimator unit bench (largest group of each band)
   * - S12
     - The look-ahead depth could be read one short. The Rice stage needs 61 values, the head and the 60 after it: an H1 group of 16 at index 16 whose only nonzero is index 31 gets the flag 0 from a register of 60.
     - minor
     - The specification states 61 values and counts the 60 flush shifts from the last value that enters the register (sections 4.4 and 8.3).
     - coder unit bench (largest group of each band, nonzero at the group's last index); model run situations
   * - S13
     - The design notes of the change disagreed with the specification in four places: the largest estimator addition (43 against 42), the slot count's reference row, a claim that no read becomes later (the last precinct's reads start up to 61 cycles later), and the smallest plain-coded body.
     - minor
     - The specification governs and gives 42, the slot within the plane row, and the later start of the last precinct with its margin (sections 4.4 and 8.3).
     - reading; the margins of section 8.3 were recomputed with a cycle model in the review
   * - S14
     - The 26-cycle margin of the back-to-back pair cannot be derived from the text alone, which does not give the header cycle, the read latency or the cycle in which the write delay writes. The review found 25 by its own reading.
     - minor
     - None in the text. The margin rests on the RTL's latencies, and the stated stall limit of 16 keeps at least 9 cycles against either figure.
     - ``backtoback`` with the stall limit; coder unit bench with 16 stalls in ``P-2``, at the flush too
   * - S15
     - The bit order of the body in the output word was not stated.
     - minor
     - The first body bit is bit 63 of the first body word, and the padding takes the low bits of the last (interface "Coded output").
     - every top-level run compares the words with the model
   * - S16
     - An overwrite changes the coefficients that the coder codes, and the coder sends the body that they give, whatever length its header states. In whole-block Verilator runs of this review (32-row frames of random pixels, ``TARGET`` 16,384), ``out_ready`` low for 100 cycles from the header of frame 1's precinct P-2 gave a body of 1,531 words where the header says 1,535, and 4,500 cycles from the header of frame 1's precinct 3 gave 1,533 against 1,529. At ``TARGET`` 1,000, where the last precinct has no filler, 9,000 cycles from its body word 10 gave 136 words against 127, with ``out_last`` on body word 127 and the other 9 words counted in the next frame. The run ``overrun_long`` ends frame 1 at 4,121 words, above its target of 4,096. The interface document ("Coded output") and the integration notes ("Frame status") say that every length and the frame's size stay as stated.
     - serious
     - Mended by ECO 2 (release 1.4). The coder holds every body to its header: once ``body_count`` has reached ``body_words`` the packer pushes no more of the precinct's body words into the FIFO (the packing runs on to the precinct's last chunk, which leaves it empty), a body that ends short is padded with zero words in ``DRAIN`` up to that count within the FIFO credit, and ``out_last`` is set by the count alone, on a padded word too (specification section 8.3). Lengths, frame sizes and ``out_last`` stay as the documents state, and only the content of the body is wrong, which ``STATUS.overrun`` reports.
     - ``overrun_long`` (a phase of ``ring``), which fails on ECO 1's RTL; back-end unit bench ``dense_toggle``
   * - S17
     - The coder's command queue holds two precincts and its 2-bit count wraps. With one stall from body word 100 of frame 0's precinct 1 (same runs, six frames), 20,000 cycles left three commands waiting, the third overwrote the second, and frame 0 left as precincts 0, 1, 2, 4, 4, 5, 6 and 7. At 30,000 cycles the count wrapped to 0 with four waiting, frame 0 left as precincts 0, 1, 6 and 7, and the store's count of words read less words written stayed at -4,096 instead of returning to 0. Frames 1 to 5 then matched the unstalled run word for word, yet each of frames 1 to 4 reported 7 overwrites and set ``STATUS.overrun`` again, and only a core reset ends this.
     - serious
     - Mended by ECO 2 (release 1.4). ``queue_count`` saturates at 2. A command that finds the queue full is dropped, the coder pulses ``rd_skip`` for it so that the store credits its 1,024 words, and ``cmd_dropped`` pulses ``STATUS.overrun`` as an overwrite does. A dropped ``frame_last`` goes to the last entry of the queue, so that the frame still ends with ``out_last``, and a dropped ``frame_first`` to the next command that the queue takes. The interface document ("Coded output", "Dropped precincts") says what a receiver sees and from which stall a drop can happen (S23).
     - ``drop`` and ``drop_wrap`` (phases of ``noise``: 20,000 and 30,000 cycles from body word 100 of frame 0's precinct 1, frames 1 to 5 word for word, the bit clear after one clear), ``drop_resets`` (a phase of ``resets``), all failing on ECO 1's RTL; back-end unit bench runs with drops
   * - S18
     - The bit can be set while every body is intact. With rows 0 to 23 flat and rows 24 to 31 random at ``TARGET`` 2,000, precincts 5 and 6 (P-2) escape. ``out_ready`` low for 8,000 cycles from filler word 10 of precinct 5 made the coder take P-2's escape after P-1's writer had started, and the store reported 7 overwrites of P-2's words, which are never read (7,950 cycles reported none). Every frame matched the unstalled run. Flat frames at ``TARGET`` 4,096 with 6,000 cycles from body word 10 of frame 1's precinct 3 reported 158 overwrites of zeros by zeros, and the frames were intact.
     - minor
     - The interface document ("Registers", "Overrun") now says that the bit tells of an overwritten word, not of a changed body, and gives both cases. No RTL change, because such a report only costs one dropped frame after a stall that was beyond the limits anyway.
     - ``overrun_intact`` (a phase of ``flat``, case ``intact``): both stalls, every body intact and the bit set
   * - S19
     - The interface document said that a stall only a little past a limit may overwrite nothing. The margin is far wider and depends on the data. In the same runs P-2's first overwrite needed 91 to 100 stall cycles from its header, 46 to 50 from body word 1,400 and 41 to 45 from body word 100. Frame 1's precinct 3 took 4,000 cycles from its header without an overwrite and overwrote at 4,500, and the last precinct took 6,000 and overwrote at 8,000. A verification engineer could not tell from the documents which stall past a limit must set the bit.
     - minor
     - The interface document ("Coded output", stall limits) now says that a stall of several times a limit can overwrite nothing, depending on where it falls and on how fast the body fills the output FIFO. A bench has to predict the bit from the store's writes and reads, not from the length of the stall.
     - ``stallmax`` (every precinct at its limit, bit clear), ``overrun`` (P-2 stalled just past and just short of its first overwrite)
   * - S20
     - A clear also takes an overrun that reached the bit after software's read. In a Verilator run of ``rce_regs`` alone, a clear in the ring cycle after an overrun had reached the bit left it clear in 40 of 40 trials. Software that reads 1 for one frame and then clears can therefore lose the report of the next frame (S21). A clear in the same cycle kept the bit (40 of 40, with bit 4 set in the response), and a clear before the ring side's copy was followed by the set bit (40 of 40), as the interface document states.
     - moderate
     - None in the documents, which state it (interface document, "Registers", and integration notes, "Frame status"). The RTL fix proposed in S21 makes the clear unnecessary; it is not taken by ECO 2, so the row stays open with the behaviour that the documents state.
     - ``overrun`` (a clear before the copy), ``overrun_resets`` (clears against every cycle of a status round)
   * - S21
     - The bit is not tied to a frame. With ``out_ready`` low for 12,000 cycles on the last word of frame 0 (random pixels, ``TARGET`` 16,384), frame 0 was intact and frame 1's precinct 0 was overwritten (1,193 body words against 1,204). The first overwrite came at cycle 82,458 and frame 0's last word was sent at cycle 83,235, after 195 overwrites. Software that reads ``STATUS`` once ``FRAMES`` counts frame 0 drops that intact frame, and its clear can take frame 1's report (S20). The documents did not say which frame a set bit belongs to.
     - moderate
     - The interface document ("Registers", "Overrun") now says that an overrun which corrupts a frame reaches the bit before ``FRAMES`` counts that frame, and that one in the next frame's first precinct can reach it earlier. RTL fix proposed, not applied, and not taken by ECO 2: a read-only ``STATUS`` bit 5, ``frame_overrun``, describes the last complete frame as ``SIZE`` does. The coder ORs each store overrun into a flag of the frame that owns the overwritten word (the active precinct's frame while its reads are outstanding and the write address is at or past its read address, otherwise the next command's frame), and the packer moves that frame's flag into the status word with its ``out_last``. Software then reads ``FRAMES``, ``SIZE`` and ``frame_overrun`` together and never clears. Open.
     - ``stall_last_word`` (a phase of ``backtoback``): frame 0 intact, the bit read 1 while ``FRAMES`` still reads 0, as the interface allows
   * - S22
     - The store's count of words read less words written has 13 bits. In a Verilator run of ``rce_coef_store`` alone, with ten precincts written and none read, the overwrites reported in each precinct were 0, 1,024, 1,024, 1,024, 1 (the write at a lead of 4,096), 0, 0, 0, 0 and 1,024, so writes at a lead of 4,097 to 9,215 words are not reported, as the interface document states. After a clear at such a lead the rest of the stall sets nothing until the writer's lead is back at 4,096 words, which the document did not say. In the block the writer's lead passes 4,096 words only in a stall of more than about 20,000 cycles, which also overfills the command queue (S17).
     - minor
     - No RTL change of its own: with the queue fix of S17 (ECO 2) a dropped precinct counts as read, the writer's lead stays at 4,096 words or below, and the count never wraps. The interface document now says that every overwrite is reported. The store carries a simulation check of the writer's lead.
     - back-end unit bench (the store's lead, at most 4,096 words, checked in every run, drops included) and the unit bench of ``rce_coef_store``; the review's probe runs (largest lead 4,054 words)
   * - S23
     - The drop threshold was stated one precinct period too high. The interface document and the specification first said that no precinct is dropped unless the stalls since the coder last waited add up to more than 16,384 cycles, assuming a command every 8,192 cycles. The back-to-back pair brings the last precinct's command 4,096 cycles after P-2's, so four commands can come within 20,480 cycles. With ``TARGET`` 16,384 and one flat level a precinct (about 120 body words and 1,925 filler words), 14,600 cycles of ``out_ready`` low from the header of frame 1's precinct 4 dropped precinct 7; 14,500 dropped nothing.
     - moderate
     - Documents: the bound is 20,480 - 6,216 = 14,264 stall cycles (interface "Coded output", "Dropped precincts", and specification section 8.3). No RTL change.
     - the review's probe runs (a drop at 14,600 cycles, none at 14,500); ``drop`` runs of the top-level bench
   * - S24
     - After a drop the next frame is not always coded from its own coefficients, as the interface document first said. With the same settings, 24,000 cycles of stall from the header of frame 1's precinct 4, wholly inside frame 1, dropped frame 1's last precinct, and frame 2, which had no stall, came out with precincts 0 to 2 changed (right headers and lengths, other body words). The coder still holds two overwritten precincts after a drop and gains on the writer only in the store rows and the frame gap, so its lag can carry across the frame boundary. The store reports those overwrites.
     - moderate
     - Documents: the interface says that every precinct sent before the coder has caught up may be corrupt, in the next frame too, and that each such overwrite sets ``STATUS.overrun``. No RTL change: discarding the waiting commands at a drop would let the coder catch up at once, but it drops more precincts and changes the queue further.
     - the review's probe runs; ``drop`` runs judge every frame after a drop by ``STATUS.overrun`` unless it matches the model
   * - S25
     - The coder's body-length assertion fired on every body that ECO 2 cuts or pads, because it compared the words made, dropped ones included, in every ``DRAIN`` cycle with the pipeline empty, also before the pad words. A bench that keeps the design's assertions on then stops at a correct stream.
     - minor
     - RTL, simulation only: the assertion counts the body words pushed into the FIFO and is judged when ``DRAIN`` ends with the body full.
     - every run past a limit with the design's assertions on (the review's probe bench; the back-end unit bench)
   * - S26
     - The plan held the grade's static IR drop against the whole 3% of the specification, but the integration notes give the SoC's grid 2.4% of it and the block of release 1.4 the remaining 0.6%. With the SoC at 2.4% and the plan's own estimate of 0.62% on VSS, the sum is 3.02%; scaled with the corrected power (S27) the grade's VSS drop is about 0.60%, the whole share with no margin. The block cannot add straps, since they are the LEF's supply ports.
     - moderate
     - The plan compares the grade's drop with the block's share, and the integration notes state the grade's measured drop and the share of the SoC's grid that goes with it, apart from the release's.
     - the grade's sign-off (``ir``), and the integration notes' section on the grade
   * - S27
     - The plan scaled all of release 1.4's 110.7 mW but its leakage with the clock (123 mW). The sign-off adds the specification's 2 mW for each SRAM, 32 mW in all, to the SRAM's own Liberty power, which follows the clock (3.17 mW an SRAM at 1.125 GHz, 3.51 mW at 1.25 GHz); only 76.5 mW follows the clock, so the grade should read about 119 mW, and the IR check takes each SRAM at about 5.5 mW, not 2 mW.
     - minor
     - Plan corrected (119 mW expected, each SRAM at its view's power and the 2 mW).
     - the grade's sign-off (``power``, ``ir``)
   * - S28
     - The plan gave the sign-off's port skew allowance as the smaller of 5% of the period and 30 ps, 30 ps at both periods. The sign-off's ``clocks`` check holds port registers to 5% of the period: it reported its limit as 0.0444 ns for ``clk`` in release 1.4's sign-off, so 40 ps for the grade. The own check's 30 ps is the tighter one. The floorplan notes' clock tree section said the same.
     - minor
     - Plan and clock tree section corrected: the sign-off allows 44.4 ps and 40 ps, the own check 30 ps at both periods.
     - the grade's sign-off (``clocks``, port skew) and ``make clock-ends-check`` on the grade's layout
   * - S29
     - The SLVT cap was counted with the well taps. ``make floorplan-check-final`` counted the 2,857 taps, all RVT and no logic, among the cells, so the cap stood at 25,115 SLVT cells on the grade's first layout against 24,115 on its 68,901 logic cells, and a layout with 24,500 SLVT cells would have passed at 34.1% while being 35.6% of its logic cells.
     - minor
     - The check counts the share over logic cells (taps, fill and decap apart), and the plan states the cap on that basis.
     - ``make floorplan-check-final`` on ECO 2's layout and on the grade's
   * - S30
     - The plan gave ``out_ready`` 64 loads. In the RTL it enables the packer's 66 port registers and 65 skid registers and feeds ``skid_valid``, ``sent``, ``sent_last`` and ``frame_closed``, about 135 register inputs behind one pin, and it is the one port group that missed at 800 ps on release 1.4's layout (-7.6 ps).
     - minor
     - Plan corrected; the repair buffers the net from the port buffer as a tree.
     - the grade's sign-off (``slack``, paths from ``out_ready``)
   * - S31
     - ``STATUS.busy`` stays 1 for good after a frame of which every precinct was dropped. With 8-row noise frames at 4,096 words and ``out_ready`` low for 40,000 cycles from precinct 1 of frame 0, one later frame was dropped whole, and after a normal frame and 50,000 idle cycles ``STATUS`` read 0x001c. The top level's count of open frames fell only at an ``out_last`` handshake, and a frame dropped whole hands its ``frame_last`` to a command that already ends an earlier frame. The two-bit count could also wrap beyond the stall limits.
     - moderate
     - RTL (ECO 3): the coder pulses ``frame_dropped`` when it drops the last command of a frame none of whose commands it took, which closes that frame too, and the count has four bits, enough for the 15 frames that can be open beyond the limits. Simulation assertions guard the count.
     - ``noise`` (its phase ``frame_drop``), which fails on release 1.5's RTL
   * - S32
     - Marker errors were lost after a core reset and in multiples of 256 across a ring reset. The ring side compared an 8-bit error count between two status copies, the first copy after a core reset only set the reference, and the status sender waits 32 ``clk`` cycles after its reset. A frame whose first pixel carried a bad ``pix_eol`` 13 to 27 ns after a core reset left ``STATUS.marker`` at 0, as did 256, 512, 768 and 1,024 bad row starts inside a ring reset.
     - moderate
     - RTL (ECO 3): the core side sets a pending flag whenever the error count changes, and the flag rides the next status transfer and sets the bit, as the overrun's does (specification, section 11). An error not yet sent when the core is reset is lost with the flag, as an overrun is.
     - ``markers`` (its phase ``marker_resets``), which fails on release 1.5's RTL
   * - S33
     - After a stall that left the coder a frame or more behind, a frame was coded with a later frame's weights. With seven flat 8-row frames, each with its own weights, and ``out_ready`` low for 45,000 cycles, frames 2 and 3 were dropped whole and frame 1's bodies were exactly the coding of its coefficients with frame 3's band 4 weight. The coder copied the rate controller's current copy of the weights when it took a frame's first command.
     - serious
     - RTL (ECO 3): each entry of the coder's command queue keeps the weights of its frame, copied as the command arrives, and the coder takes them from the entry. No other setting that the coder or packer reads has the same fault, since the rest come in the command.
     - ``flat`` (its phase ``late_settings``), which fails on release 1.5's RTL
   * - S34
     - During a core reset, ``STATUS`` and ``LOOP_MAX`` kept showing the state from before it (0x000c and 8 in 32 reads over 2 to 4 us of reset), so software that pulses ``rst_n`` and polls ``ready`` read 1 throughout. The ring side's copy changed only when a status transfer arrived, and the core sends none in reset.
     - moderate
     - RTL (ECO 3): a third reset synchronizer brings ``rst_n`` to ``ring_clk``, and while it is asserted the status fields of the ring side's copy read 0 (``busy``, ``ready``, ``FRAMES``, ``SIZE``, ``LOOP_MAX``); the marker and overrun flags of the copy are kept.
     - ``resets`` (its phase ``reset_status``), which fails on release 1.5's RTL; register unit bench
   * - S35
     - The SoC could not reach the block's supply pins. The abstract gave VDD and VSS on the M6 straps under an obstruction on M1 to M7 over the whole die, and the block routes signals on M7 with no free tracks at the supply columns, so an SoC strap on M7 broke the obstruction and an SoC grid on M8 could not come down to M6. The signed-off IR drop rested on via stacks that could not be built.
     - serious
     - Layout: a VDD and a VSS strap on M7 in each of the 22 supply columns are the supply pins, the abstract leaves M7 open over them only, and the IR drop is signed off with the SoC's M8 straps landing on them every 10.8 um (floorplan notes, "Supply points").
     - sign-off ``grid``, ``drc``, ``ir`` of both repaired layouts; the hand-off LEF check (columns open, no signal of the block in them)
