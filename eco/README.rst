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
