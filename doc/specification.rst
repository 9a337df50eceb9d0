Cepheus-RCE specification
=========================

Cepheus-RCE encodes one 2,048-column stripe of an 8K cinema sensor in the raw Bayer domain. It takes one 12-bit pixel a cycle at 1.125 GHz, splits the four colour planes, runs one vertical and four horizontal levels of reversible 5/3 lifting on each plane, and codes every precinct (two plane rows of all four planes, 8,192 coefficients) with an adaptive Rice code that writes an aligned group of zeros as a single bit, at the finest base index that fits the frame's size budget. The coded stream leaves as 64-bit words with valid and ready. The SoC carries four copies side by side in the channel between the ISP and the display pipeline, so the block is a long east-west strip with pins only on its short edges. It is implemented flat in ASAP7 as one level, ``cepheus_rce``.

The lifting and its symmetric extension follow *Analysis and Architecture Design of Lifting Based DWT and EBCOT for JPEG 2000* (Section II, Lifting Based DWT) and the integer 5/3 filter of JPEG 2000 Part 1 (Annex F). Everything else is our own design. Ports, registers, the ring packet and the bitstream are specified in the interface document (the interface document). This document defines what the block computes, the order in which it computes it, and how it is built.

The reference model in ``model/`` implements sections 1 to 5 without timing. The testbench compares the RTL with it word for word.

1. Frame geometry
-----------------

A frame has ``H`` sensor rows of ``W = 2048`` pixels. ``H`` is a multiple of 4 between 8 and 8,188 (register ``HEIGHT``). Pixel ``p`` at sensor row ``y`` and column ``x`` belongs to plane

============  ==============  ==============
row parity    even column     odd column
============  ==============  ==============
even ``y``    R (plane 0)     Gr (plane 1)
odd ``y``     Gb (plane 2)    B (plane 3)
============  ==============  ==============

Each plane has ``H/2`` plane rows of 1,024 samples. Plane row ``m`` of planes 0 and 1 is sensor row ``2m``, and of planes 2 and 3 sensor row ``2m+1``. The sample value is the pixel minus 2,048 (level shift), a signed 12-bit number.

A precinct is plane rows ``2n`` and ``2n+1`` of all four planes after the vertical step, that is the low-pass row ``s[n]`` and the high-pass row ``d[n]`` of each plane. A frame has ``P = H/4`` precincts, numbered 0 to ``P-1``.

2. Wavelet
----------

2.1 Vertical step
~~~~~~~~~~~~~~~~~

For each plane and column, with plane rows ``x[0] .. x[2N-1]`` (``N = P``)::

    d[n] = x[2n+1] - floor((x[2n] + x[2n+2]) / 2)
    s[n] = x[2n]   + floor((d[n-1] + d[n] + 2) / 4)

with symmetric extension ``x[2N] = x[2N-2]`` and ``d[-1] = d[0]``. ``s[n]`` goes to lane L and ``d[n]`` to lane H.

The hardware keeps 32 bits of state per plane column in the line store. After even plane row ``2n`` it holds ``x[2n]`` and ``v = 4 x[2n] + d[n-1] + 2`` (``v = 4 x[0] + 2`` for the first row, with a frame flag that doubles ``d[0]`` later). After odd row ``2n+1`` it holds ``u = 2 x[2n+1] - x[2n]`` and ``v``. When ``x[2n+2]`` arrives, ``d[n] = (u - x[2n+2] + 1) >> 1`` and ``s[n] = (v + d[n]) >> 2`` (arithmetic shifts). On the frame's last plane row, which is odd, ``x[2n+2] = x[2n]`` and the precinct completes on that row. Both forms give the same integers.

2.2 Horizontal levels
~~~~~~~~~~~~~~~~~~~~~

Each row of 1,024 coefficients, in both lanes, gets four levels of the same 5/3 lifting along the row. Level 1 splits the row into 512 high-pass ``H1`` and 512 low-pass ``L1`` coefficients. Level ``j`` splits ``L(j-1)`` the same way. Each level extends symmetrically at both ends (``x[M] = x[M-2]`` for a row of even length ``M``, and ``d[-1] = d[0]``). A row gives five bands:

=====  ======  ==============
level  band    coefficients
=====  ======  ==============
0      H1      512
1      H2      256
2      H3      128
3      H4      64
4      L4      64
=====  ======  ==============

The band number ``b`` used for weights is ``5 * lane + level`` (lane L is 0, lane H is 1), so ``b`` runs from 0 to 9.

Coefficients are carried in 16 bits signed. The largest gain of the five lifting levels on a 12-bit input is 5.61 (band H4 of lane H), so no coefficient exceeds 11,488 in magnitude. The reference model's range check reaches 11,486 with a worst-case sign pattern.

