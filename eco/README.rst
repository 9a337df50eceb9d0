ECO 1: STATUS.overrun
=====================

Release 1.2 is changed by an ECO on its routed database, not by a new build from changed RTL. The released RTL, bench, constraints and layout stages stay as they are, so ``make`` still rebuilds release 1.2's database. The change lives in two patches here, which make applies to a copy of ``rtl/`` and ``tb/`` under ``build/eco1``:

==============  ==========================================================================================
patch           contents
==============  ==========================================================================================
``rtl.patch``   ``STATUS.overrun``: the coefficient store's count of words read less words written, its
                pulse on a write over an unread word, the core side's pending flag, its holding register,
                the ring side's copy and sticky bit, and bit 4 of the ``STATUS`` read
``tb.patch``    the top-level bench's overrun runs and register model, and the back-end unit bench's
                ``dense_toggle`` run judged as the interface states beyond the stall limits
==============  ==========================================================================================

The interface document ("Registers" and "Resets") and the specification (section 11) describe the bit.

How the layout is changed
-------------------------

The patched RTL is synthesized with the release's script and settings (``make eco-synth``). ``flow/eco1_cones.py`` then takes from that netlist the fan-in cones of the registers that the release lacks. A cone stops at a released register, at a port, and at any net that the release computes the same way from the same registers through cells that the released layout still has, so only the new logic is copied. The ring node's output register for ring data bit 4 is the one released register whose function changes. Its released D logic gives 0 for a read of ``STATUS``, so the layout script puts an OR in front of its D pin with the new term, and no released cell is removed.

``flow/eco1.tcl`` runs on release 1.2's final database. It adds the cells, places each at the mean place of the released registers that it reads, and legalizes them with every released cell locked. A released net that many cells read, such as the core reset, gets one new buffer fed from the copy of the net nearest its new readers. Each new flip-flop is a scan flip-flop on the clock leaf and scan enable of the nearest released scan flip-flop of its clock, and goes into that flip-flop's chain just ahead of it. Repair may then size and buffer the new cells and nets only, with every released cell and net untouchable. The touched nets are routed again incrementally, and fill, the database, DEF, netlist, SPEF and GDS are written to ``build/eco1/layout``.

``signoff/cepheus_rce_eco1.toml`` signs the ECO's layout off against the patched RTL, with release 1.2's final DEF as the start of its ``[frozen]`` checks and its own goals on the cells added, removed and moved and on the nets routed again.

ECO 2: bodies held to their headers, a queue that cannot overflow
==================================================================

ECO 2 mends design review rows S16 and S17 on ECO 1's routed database, the layout of release 1.3. Its patches go onto the copy under ``build/eco2`` after ECO 1's, so ``rtl/``, ``tb/``, ECO 1's patches and the stages of both earlier layouts stay as they were, and ``make`` still rebuilds both earlier databases byte for byte.

===================  =======================================================================================
patch                contents
===================  =======================================================================================
``eco2_rtl.patch``   The coder's ``body_full`` register (set once the header's count of body words has been
                     sent), the packer's push that leaves out body words made after it, the pad word issued in
                     ``DRAIN`` for a body that ends short and its ``out_last`` by the count, the ``DRAIN`` exit
                     that waits for a full body, and the command queue's drop: a saturating count, ``rd_skip``
                     and ``cmd_dropped`` for a dropped command, ``frame_last`` moved to the last waiting entry
                     and ``frame_first`` carried to the next command taken (``first_carry``). The store checks
                     in simulation that the writer never leads the coder by more than 4,096 words.
``eco2_tb.patch``    The bench's runs of dropped precincts and of the cases of the design review, and the unit
                     benches of the store and the register block (``tb/README.rst``).
===================  =======================================================================================

The interface document ("Coded output", "Registers", "Resets") and the specification (sections 7.1, 8.3 and 11) describe the behaviour.

How the layout is changed
-------------------------

