# Sign-off of cepheus_rce, flat in ASAP7
include = ["signoff/cepheus_rce.limits.toml", "signoff/cepheus_rce.supply.toml"]
design = "design.json"

[files]
synth = "build/syn/cepheus_rce.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cepheus_rce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cepheus_rce.shift.sdc"]

# The layout is made with a view of the kit's SRAM that leaves room at each pin, written by
# flow/macro_view.py into the build folder (floorplan notes, "Macro rows").
[[macro]]
name = "fakeram_256x64"
lef = "build/layout/fakeram_256x64.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement, so only the layout has the chains"

# settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*config_request", "*config_acknowledge", "*status_request", "*status_acknowledge"]
reason = "request and acknowledge of the settings and status handshakes, each through a two-stage rce_sync"

[[crossing]]
scheme = "qualified"
from = ["*config_hold*", "*status_hold*"]
reason = "holding registers change only while request and acknowledge are both low, and the receiver copies them on the rising edge of the synchronized request"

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

# No hand-off views are judged here. The committed views are written from ECO 2's layout, the one that
# ships, and make builds the views only from that layout, so a comparison in this configuration would
# judge another layout's views. The sign-off of ECO 2's configuration compares them.