2.3 Slot order
~~~~~~~~~~~~~~

Each plane row leaves its lane in a fixed order of 1,024 slots, ``k = 16 g + r`` with ``g`` from 0 to 63:

==============  =======================
``r``           coefficient
==============  =======================
0               ``L4[g]``
odd             ``H1[8 g + (r-1)/2]``
2, 6, 10, 14    ``H2[4 g + (r-2)/4]``
4, 12           ``H3[2 g + (r-4)/8]``
8               ``H4[g]``
==============  =======================

A band's first coefficient is at slot 0 (L4), 1 (H1), 2 (H2), 4 (H3) or 8 (H4), and its last at slot 1008 (L4), 1023 (H1), 1022 (H2), 1020 (H3) or 1016 (H4).

A sensor row carries two planes, the even-column plane ``E`` (R or Gb) and the odd-column plane ``O`` (Gr or B). Its lane positions alternate ``E`` slot 0, ``O`` slot 0, ``E`` slot 1, and so on, 2,048 positions a row. A precinct's lane order is the R/Gr row (positions 0 to 2,047) followed by the Gb/B row (positions 2,048 to 4,095). Both lanes use the same positions, and position ``i`` of lane L and of lane H leave in the same cycle.

The hardware emits slot ``k`` of a plane row 34 of that plane's advances after its sample ``k``, which covers the latest slot's readiness (``L4[g]`` needs sample ``16 g + 30``) and the level pipelines. Buffers of 17, 9, 4, 2 and 2 coefficients a column parity hold H1, H2, H3, H4 and L4 until their slots. An advance is a sample arrival during the row and one drain step after it. After the row's last pixel the two planes drain alternately, ``E`` first, one step a cycle. Every coefficient of a row therefore leaves before any coefficient of the next row, with any line blanking from zero up, and the lane never holds two coefficients in one cycle. The level state is kept per column parity rather than per plane: a row's last sample completes the mirrored tail of every level at once, so the next row's head never meets it. This settles the two overlap cases of the plan review (see the design review, cases S2 and S4).

3. Quantizer
------------

A band's step is ``s = min(w[b] + B, 127)`` in eighth-octaves, where ``w[b]`` is the band's weight (0 to 63) and ``B`` the precinct's base index (0 to 127). With ``e = s >> 3`` and ``f = s & 7``::

    q = (|c| * M[f]) >> (15 + e)

``M`` = 32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867 (``round(2^15 * 2^(-f/8))``). The sign of ``c`` is kept, and a coefficient with ``q = 0`` has no sign.

4. Code
-------

Each band of each plane row is coded on its own, with a Rice code whose parameter adapts to the band and with one-bit flags for aligned groups of coefficients, many of which hold only zeros. The bits of all bands are interleaved in lane order (section 4.4).

4.1 Band state
~~~~~~~~~~~~~~

Every band of every plane row (40 bands a precinct) keeps the state below. It starts afresh at the band's first coefficient and does not carry from one plane row to the next.

=========  ==========================================  ===============================
state      values                                      at the band's first coefficient
=========  ==========================================  ===============================
``k``      Rice parameter, 0 to 14                     2
``g``      group order, 1 to ``G_b``                   1
group      none open, a zero group or a coded group    none open
=========  ==========================================  ===============================

The group size is ``n = 2^g``. Coefficient ``i`` of a band stands at lane position ``p + i * s``, where ``p`` is the band's first position in its plane row (section 2.3), so a group of ``n`` coefficients spans ``(n - 1) * s`` positions.

=====  =====  ============  =======  =============  ===========  =====================
band   level  coefficients  ``G_b``  largest ``n``  ``s``        span of largest group
=====  =====  ============  =======  =============  ===========  =====================
H1     0      512           4        16             4            60
H2     1      256           3        8              8            56
H3     2      128           2        4              16           48
H4     3      64            1        2              32           32
L4     4      64            1        2              32           32
=====  =====  ============  =======  =============  ===========  =====================

4.2 Codewords and flags
~~~~~~~~~~~~~~~~~~~~~~~

Bits are written most significant first. ``unary(u)`` is ``u`` ones followed by a zero. ``sign`` is one bit, 1 for a negative coefficient. With ``u = q >> k``, the plain codeword of a coefficient is:

- ``u <= 10``: ``unary(u)``, then the ``k`` low bits of ``q``, then ``sign`` if ``q != 0``.
- ``u >= 11``: escape, eleven ones, then ``q`` in 15 bits, then ``sign``.

The longest codeword is 27 bits. A group's flag is one bit, 0 for a zero group, in which all ``n`` coefficients quantize to 0, and 1 for a coded group.

