#!/bin/sh
# Unit runs of the quantizers, the Rice state, the estimator and the controller.
# Usage: tb/unit/run_estimator.sh BUILD_DIR
# Exits 1 if any run fails or cannot run.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
mkdir -p "$build"
status=0

fail() {
  echo "FAIL $*"
  status=1
}

# exhaustive units, the shared quantizer against the formula and rce_quant
for unit in rce_quant rce_rice_state rce_scale; do
  reference=
  [ $unit = rce_scale ] && reference="$root/rtl/rce_quant.sv"
  if ! timeout 900 verilator --binary --timing -j 4 --top-module ${unit}_tb -Mdir "$build/$unit" -o sim \
      $reference "$root/rtl/$unit.sv" "$root/tb/unit/${unit}_tb.sv" > "$build/$unit.build.log" 2>&1; then
    fail "$unit: build"
    continue
  fi
  timeout 900 "$build/$unit/sim" > "$build/$unit.log" 2>&1
  if [ $? -eq 0 ] && grep -q "${unit}_tb PASSED" "$build/$unit.log"; then
    echo "PASS $unit: $(grep "${unit}_tb:" "$build/$unit.log")"
  else
    fail "$unit: see $build/$unit.log"
  fi
done

# model dumps: case name, scene, settings file
cases="backtoback:backtoback:$root/tests/cases/backtoback/settings.hex
noise:noise:$root/tests/cases/noise/settings.hex
escape:escape:$root/tests/cases/escape/settings.hex
smalltarget:smalltarget:$root/tests/cases/smalltarget/settings.hex
flat:flat:$root/tests/cases/flat/settings.hex
workload:workload:$root/tests/cases/workload/settings.hex
weights:backtoback:$root/tb/unit/rce_estimator_cases/weights.hex
slack:noise:$root/tb/unit/rce_estimator_cases/slack.hex
exact:workload:$root/tb/unit/rce_estimator_cases/exact.hex"

for candidates in 4 5 8 12; do
  if ! timeout 900 verilator --binary --timing --assert -j 4 -GCANDIDATES=$candidates --top-module rce_estimator_tb \
      -Mdir "$build/estimator_$candidates" -o sim \
      "$root/rtl/rce_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/rtl/rce_clock_gate.sv" \
      "$root/rtl/rce_scale.sv" "$root/rtl/rce_rice_state.sv" "$root/rtl/rce_estimator.sv" \
      "$root/rtl/rce_rate_ctrl.sv" "$root/tb/unit/rce_estimator_tb.sv" > "$build/estimator_$candidates.build.log" 2>&1; then
    fail "estimator at $candidates candidates: build"
    continue
  fi
  echo "$cases" | while IFS=: read -r name scene settings; do
    dump="$build/dumps/${name}_$candidates"
    mkdir -p "$dump"
    if ! timeout 300 python3 "$root/model/rce_model.py" "$root/tests/cases/$scene/pixels.hex" --settings "$settings" \
        --candidates $candidates --dump "$dump" > "$dump/model.log" 2>&1; then
      echo "FAIL $name at $candidates candidates: model"
      continue
    fi
    frames=$(( $(wc -l < "$settings") / 16 ))
    for timing in "+idle=0 +gap=0 +frame_gap=7" "+idle=10 +gap=40 +frame_gap=40" "+idle=50 +gap=7 +frame_gap=12"; do
      log="$dump/$(echo $timing | tr -d '+ =').log"
      timeout 600 "$build/estimator_$candidates/sim" +settings="$settings" +dump="$dump" +frames=$frames +loop=8 $timing \
        > "$log" 2>&1
      if [ $? -eq 0 ] && grep -q "rce_estimator_tb PASSED" "$log"; then
        echo "PASS $name, $candidates candidates, $timing"
      else
        echo "FAIL $name, $candidates candidates, $timing: see $log"
      fi
    done
  done > "$build/estimator_$candidates.summary"

  # crafted lanes for the zero groups, which must reach every case of them
  dump="$build/dumps/crafted_$candidates"
  if ! timeout 300 python3 "$root/tb/unit/back_vectors.py" --estimator $candidates "$dump" > "$build/crafted_$candidates.log" 2>&1; then
    echo "FAIL crafted at $candidates candidates: vectors" >> "$build/estimator_$candidates.summary"
  else
    for timing in "+idle=0 +gap=0 +frame_gap=7" "+idle=50 +gap=7 +frame_gap=12"; do
      log="$dump/$(echo $timing | tr -d '+ =').log"
      timeout 600 "$build/estimator_$candidates/sim" +settings="$dump/settings.hex" +dump="$dump" +frames=2 +loop=8 +cover \
        $timing > "$log" 2>&1
      if [ $? -eq 0 ] && grep -q "rce_estimator_tb PASSED" "$log"; then
        echo "PASS crafted, $candidates candidates, $timing"
      else
        echo "FAIL crafted, $candidates candidates, $timing: see $log"
      fi
    done >> "$build/estimator_$candidates.summary"
  fi
  cat "$build/estimator_$candidates.summary"
  grep -q "^FAIL" "$build/estimator_$candidates.summary" && status=1
done

# resets in the middle of a frame: after a precinct's last position, inside the
# second precinct and inside the fourth
for abort in 4096 4100 12388; do
  log="$build/abort_$abort.log"
  timeout 600 "$build/estimator_8/sim" +settings="$root/tests/cases/backtoback/settings.hex" \
    +dump="$build/dumps/backtoback_8" +frames=2 +idle=10 +gap=40 +abort=$abort > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q "rce_estimator_tb PASSED" "$log"; then
    echo "PASS reset after $abort positions"
  else
    fail "reset after $abort positions: see $log"
  fi
done

# A frame that starts six idle cycles after the previous one ends is outside the
# cadence, and the controller's assertion must stop the run.
dump="$build/dumps/noise_8"
timeout 600 "$build/estimator_8/sim" +settings="$root/tests/cases/noise/settings.hex" +dump="$dump" +frames=2 \
  +idle=0 +gap=0 +frame_gap=6 > "$build/early_frame.log" 2>&1
if [ $? -ne 0 ] && grep -q "frame_after_decision" "$build/early_frame.log"; then
  echo "PASS early frame start is refused"
else
  fail "early frame start was not refused: see $build/early_frame.log"
fi

exit $status
