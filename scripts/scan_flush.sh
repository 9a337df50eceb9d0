#!/bin/bash
# Scan flush of a layout netlist: scripts/scan_flush.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
simulate=${NETLIST_SIMULATION:?the command that simulates a netlist}
cells=${PLATFORM_DIR:?the platform folder}/verilog/stdcell
mkdir -p "$work"

# cell models
# The kit ships RVT models only, so the LVT and SLVT ones are renamed copies. Register outputs
# get 50 ps of delay, because with zero-delay buffers in the clock tree a later clock edge would
# otherwise take the new value of the register before it.
for flavor in R L SL; do
  cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/\bbuf (\(QN\?\), /buf #0.05 (\1, /'
done >"$work/cells.v"

scan_flops=$(grep -c -E '^\s*SDFH' "$netlist")
timeout 1200 "$simulate" "$work/cache" scan_flush_tb +scan_flops="$scan_flops" \
  "$work/cells.v" tb/models/fakeram_256x64.sv "$netlist" scripts/scan_flush.sv >"$work/scan_flush.log" 2>&1 || true
grep -i -E '^scan_flush|error' "$work/scan_flush.log" | head -40
grep -q '^scan_flush: PASS' "$work/scan_flush.log"