4.3 Groups and adaptation
~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``i`` be the coefficient's index in its band (0 to length - 1). Each coefficient goes through these steps:

1. If no group is open, ``k = 0`` and ``i mod n = 0``, the group of coefficients ``i`` to ``i + n - 1`` opens, and its flag is written ahead of anything else for coefficient ``i``.
2. A coefficient of a zero group writes nothing else.
3. Every other coefficient, outside a group or in a coded group, writes its plain codeword, after the flag at the group's first coefficient. Escapes inside coded groups are written as anywhere else.
4. ``k`` adapts, inside groups too.
5. At the group's last coefficient (``i mod n = n - 1``) the group closes. After a zero group ``g = min(g + 1, G_b)``, after a coded group ``g = max(g - 1, 1)``.

``k`` adapts after every coefficient, with the ``k`` that the coefficient was coded with and ``u = q >> k``:

- ``u >= 2`` gives ``k = min(k + 1, 14)``.
- Otherwise, for ``k >= 1``, ``q < 2^(k-1)`` gives ``k = k - 1``.
- Otherwise ``k`` stays.

A zero at ``k = 0`` leaves ``k`` at 0, so a band leaves a zero group with ``k = 0`` and can open the next group at the next aligned index. ``g`` changes only when a group closes, so ``n`` is fixed while a group is open. Groups are aligned and ``n`` divides every band length, so no group crosses the end of its band, which is also the end of a plane row or of a precinct. A band whose ``k`` reaches 0 at an unaligned index codes plainly until its next aligned index.

As an example, an H1 band of zeros codes indices 0 and 1 plainly (3 and 2 bits, while ``k`` falls from 2 to 0), opens zero groups of 2, 4 and 8 at indices 2, 4 and 8, and then 31 zero groups of 16, which makes 39 bits. The other bands of zeros cost 38 (H2), 37 (H3) and 36 bits (H4, L4), so a precinct of zeros has a body of 1,488 bits, 24 words.

4.4 Precinct body and length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A precinct's body is the flags and codewords of lane positions 0 to 4,095, lane L before lane H at each position, padded with zeros to a whole 64-bit word. Its cost is ``1 + ceil(bits / 64)`` words, counting the header word. At one position a lane writes at most a flag and a codeword, 28 bits, so both lanes' bits of one position always fit one 64-bit word (56 bits at most).

The decoder walks the positions in lane order and keeps ``k``, ``g`` and the open group of every band from the values that it has already decoded. At a coefficient it reads the flag if a group opens there, reads nothing in a zero group, and reads a plain codeword otherwise. Every one of these decisions rests on decoded state only, so the body decodes in lane order with the bands interleaved.

A group's flag depends on coefficients up to 60 positions ahead. The coder therefore holds the quantized values of 61 positions of each lane, the head ``p`` and the 60 after it, and the flag of a group opening at position ``p`` is the OR of ``q != 0`` at ``p``, ``p + s``, and so on up to ``p + (n - 1) * s``.

The estimator cannot look ahead, so it counts the same bits causally. For each coefficient it adds the bits below, where ``j = i mod n`` is the number of coefficients before it in its group.

=====================================================  ====================================================
coefficient                                            bits added
=====================================================  ====================================================
outside a group                                        its codeword length
first of a group                                       1 for the flag, then as for the rows below
in a group, every earlier coefficient of which is 0    0 for a zero, ``j`` plus the codeword length otherwise
in a group, after the group's first nonzero            its codeword length
=====================================================  ====================================================

A zero group writes only its flag. In a coded group each zero before the first nonzero was written as one bit, because ``k`` is 0 when a group opens and a zero keeps it there, and the first nonzero pays for these bits. The precinct's sum is therefore exactly the body's bit count before padding. The largest addition is 42 bits (15 earlier zeros and an escape), so it fits 6 bits. For each candidate, lane and band the estimator keeps ``k`` (4 bits), ``g`` (2 bits, holding ``g - 1``), whether a group is open (1 bit) and whether it has been all zeros so far (1 bit). The index bits ``i mod n`` come from the shared slot count within the plane row: ``i`` is the slot shifted right by 1 for H1, 2 for H2, 3 for H3 and 4 for H4 and L4.

The coder codes in this order with exactly the estimator's states, so the body that it writes always has the length that the estimator measured for the chosen base index.

4.5 Why the zero groups
~~~~~~~~~~~~~~~~~~~~~~~

