# Sign-off of ECO 1 (STATUS.overrun) on the released routed database of cepheus_rce
include = ["signoff/cepheus_rce_eco1.limits.toml", "signoff/cepheus_rce.supply.toml"]
design = "designs/cepheus_rce_eco1.json"

# the patched RTL's synthesis, and the ECO's layout
[files]
synth = "build/eco1/syn/cepheus_rce.v"
def = "build/eco1/layout/6_final.def"
gds = "build/eco1/layout/6_final.gds"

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
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, and the ECO's flip-flops are stitched into the nearest chain, so only the layout has the chains"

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

# The released database is the start. Only the ECO's own cells may be new, and the released cells,
# ports, pins and clock tree stay as they were.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_coef_store.overrun*", "u_regs.overrun*", "u_regs.status_copy_overrun*", "u_regs.status_hold_overrun*"]
reason = "the ECO's 22 new flip-flops are sinks that join leaves of the released clock tree; the tree's own cells, their places and the released sinks stay as they were"

# No hand-off views are judged here. The committed views are written from ECO 2's layout, the one that
# ships, and make builds the views only from that layout, so a comparison in this configuration would
# judge another layout's views. The sign-off of ECO 2's configuration compares them.

# ECO 1's own targets, derived from the patch: the patched synthesis adds 22 flip-flops and 96 gates
# of their cones, the OR into ring data bit 4 takes 12 gates, and each released net that the new
# cells read through a buffer adds one (16 on this layout), 146 cells in all; repair of the new
# nets may add up to a sixth as many again. The script routes again the nets whose pins it changed
# (221 on this layout: the new nets, the released nets that gained a reader, the clock leaves and
# scan enables that gained a flip-flop, and the chain links it cut), and the router may move up to a
# fifth as many neighbours.
[[goal]]
figure = "cells_added"
min = 146
max = 170

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 265
