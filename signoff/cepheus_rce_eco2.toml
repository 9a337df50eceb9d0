# Sign-off of ECO 2 (bodies held to their headers, a command queue that cannot overflow) on ECO 1's
# routed database of cepheus_rce
include = ["signoff/cepheus_rce_eco2.limits.toml", "signoff/cepheus_rce.supply.toml"]
design = "designs/cepheus_rce_eco2.json"

# the RTL with both ECOs' patches, its synthesis, and ECO 2's layout
[files]
synth = "build/eco2/syn/cepheus_rce.v"
def = "build/eco2/layout/6_final.def"
gds = "build/eco2/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cepheus_rce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cepheus_rce.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "build/layout/fakeram_256x64.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, and each ECO's flip-flops are stitched into the nearest chain, so only the layout has the chains"

# settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*config_request", "*config_acknowledge", "*status_request", "*status_acknowledge"]
reason = "request and acknowledge of the settings and status handshakes, each through a two-stage rce_sync"

[[crossing]]
scheme = "qualified"
from = ["*config_hold*", "*status_hold*"]
reason = "holding registers change only while request and acknowledge are both low, and the receiver copies them on the rising edge of the synchronized request; the overrun flag's holding register is loaded with the rest of the status"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its rce_reset_sync and released through its two stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode holds both synchronizers' outputs released, so the resets reach only the synchronizers' own clears in shift"

# ECO 1's routed database is the start. Only ECO 2's own cells may be new, the released cells that it
# removes are named one by one, and the ports, pins, clock tree and every other released cell stay.
[frozen]
start = "build/eco1/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the three new flip-flops, sinks on leaves of the released clock tree
  "u_coder.body_full$_DFFE_PP_",
  "u_coder.cmd_dropped$_DFF_P_",
  "u_coder.first_carry$_DFFE_PP_",
  # the 156 released cells of the old D logic of the changed registers that nothing else reads,
  # as the layout script lists them in build/eco2/layout/eco2_removed.txt
  "fanout3818", "hold11304", "rebuffer1864", "rebuffer1865", "rebuffer1866", "rebuffer1867",
  "rebuffer2303", "rebuffer3333", "remap5688", "remap5689", "remap5760", "remap5961",
  "remap5962", "remap5963", "remap5964", "remap5965", "remap5966", "remap5967",
  "remap5968", "remap5969", "remap5970", "remap5971", "remap5972", "remap5973",
  "remap5974", "remap8038", "remap8039", "remap8100", "remap8202", "remap8753",
  "remap8754", "remap8755", "u_coder._08911_", "u_coder._11049_", "u_coder._11261_", "u_coder._11265_",
  "u_coder._11344_", "u_coder._11354_", "u_coder._12227_", "u_coder._12228_", "u_coder._12232_", "u_coder._12271_",
  "u_coder._12557_", "u_coder._12592_", "u_coder._12593_", "u_coder._12594_", "u_coder._12595_", "u_coder._12596_",
  "u_coder._12597_", "u_coder._12598_", "u_coder._12599_", "u_coder._12600_", "u_coder._12601_", "u_coder._12602_",
  "u_coder._12603_", "u_coder._12604_", "u_coder._12605_", "u_coder._12606_", "u_coder._12607_", "u_coder._12608_",
  "u_coder._12609_", "u_coder._12610_", "u_coder._12611_", "u_coder._12612_", "u_coder._12613_", "u_coder._12614_",
  "u_coder._12615_", "u_coder._12616_", "u_coder._12617_", "u_coder._12618_", "u_coder._12680_", "u_coder._13067_",
  "u_coder._13068_", "u_coder._13069_", "u_coder._13070_", "u_coder._13071_", "u_coder._13094_", "u_coder._13095_",
  "u_coder._13096_", "u_coder._13097_", "u_coder._13098_", "u_coder._13099_", "u_coder._13100_", "u_coder._13101_",
  "u_coder._13102_", "u_coder._13103_", "u_coder._13104_", "u_coder._13142_", "u_coder._13244_", "u_coder._13245_",
  "u_coder._13246_", "u_coder._13247_", "u_coder._13248_", "u_coder._13249_", "u_coder._13250_", "u_coder._13251_",
  "u_coder._13252_", "u_coder._13253_", "u_coder._13254_", "u_coder._13255_", "u_coder._13256_", "u_coder._13257_",
  "u_coder._13269_", "u_coder._13751_", "u_coder._13804_", "u_coder._13805_", "u_coder._13942_", "u_coder._13958_",
  "u_coder._13959_", "u_coder._14008_", "u_coder._14009_", "u_coder._14010_", "u_coder.u_packer._3017_", "u_coder.u_packer._3118_",
  "u_coder.u_packer._3362_", "u_coder.u_packer._3366_", "u_coder.u_packer._3368_", "u_coder.u_packer._3552_", "u_coder.u_packer._3773_", "u_coder.u_packer._3796_",
  "u_coder.u_packer._3799_", "u_coder.u_packer._4111_", "u_coder.u_packer._4112_", "u_coder.u_packer._4113_", "u_coder.u_packer._4145_", "u_coder.u_packer._4146_",
  "u_coder.u_packer._4147_", "u_coder.u_packer._4148_", "u_coder.u_packer._4149_", "u_coder.u_packer._4150_", "u_coder.u_packer._4293_", "u_coder.u_packer._4300_",
  "u_coder.u_packer._4313_", "u_coder.u_packer._4320_", "u_coder.u_packer._4321_", "u_coder.u_packer._4327_", "u_coder.u_packer._4328_", "u_coder.u_packer._4521_",
  "u_coder.u_packer._4636_", "u_coder.u_packer._4637_", "u_coder.u_packer._4638_", "u_coder.u_packer._4639_", "u_coder.u_packer._4640_", "u_coder.u_packer._4641_",
  "u_coder.u_packer._4642_", "u_coder.u_packer._4643_", "u_coder.u_packer._4644_", "u_coder.u_packer._4645_", "u_coder.u_packer._4646_", "u_coder.u_packer._4647_",
  "u_coder.u_packer._4648_", "u_coder.u_packer._4649_", "u_regs.eco1_buffer_10", "u_regs.eco1_cell_87", "u_regs.eco1_cell_90", "u_regs.eco1_cell_95"
]
reason = "the ECO's three new flip-flops are sinks that join leaves of the released clock tree; the removed cells are the released D logic of the registers whose next state the patch changes, which nothing reads once those registers take their new cones; the tree's own cells, their places, the released sinks and every other released cell stay as they were"

