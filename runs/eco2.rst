ECO 2: bodies held to their headers, a queue that cannot overflow
=================================================================

ECO 2 mends design review rows S16 and S17 by a change of ECO 1's routed database, the layout of release 1.3 (``eco/README.rst``). The RTL with both patches was synthesized with the release's script, the equivalence checker compared that synthesis with ECO 1's register by register, and ``flow/eco2.tcl`` put the new cones into ECO 1's final database, removed the released D logic that they replace and routed the touched nets again. The figures below are from the sign-off of ECO 2's configuration on the layout of commit fc86de7, against the sign-off of ECO 1's configuration in release 1.3's build (``runs/eco1.rst``). The run with ``--record`` that wrote ``runs/signoff.csv`` repeated them on the same layout. Release 1.4 (``make signoff`` on a clean clone of commit 945f4e0) rebuilt the same ECO layout, with a final DEF byte for byte the same, and its sign-off gave every figure of this table again (``record`` 20 of 20).

Registers that the patch changes
--------------------------------

The comparison (``make eco2-compare``) listed 65 register inputs that differ and three registers without a partner (``body_full``, ``first_carry`` and ``cmd_dropped``), and counted 13 more inputs that rest on those three. The cone script found the same 13 by reading the netlist. The 78 changed registers are:

========================================  ==========  =============================================================
registers                                 count       why
========================================  ==========  =============================================================
``u_coder.queue[1]``                      55          a command that finds the queue full no longer overwrites the
                                                      second entry; ``frame_last`` is handed to it, ``frame_first``
                                                      carried past it
``u_coder.queue[0]`` bit 1                1           ``frame_first`` of a command taken after a dropped first
``u_coder.queue_count[0]``                1           the count saturates at 2 (bit 1 is unchanged)
``u_coder.rd_skip``                       1           a pulse for a dropped command
``u_coder.state``                         3           ``DRAIN`` waits for a full body
``u_coder.u_packer.write_pointer``        3           body words made once the body is full are not pushed
``u_coder.u_packer.fifo_count``           4           the same
``u_coder.u_packer.fifo[0..7][64]``       8           ``out_last`` of a pad word follows the count
``u_coder.u_packer.pad_pending``          1           pad words issued in ``DRAIN``
``u_regs.overrun_pending``                1           a drop is reported as an overrun
========================================  ==========  =============================================================

Synthesis names ``pad_pending`` after a plain flip-flop now that it loads in every cycle, where the layout's instance is named after one with an enable. The cone script finds such a register by its RTL name, and the instance keeps its released name.

Figures
-------

=====================================  ===================  ====================
figure                                 ECO 1 (release 1.3)  ECO 2
=====================================  ===================  ====================
setup slack, worst of both modes       +41.4 ps             +41.6 ps
hold slack, worst of both modes        +6.1 ps              +6.1 ps
static IR drop                         0.56%                0.56%
power on the workload (estimate)       110.7 mW             110.7 mW
cells placed (sign-off, taps apart)    67,840               68,100
cells added, removed, moved, resized   158, 0, 0, 0         416, 156, 0, 0
nets routed again                      247                  960
synthesized cells                      59,801               60,030
=====================================  ===================  ====================

The script created 401 cells: 306 gates of the cones and 3 flip-flops from the patched synthesis, and 92 buffers on released nets. Repair of the new nets then replaced 20 of those gates and added 35 cells, 416 in all. The 156 removed cells are the released D logic of the changed registers, mostly the multiplexers of the second queue entry (49 AO32 gates), with the gates of the old count, state and FIFO pointer logic that nothing else read. The frozen check passed on ports, pins, pin order, outline, placement and clock tree, with the removed cells and the three new sinks named one by one. LEF and pin order came out byte for byte as release 1.3's.

No released setup path came near its limit. Setup is still bound by the release's own worst path, and of the released endpoints only two lost more than 1 ps of setup slack below 100 ps (``u_estimator.g_candidate[3].length_code[3]`` 86.9 to 85.1 ps, ``u_rate_ctrl.slack[0]`` 89.7 to 88.3 ps). Hold lost more on a few scan inputs near the new cells. Those that lost more than 3 ps and end below 30 ps (``runs/eco2_endpoints.txt``, from ``scripts/compare_endpoint_slack.py`` over every mode and corner of the two sign-offs):

========================================  ======  ===========  ===========
endpoint                                  corner  ECO 1        ECO 2
========================================  ======  ===========  ===========
``u_coder.ahead_q[460]`` SI               FF      18.1 ps      13.8 ps
``u_coder.u_packer.fifo_count[0]`` SI     FF      23.3 ps      18.6 ps
``u_coef_store.overrun_lead[4]`` SI       FF      26.0 ps      22.3 ps
``u_coef_store.rd_data_l[25]`` SI         SS      31.8 ps      27.0 ps
========================================  ======  ===========  ===========

The worst hold slack is still ECO 1's scan path into ``lane_station[27]`` (+6.1 ps), which ECO 2 does not touch.

New flip-flops
--------------

Each new flip-flop is a scan flip-flop on the clock leaf and scan enable of the nearest released scan flip-flop with the same clock root, and goes into that flip-flop's chain just ahead of it. None is left out of scan.

=================================  ==============================  ===================================  ========
flip-flop                          clock root                      stitched before                      distance
=================================  ==============================  ===================================  ========
``u_coder.body_full``              the coder's clock gate          ``u_coder.weight[43]``               11.1 um
``u_coder.cmd_dropped``            ``clk``                         ``u_coef_store.rd_data_l[9]``        6.2 um
``u_coder.first_carry``            ``clk``                         ``u_estimator.weight_copy[48]``      0.9 um
=================================  ==============================  ===================================  ========

Run time
--------

============================================  =========================================
step                                          time
============================================  =========================================
synthesis of the patched RTL                  about 60 s
comparison of the two syntheses               53 s
cones and layout script (``flow/eco2.tcl``)    100 s
GDS                                           about 60 s
============================================  =========================================

What failed on the way
----------------------

- The first layout joined the cones to released gates by name, as ECO 1 did, with names from ECO 1's synthesis. Synthesis numbers unnamed gates afresh, so ``_2097_`` of ECO 1's synthesis was another gate in the layout, and a queue entry read a ring input (-2.4 ns before repair). Names were then taken from the release's synthesis, whose names the layout keeps, but repair had put an inverter in front of the released gate ``u_coder._08911_`` and kept its name, so the layout's gate gave the complement. The sign-off's workload on the final netlist failed at the first header word (all zeros), and a comparison of the final netlist with the patched synthesis named the net. Gates are now matched in the layout's own netlist, through its buffers and inverter pairs, and the final netlist was proved equal to the patched synthesis before the sign-off ran again.
- The new flip-flop ``body_full`` is clocked by the coder's clock gate, whose tree leads to no port, and the first script found no scan flip-flop of its clock. Released scan flip-flops are now grouped by their clock root, a port or a clock gate.
- With the new cells at the mean place of their inputs alone, a cone could stretch from the rate controller to the coder and drive its register over a long wire: -2.5 ns before repair, -121 ps after it, and repair resized released cells and moved two of them despite their do-not-touch marks. Each new cell now also moves towards the register that its cone feeds. Repair then started at -498 ps and ended at +14 ps, and no released cell moved.
- The script's count of released cells that moved now also counts released cells that are gone without being on the list of removed ones.
- The first bound on the nets routed again allowed a fifth as many neighbours as the script's 773 nets. The router moved 187 (960 in all), and the goal now allows a quarter.
