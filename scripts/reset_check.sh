#!/bin/bash
# Four-state reset check of a layout netlist: scripts/reset_check.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
simulate=${NETLIST_SIMULATION:?the command that simulates a netlist}
cells=${PLATFORM_DIR:?the platform folder}/verilog/stdcell
mkdir -p "$work"

# cell models, as for the scan flush: RVT renamed for the other flavors, registers delayed by 50 ps
for flavor in R L SL; do
  cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/\bbuf (\(QN\?\), /buf #0.05 (\1, /'
done >"$work/cells.v"

# Every register starts unknown, so only the resets can make the outputs known.
timeout 1200 "$simulate" "$work/cache" reset_check_tb \
  "$work/cells.v" tb/models/fakeram_256x64.sv "$netlist" scripts/reset_check.sv >"$work/reset_check.log" 2>&1 || true
grep -i -E '^reset_check|error' "$work/reset_check.log" | head -20
grep -q '^reset_check: PASS' "$work/reset_check.log"