A plain Rice code writes at least one bit for every coefficient, so it cannot bring a precinct below 131 words. A flat or dark frame, or any target under about one bit a coefficient, could then be met only by escapes. With the zero groups a precinct of zeros costs 25 words (the example of section 4.3 with its header word). On detailed content the flags cost a little, because a coded group carries its flag as overhead, so the workload at base index 20 is 3.4% dearer. The two codes compare as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - plain Rice code
     - with the zero groups
     - from
   * - words a precinct, workload scene at base index 20 / 40
     - 327.4 / 165.5
     - 338.6 / 74.4
     - ``model/model_runs.py --short --compare``, model of commit 4999bcd against that of f9c7e63
   * - words a precinct, smooth gradient at base index 20 / 40
     - 164.9 / 151.2
     - 60.6 / 46.6
     - the same comparison
   * - words a precinct, flat frame at any base index
     - 131
     - 25
     - the same comparison
   * - synthesized cells, flip-flops
     - 49,970, 12,327
     - 59,770, 15,471
     - synthesis of the nineteenth and thirty-first full passes (clean builds of commits e550129 and 29719cf)
   * - SLVT share after layout
     - 5.6%
     - 5.2% (6.6% on the thirty-first pass)
     - ``make floorplan-check-final``, nineteenth and thirty-third passes
   * - rate loop, throughput
     - 8 cycles, 1 pixel a cycle
     - 8 cycles, 1 pixel a cycle
     - bench ``workload``

5. Rate control
---------------

5.1 Candidates
~~~~~~~~~~~~~~

The estimator measures each precinct at ``C`` base indices (parameter ``CANDIDATES``, 4 to 12, built with 11, the count whose synthesized netlist comes nearest the planned 50,000 cells), ``B_j = B_0 + j * D`` for ``j = 0 .. C-1``, finest first, where ``D`` is register ``LADDER.delta`` (1 to 15, with ``(C-1) * D <= 127``).

The ladder's start depends only on precincts that finished two places earlier, so no blanking can change it::

    B_0(n) = clamp(R(n-2) - (C/2) * D, 0, 127 - (C-1) * D)

with ``R(-2) = R(-1) =`` register ``LADDER.base``. ``R(n)`` is the base index chosen for precinct ``n``. After an escape (section 5.2), ``R(n) = B_(C-1)(n) + (C/2 + 1) * D``, so that the ladder of precinct ``n+2`` starts just above the old coarsest candidate. ``C/2`` is rounded down.

5.2 Choice, slack and filler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the frame's first coefficient the controller takes the frame's target ``T`` in words and ``P``, and sets::

    budget = floor(T / P)
    slack  = T - P * budget
    cap    = floor(T / 64)

For each precinct, with ``cost_j`` the cost of candidate ``j`` (section 4.4):

1. The finest ``j`` with ``cost_j <= budget + slack`` is chosen, and the precinct costs ``cost_j``.
2. If none fits, the precinct escapes. It is coded with all coefficients taken as zero and costs its header word alone.
3. ``slack = slack + budget - cost``. If ``slack > cap``, ``slack - cap`` filler words follow the precinct and ``slack = cap``.

The slack never goes below zero, because the target is at least ``P`` words (section 5.3). A frame therefore costs ``T - slack`` words, with the final slack at most ``T / 64``, so every frame lands between 98.4% and 100% of its target.

5.3 Legal settings
~~~~~~~~~~~~~~~~~~

The target and the height are checked together whenever either changes: ``P <= T <= 2048 * P``. A write that breaks this is refused, the last legal pair stays, and ``STATUS.refused`` is set. The upper bound keeps a precinct's body and filler inside the time that the coder has for it (section 8.3).

6. Cadence
----------

A precinct appears in bursts. Precinct ``n`` (``n < P-1``) is emitted while sensor rows ``4n+4`` and ``4n+5`` arrive: the coding rows. Rows ``4n+6`` and ``4n+7`` emit nothing: the store rows, in which the coder codes precinct ``n``. The last precinct is emitted with rows ``H-2`` and ``H-1``, right after precinct ``P-2``, with no store rows between them: the back-to-back pair. It is coded during rows 0 to 3 of the next frame, which emit nothing.

Line and frame blanking may both be zero. 8K at 120 fps uses 94% of the cycles, but the design takes no credit for the idle ones.

7. Units
--------