Synthesis of the patched RTL uses the release's script and settings (``make eco2-synth``). The equivalence checker then compares ECO 1's and ECO 2's syntheses register by register (``make eco2-compare``), and lists the register inputs that differ and the registers that have no partner. ``flow/eco2_cones.py`` takes from that report the new registers, the registers whose next state differs, and the registers that read a new one (the checker counts those without naming them, and the script fails unless its own count agrees). A register that synthesis names after another kind of flip-flop, because its enable changed, is found by its RTL name. For each of these registers the script takes the fan-in cone of its D pin from the patched synthesis, which stops at a register, a port and any net that the released layout computes the same way. Gates are matched in the release's synthesis, whose cell names the layout keeps: synthesis numbers unnamed cells afresh, so the same name in ECO 1's synthesis can stand for another gate.

``flow/eco2.tcl`` runs on ECO 1's final database, with the procedures that it shares with ECO 1's script in ``flow/eco_common.tcl`` (ECO 1's script keeps its own copy, since it is an input of release 1.3's build). It adds the cells, moves each changed register's D pin from its released net to the new cone, and then removes every released gate that is left without a load, working back from the old D nets. A register, a macro, a clock gate or a cell of the clock tree is never removed. The new cells are placed and legalized with every released cell locked, a new flip-flop becomes a scan flip-flop on the clock leaf, scan enable and chain of the nearest released scan flip-flop with the same clock root (a port, or a clock gate such as the coder's), repair may size and buffer only the new cells and nets, and the touched nets are routed again incrementally. The list of removed cells is written to ``build/eco2/layout/eco2_removed.txt``.

``signoff/cepheus_rce_eco2.toml`` signs the layout off against the RTL with both patches, with ECO 1's final DEF as the start of its ``[frozen]`` checks, the removed cells and the three new sinks named one by one, and its own goals on the cells added, removed, moved and resized and on the nets routed again.

ECO 3: busy, marker, weights and status across a core reset
============================================================

ECO 3's patches mend four faults of the RTL that both shipped layouts carried (design review rows S31 to S34). They go onto the copy under ``build/eco3`` after ECO 1's and ECO 2's patches, and the frozen RTL and the earlier patches stay as they are.

===================  =======================================================================================
patch                contents
===================  =======================================================================================
``eco3_rtl.patch``   ``frames_open`` widened to four bits and closed also by the coder's new ``frame_dropped``
                     pulse, for a frame whose commands were all dropped; a core-side marker pending flag, set
                     when the pixel input's error count changes and carried in the status transfer in place of
                     the first-copy bit, as the overrun flag is; each queue entry of the coder keeping its own
                     frame's weights; and a third reset synchronizer that brings ``rst_n`` to ``ring_clk`` and
                     clears the status fields of the ring side's copy while the core is in reset
``eco3_tb.patch``    the top-level bench's runs ``frame_drop``, ``marker_resets``, ``late_settings`` and
                     ``reset_status``, and the register unit bench's reset rounds judged by the new rule
===================  =======================================================================================

These changes are not laid into an earlier database. The repaired RTL is synthesized and laid out afresh, once at 888 ps and once as the 1.25 GHz grade at 800 ps (``make eco3-layout``, ``make grade-layout``, both in ``flow/grade.mk``), with the supply columns on M7 that the floorplan notes describe. The two layouts are signed off by ``signoff/cepheus_rce_eco3.toml`` and ``signoff/cepheus_rce_1250_eco3.toml``, with the release's and the grade's limits and no ``[frozen]`` table.

ECO 1's and ECO 2's layout scripts (``flow/eco1.mk``, ``flow/eco2.mk`` and the scripts that they name) and release 1.2's layout stages on the frozen RTL stay in the tree but are no longer part of ``make signoff`` or CI. They last ran in release 1.5's build, at commit 38eb174, and the sign-off configurations ``cepheus_rce``, ``cepheus_rce_eco1``, ``cepheus_rce_eco2`` and ``cepheus_rce_1250`` are those of that build.
