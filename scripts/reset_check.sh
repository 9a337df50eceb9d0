#!/bin/bash
# Four-state reset check of a layout netlist: scripts/reset_check.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
simulate=${NETLIST_SIMULATION:?the command that simulates a netlist}
cells=${PLATFORM_DIR:?the platform folder}/verilog/stdcell
mkdir -p "$work"
rm -f "$work/reset_check.log" "$work/stations.sv"

# valid flip-flops of the feedthrough stations
# The testbench reads them by their instance names. A station with no such flip-flop, or with two,
# stops the check here with the station named, before the simulator sees a reference.
perl -ne '
  if (/^\s*\w+\s+(\\u_feedthrough\.valid\[([1-4])\](?:\$\S*)?)\s+\(/) {
    ($name, $station, $statement) = ($1, $2, "");
  }
  if (defined $name) {
    $statement .= $_;
    if (/;/) {
      push @{$found[$station]}, $name if $statement =~ /\.QN\(/;
      undef $name;
    }
  }
  END {
    for my $station (1 .. 4) {
      my @names = @{$found[$station] // []};
      if (@names != 1) {
        printf STDERR "reset_check: ERROR, feedthrough station %d, %d flip-flops named u_feedthrough.valid[%d] with a QN output in the netlist, expected 1\n",
          $station, scalar @names, $station;
        $missing++;
      }
      push @references, "  assign qn[$station] = reset_check_tb.dut.$names[0] .QN;\n";
    }
    exit 1 if $missing;
    print "module reset_check_stations (output wire [4:1] qn);\n", @references, "endmodule\n";
  }
' <"$netlist" >"$work/stations.sv" 2>"$work/reset_check.log" || {
  cat "$work/reset_check.log"
  exit 1
}

# cell models, as for the scan flush: RVT renamed for the other flavors, registers delayed by 50 ps
for flavor in R L SL; do
  cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/\bbuf (\(QN\?\), /buf #0.05 (\1, /'
done >"$work/cells.v"

# Every register starts unknown, so only the resets can make the outputs known.
timeout 1200 "$simulate" "$work/cache" reset_check_tb \
  "$work/cells.v" tb/models/fakeram_256x64.sv "$netlist" "$work/stations.sv" scripts/reset_check.sv >"$work/reset_check.log" 2>&1 || true
grep -i -E '^reset_check|error' "$work/reset_check.log" | head -20
grep -q '^reset_check: PASS' "$work/reset_check.log"