Cell counts are the plan's first estimates at eight candidates, before scan and repair. The synthesized counts at every candidate count tried are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 16 26 46 12

   * - unit
     - modules
     - job
     - cells
   * - pixel input
     - ``rce_pixel_in``
     - registers the pins, checks markers, counts rows and columns, level shift
     - 600
   * - vertical lifting
     - ``rce_vlift``
     - one engine for four planes, column state in the line store
     - 2,500
   * - horizontal lifting
     - ``rce_hlift``, ``rce_hlift_level``
     - four levels a lane, state per column parity, slot order, drain
     - 8,000
   * - quantizer
     - ``rce_quant``, ``rce_scale``
     - ``q`` in two stages, one a coder lane, and shared products in the estimator
     - 450 each
   * - Rice length, state
     - ``rce_rice_state``
     - codeword length and next state of one band
     - 300 each
   * - estimator
     - ``rce_estimator``
     - ``C`` candidates x 2 lanes, band states, one length accumulator each
     - 21,000
   * - controller
     - ``rce_rate_ctrl``
     - budget, slack, cap, ladder, choice, escape, filler
     - 1,500
   * - coefficient store
     - ``rce_coef_store``
     - eight macros and the write delay
     - 2,500
   * - coder
     - ``rce_coder``, ``rce_packer``
     - two lanes of quantizer and Rice coder, headers, filler, packing, skid buffer
     - 7,000
   * - feedthrough
     - ``rce_feedthrough``
     - four stations for the 73-bit statistics stream
     - 500
   * - register ring
     - ``rce_ring_node``, ``rce_regs``
     - ring node, registers, handshakes, frame copies
     - 3,500
   * - wrappers
     - ``rce_sram_256x64``, ``rce_clock_gate``, ``rce_sync``, ``rce_reset_sync``
     - the only places that name macros and kit cells
     - 500

7.1 Internal buses
~~~~~~~~~~~~~~~~~~

The lane bus runs from ``rce_hlift`` to the estimator and to the coefficient store. Both lanes share one tag, because position ``i`` of both lanes leaves in the same cycle.

=====================  =====  ====================================================================
signal                 bits   meaning
=====================  =====  ====================================================================
``lane_valid``         1      a position of both lanes is on the bus
``lane_coef_l``        16     lane L coefficient, signed
``lane_coef_h``        16     lane H coefficient, signed
``lane_odd``           1      odd-column plane (Gr or B)
``lane_level``         3      0 H1, 1 H2, 2 H3, 3 H4, 4 L4
``lane_band_first``    1      first coefficient of its band in this plane row
``lane_first``         1      position 0 of a precinct
``lane_last``          1      position 4,095 of a precinct
``lane_frame_first``   1      the precinct is the frame's first
``lane_frame_last``    1      the precinct is the frame's last
=====================  =====  ====================================================================

The controller hands each precinct's result to the coder as one command: base index, escape flag, body words, filler words, precinct number and the two frame flags. The coder keeps up to two commands waiting besides the precinct that it sends (section 8.3).

``rce_quant`` has ports ``clk``, ``in_valid``, ``coef[15:0]``, ``step[6:0]`` and gives ``mag[14:0]`` and ``neg`` two cycles later. ``rce_rice_state`` is combinational: from ``q[14:0]`` and ``k[3:0]`` it gives the codeword length ``len[5:0]``, the escape flag, the unary count and the next ``k``. The coder uses one ``rce_quant`` a lane. The estimator, which quantizes every coefficient at all ``C`` steps, uses ``rce_scale`` instead: each lane forms the eight products ``|c| * M[f]`` once and every candidate selects its product by ``f`` and shifts it by ``15 + e``. An exhaustive unit bench shows that ``rce_scale`` and ``rce_quant`` agree on every coefficient and step. Both use ``rce_rice_state``. This is what keeps the estimator's lengths equal to the coder's.

8. Memories
-----------

All 16 macros are ``fakeram_256x64`` (256 words of 64 bits, single port, 16.72 x 42.0 um, pins on M4 along one long edge, typical-only Liberty). Each is used only through ``rce_sram_256x64``.

8.1 Line store
~~~~~~~~~~~~~~

Eight macros (``u_line_0`` to ``u_line_7``). Macros 0 to 3 hold planes R and Gr, 4 to 7 planes Gb and B. Word ``j`` of a group (1,024 words, macro ``j >> 8``) holds column ``j`` of both planes of the group, 32 bits each. A word is read when the even-column pixel of its column arrives and written back in a later odd-column pixel's cycle, so a read and a write never fall in one cycle. The last writes of a row complete during the next row, which uses the other group.

8.2 Coefficient store
~~~~~~~~~~~~~~~~~~~~~

Eight macros (``u_coef_0`` to ``u_coef_7``), 0 to 3 for lane L and 4 to 7 for lane H. Word ``a`` of a lane (1,024 words, macro ``a >> 8``) holds positions ``4a`` to ``4a+3`` of that lane, position ``4a`` in bits 15:0. The coder reads in address order.