# hand-off views, written from ECO 2's database by make handoff
[[rebuilt]]
committed = "handoff/cepheus_rce.lef"
built = "build/handoff/cepheus_rce.lef"

[[rebuilt]]
committed = "handoff/cepheus_rce.*.lib"
built = "build/handoff/cepheus_rce.*.lib"

[[rebuilt]]
committed = "handoff/cepheus_rce.pins.txt"
built = "build/handoff/cepheus_rce.pins.txt"

# ECO 2's own targets, derived from the patch. Comparing ECO 1's and ECO 2's syntheses register by
# register finds 78 registers whose next state changes (55 of the second queue entry, the queue count's
# low bit, rd_skip, the first entry's frame_first, the state, the FIFO's write pointer and count, its
# eight out_last bits, pad_pending and the overrun pending flag) and 3 new ones (body_full,
# first_carry, cmd_dropped). Their cones in the patched synthesis hold 306 gates that the layout does
# not already compute, and each released net that the new cells read through a buffer adds one (92 on
# this layout), 401 cells in all; repair of the new nets may add up to a sixth as many again. The
# released D logic that only the changed registers read, 156 cells, is removed, and no other. The
# script routes again the 773 nets whose pins it changed, and the router may move up to a quarter as
# many neighbours: the new cells stand among the coder's and the packer's own, where the router has to
# push more neighbours aside than ECO 1's did (a fifth was too few, run record of ECO 2).
[[goal]]
figure = "cells_added"
min = 401
max = 468

[[goal]]
figure = "cells_removed"
min = 156
max = 156

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 966
