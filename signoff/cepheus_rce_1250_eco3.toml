# Sign-off of the 1.25 GHz speed grade: the repaired RTL (the three patches of eco/) laid out afresh at
# 800 ps on the release's outline, macros, pins and supply columns
include = ["signoff/cepheus_rce_1250_eco3.limits.toml", "signoff/cepheus_rce_eco3.supply.toml"]
design = "designs/cepheus_rce_1250_eco3.json"

[files]
synth = "build/1250_eco3/syn/cepheus_rce.v"
def = "build/1250_eco3/layout/6_final.def"
gds = "build/1250_eco3/layout/6_final.gds"

# The release's constraints, with the core period of this grade. Only the clock's period and the bounds
# that follow it (scan ports, rst_n, the crossing into clk) read CORE_PERIOD_PS; the port budgets are absolute.
[[mode]]
name = "func"
sdc = ["constraints/cepheus_rce.func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/cepheus_rce.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "build/1250_eco3/layout/fakeram_256x64.lef"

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
reason = "holding registers change only while request and acknowledge are both low, and the receiver copies them on the rising edge of the synchronized request; the overrun and marker flags' holding registers are loaded with the rest of the status"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its rce_reset_sync and released through its two stages; rst_n has a second rce_reset_sync on ring_clk, which clears the ring side's status copy while the core is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode holds the outputs of all three reset synchronizers released, so the resets reach only the synchronizers' own clears in shift"

# The grade drops into the release's slots: its LEF and pin order are byte for byte the committed release
# views, and its Liberty models are the grade's own committed ones.
[[rebuilt]]
committed = "handoff/cepheus_rce.lef"
built = "build/1250_eco3/handoff/cepheus_rce.lef"

[[rebuilt]]
committed = "handoff/cepheus_rce.pins.txt"
built = "build/1250_eco3/handoff/cepheus_rce.pins.txt"

[[rebuilt]]
committed = "handoff/1250/cepheus_rce.*.lib"
built = "build/1250_eco3/handoff/cepheus_rce.*.lib"