There is one precinct of space. Precinct ``n+1`` overwrites precinct ``n`` word by word, so the coder must stay ahead of the writer. In the back-to-back pair the writer of the last precinct starts one cycle after the previous precinct's last coefficient, while the coder waits up to 10 cycles for the step. A write delay of 8 words a lane, in flip-flops, holds the writer back by 32 positions. It is flushed at each precinct's end.

8.3 Coder time and the longest stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coder reads one position of each lane a cycle, so a precinct's body takes 4,096 cycles of reads. The look-ahead register (section 4.4) shifts once for each position read and then takes 60 empty shifts after the precinct's last position, so a precinct's coding ends about 61 cycles after its last read. The 60 empty shifts are counted from the last value that enters the register, after the read and the quantizer. Its filler follows (at most ``budget`` words, since the slack before it is at most the cap). Normally the coder has the 8,192 cycles of the two store rows and the next two coding rows. The step (10 cycles), the header, the reads, the flush, 2,048 filler words and 1,024 stall cycles take at most 7,240 of them, leaving 952.

The flush never delays a read of its own precinct, whose reads keep the times they had without the look-ahead. The values still in the register after the last read are held in flip-flops, so the writer may overwrite their words. In the back-to-back pair the writer of the last precinct is only 32 positions behind. Less the rate loop and the coder's read latency, that leaves 26 cycles by which the coder may fall behind (25 when precinct ``P-2`` escapes). Each stall cycle costs the coder at most one cycle, so the stated limit of 16 keeps 9 cycles of margin.

The last precinct starts only when precinct ``P-2`` has ended. Even with 1,024 stall cycles in ``P-2``, that is at most 10 + 1 + 4,096 + 61 + 2,048 + 1,024 = 7,240 cycles after ``P-2``'s last coefficient, or 3,144 cycles after the last precinct's own last coefficient (61 more than without the look-ahead). The last precinct then reads position ``i`` within 3,144 + 1 + 1,024 + ``i`` cycles of its last coefficient, while the next frame's writer reaches that position no earlier than 8,192 + ``i`` cycles, since it starts with that frame's rows 4 and 5. That is about 4,000 cycles of margin. The last precinct ends, with its filler and 1,024 stall cycles, within 3,144 + 1 + 4,096 + 61 + 2,048 + 1,024 = 10,374 cycles, before the next frame's first precinct needs the coder at 8,192 + 4,096 + 10 = 12,298 cycles. The output FIFO holds 8 words.

``out_ready`` may be low, while ``out_valid`` is high, for at most 16 cycles in total from the header of precinct ``P-2`` until its last body word has been sent, and at most 1,024 cycles in total for every precinct, ``P-2`` included (from its header to the next header). Stalls add up, so the limit is on their sum. A stall beyond these limits lets the writer overwrite unread coefficients, and the precinct's body is then wrong. The store detects such a write and reports it in ``STATUS.overrun`` (section 11). The bench runs at both limits.

Beyond the limits the coder still holds every precinct to its command. Overwritten coefficients can code to another length than the estimator measured, so the coder counts the body words that it sends. Once the command's count has been sent, the packer drops every further body word of the precinct (the packing runs on to the precinct's last chunk, which leaves it empty for the next precinct, but those words are not written into the output FIFO), and ``out_last`` follows the count alone. A body that ends short is padded in ``DRAIN`` with zero words up to the count, one a cycle within the FIFO's credit, through the packer's pad word. Every precinct therefore has its header's length, and every frame the size of section 5.2.

The command queue holds two commands, and its count never passes 2. A command that arrives while both entries are taken and none leaves is dropped: its precinct is not sent, the coder pulses ``rd_skip`` for it so that the store counts its 1,024 words as read, and the drop pulses ``STATUS.overrun`` as an overwrite does (section 11). A dropped command's ``frame_last`` is moved to the last waiting command, so that the frame still ends with ``out_last``, and a dropped command's ``frame_first`` is moved to the next command that the queue takes. The queue fills only when the coder is held on one precinct until three more precincts have been written. At a pixel a cycle four commands come at least 8,192 + 8,192 + 4,096 = 20,480 cycles apart from the first to the last (section 6, with the back-to-back pair), and a precinct takes the coder at most 10 + 1 + 4,096 + 61 + 2,048 = 6,216 cycles without stalls, so a drop needs stalls that add up to more than 14,264 cycles since the coder last waited for a command. Because a dropped precinct counts as read, the writer never leads the coder by more than the precinct being written, the two waiting and the one being read, 4,096 words, and the store's 13-bit count never wraps.

9. Rate loop
------------

The chosen step reaches the coder at most 10 cycles after a precinct's last coefficient enters the estimator. The split is two cycles of quantizer, one of length, one of lane sum and accumulation, one station from the estimator to the controller, two of compare and pick, and one station to the coder, leaving two spare. The block measures the loop on every precinct and keeps the longest in register ``LOOP_MAX``.

