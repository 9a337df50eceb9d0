#!/bin/bash
# Four-state run of a netlist testbench, without delays: tools/simulate_netlist.sh CACHE_DIR TOP FILE... [+PLUSARG...]
set -euo pipefail

cache=$1
top=$2
shift 2

exec "${SIMULATOR:?the simulator command}" sim --cache "$cache" -nospecify --top "$top" "$@"