10. Feedthrough
---------------

The 72-bit statistics word and its valid cross from the west pins to the east pins through four register stations owned by the block, placed at about 0, 1/3, 2/3 and the full length. A word presented in cycle ``t`` leaves in cycle ``t + 4``. The stations are clock-gated by the valid bit of the station before them.

11. Clocks, resets and modes
----------------------------

================  ==============  ======================  ==========  ======================================================
clock             port            ``func``                ``shift``   drives
================  ==============  ======================  ==========  ======================================================
``clk``           ``clk``         888 ps                  10 ns       datapath, memories, feedthrough, scan chains 0 to 14
``ring_clk``      ``ring_clk``    5.0 ns, asynchronous    10 ns       ring node and registers, scan chain 15
================  ==============  ======================  ==========  ======================================================

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted asynchronously at its synchronizer and released through it. The registers behind it reset synchronously from the synchronizer's output, because ASAP7's scan flip-flops have no asynchronous reset. In scan mode the synchronizers' outputs are held released.

Configuration crosses from ``ring_clk`` to ``clk`` by a request and acknowledge handshake that runs continuously: the ring side loads a holding register from its registers while both request and acknowledge are low, raises the request, and the core side copies the holding register on the request's rising edge and acknowledges. Status crosses back the same way. The holding registers have no reset and change only while the handshake is idle. A reset of the sending side can still cut a request short while the far side's synchronizer holds it, so the sender waits after its reset before it loads again: the status sender 32 ``clk`` cycles (about 28 ns, longer than the ring side's three-cycle copy), and the settings sender the length of the ring reset itself, which must last at least two ``ring_clk`` cycles (far longer than the core's copy of about 2.7 ns). With these, a reset of either side never tears a copy.

Each stage keeps its own copy of the settings for a frame: the pixel input copies the core's settings at the frame marker, the estimator and the controller copy the pixel input's copy at the frame's first coefficient, and the coder's command queue keeps the controller's weights with each command as it arrives, so the coder takes a frame's weights with its first precinct even when it is a frame or more behind. One frame is therefore coded with one set of settings from its marker to its last word, whenever the registers are written.

Reset of one domain alone:

- ``rst_n`` alone empties the datapath, drops ``out_valid`` and ``ft_out_valid``, and clears the core's copies of the settings. ``LOOP_MAX``, ``FRAMES`` and ``SIZE`` restart from 0. The ring and its other registers keep their values. A third synchronizer brings ``rst_n`` to ``ring_clk``, and while it holds the reset the status fields of the ring side's copy (``busy``, ``ready``, the counts and ``LOOP_MAX``) read 0, as they do after it until the core's first status transfer. The copy's marker and overrun flags are kept. The pixel input ignores pixels until a full transfer of the settings has completed after the reset and a frame marker then arrives.
- ``ring_rst_n`` alone returns the ring registers to their defaults and drops ``ring_out_valid``. The next transfer carries the defaults to the core. Frames already started keep their copies.

``STATUS.overrun`` reports single events, so it takes a path of its own across the handshake. The fabric can hold ``out_ready`` low beyond the limits of section 8.3 and the block cannot prevent it, so the block must at least tell software when it happened. The coefficient store keeps the words read less the words written in a 13-bit count, two ``clk`` cycles behind the macro ports, with a skipped precinct counted as 1,024 words read. The count steps by one word at most in its ten low bits, so each of them toggles on an AND of the bits below it, because a carry chain through all 13 bits would not fit in a cycle. A write issued while the count is at -1,024 or below overwrites a word that the coder has not read (section 8.2), and the store pulses ``overrun`` three cycles after issuing it, two cycles after the macro takes the word. The coder pulses its own ``cmd_dropped`` in the cycle after it drops a command (section 8.3). Either pulse sets a pending flag on the core side. The next status load moves the flag into the holding register and clears it, so each event rides exactly one transfer, and a pulse in the cycle of a load stays pending for the next one. On the ring side the copied flag sets the sticky bit in the cycle after the copy, and a clearing write in that cycle loses to it. The core reset clears the store's count, the coder's command queue and the pending flag, and the ring reset clears the ring side's copy along with the sticky bit.

We use a pending flag rather than an event count compared between copies. Such a count wraps, so a number of events equal to its range between two copies would look like none, and the first copy after a core reset only sets the reference, which would drop the events it carries. ``STATUS.marker`` is reported the same way: the core side compares the pixel input's error count with its value one cycle earlier, a change sets a marker pending flag, and the flag rides the next status load into the holding register and sets the bit on the ring side in the cycle after the copy. The earlier value has no reset and follows the count to zero while the core is in reset, so the count's restart is no error. An error, or an overrun, not yet loaded when the core is reset is lost with its flag. The store's own count would wrap as well, at 8,192, but the writer's lead never passes 4,096 words (section 8.3), so the count stays in the range that reports.

A round of the status handshake takes exactly six ``ring_clk`` cycles. The ring side copies two cycles after it first samples the request and raises the acknowledge at once, then lowers it three cycles later, when the request's fall has passed its synchronizer. The core answers each edge of the acknowledge within four ``clk`` cycles (3.6 ns), well inside a ring cycle, so the request always settles long before the next ring edge samples it. An overrun pulse in the cycle of a load misses that load and rides the next, which is copied six ring cycles after the missed one, and the bit is set one cycle after the copy. From the edge at which the macro takes the word to the set bit this is at most ten ``ring_clk`` cycles (50 ns). After a ring reset, the two cycles of its synchronizer come first, so an event held on the core side is reported within twelve ``ring_clk`` cycles (60 ns) of the release.

The settings handshake runs the same six-cycle round from the ring side, which loads the holding register at the start of each round, and the core copies within four ``clk`` cycles of the load. A write whose register changes at the edge of a load misses it and rides the next, so it reaches the core at most six ``ring_clk`` and four ``clk`` cycles (34 ns) after its data word enters the node, inside the 60 ns that the interface gives.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. Every flip-flop but those of the reset synchronizers is a scan flip-flop, in 16 chains stitched by placement from ``scan_in[15:0]`` (west) to ``scan_out[15:0]`` (east). Chain 15 holds the ``ring_clk`` flip-flops and is timed on ``ring_clk``. No chain mixes clocks.

Clock gates are ICG cells behind ``rce_clock_gate``, with the test enable on ``scan_en``. Each gated unit is enabled by its own work: the horizontal lifting and the estimator while their pipelines hold valid data, the coder while a precinct is pending, its FIFO holds words or filler is due, and each feedthrough station while the word before it is valid. The output register is never gated while ``out_valid`` is high.

12. Floorplan
-------------

The outline is a 5:1 strip, fixed at RTL freeze from the measured cell area at 46% starting utilization (cells and macros over the core). The first estimate is about 445 x 89 um.

Macros stand in two rows along the long edges, turned 90 degrees so that each is 42.0 um long and 16.72 um deep, with the pin edge facing the centre channel. The line store takes the west half of both rows and the coefficient store the middle. That leaves a channel about 50 um high for the logic, and the east end free for the coder and the output.

::

     west                                                                east
     +------------------------------------------------------------------------+
     | L0   L1   L2   L3  | C0   C1   C2   C3  |                             |
     |--------------------+--------------------+                             |
 in  | vlift  hlift       | estimator    ctrl  |  coder, packer, FIFO        | out
 ring| line control       |   ring node        |                             | ring
 ft  |--------------------+--------------------+                             | ft
 scan| L4   L5   L6   L7  | C4   C5   C6   C7  |                             | scan
     +------------------------------------------------------------------------+

The data flows west to east. The only returns are the rate loop's step to the coder and the ladder from the controller back across the estimator. Pins stand only on the short edges, in the order of the interface document.

The power grid has M1 and M2 rails and M5 and M6 straps. A turned macro's M4 supply stripes run north-south, parallel to M5, so each macro gets a grid of M6 straps across its stripes, joined to M4 by stacked vias. The clock enters on the west edge and runs along the channel in a trunk with balanced taps, so that registers at both ends see the same mean arrival.

13. Timing budget
-----------------

The 888 ps cycle leaves about 700 ps for logic and wire between scan flip-flops at SS: 888 ps less 27 ps of setup uncertainty and 35 ps of setup, divided by the 1.05 derate, less 78 ps of clock-to-output (SDFHx1) and about 10 ps of clock derate on paths that cross the strip. The quantizer, the band-state update, the compare and the pick are pipelined against that figure.

The SRAMs have only a typical view, timed with a 10% derate (240 ps clock-to-output, 55 ps setup). The kit's own ratio from TT to SS for its cells is about 1.45, so their real SS figures are nearer 320 ps and 72 ps. We plan with the larger figures: memory outputs are registered before use, and SRAM inputs come from flip-flops beside the pin edge. Figures that rest on the SRAM view are estimates. At FF the SRAM's 50 ps hold plus 10 ps of uncertainty exceeds a flip-flop's clock-to-output by about 10 ps, so every SRAM input needs a hold buffer (about 1,200 cells).

14. Long buses
--------------

The bus plan, with widths, stations, layers and latencies, is in the bus plan.
