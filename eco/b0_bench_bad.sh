#!/usr/bin/env bash
# exit 0 when the B0 bench catches every fault of the conflict priority, 1 when one passes, 2 when a run could not start
set -u
cd "$(dirname "$0")/.."

b0=${B0_DIR:-build/b0}
out=${BENCH_OUT:-build/checks/b0-bench-bad}
period=0.95238
[ -f "$b0/digest" ] || { echo "no patched copy in $b0, run make b0-rtl"; exit 2; }
mkdir -p "$out"

# fault, run, and the words that the first failure must hold
checks=(
  "b0_wait1_rule|mixed|was due, after stream 1 issued alone"
  "b0_turn_held|stall|conflicts the bank did not take"
  "b0_turn_reset|reset|was due, in the first cycle after the ports opened"
  "b0_turn_opening|reset|conflict went to stream 0, stream 1 was due"
)

missed=0
for check in "${checks[@]}"; do
  IFS='|' read -r fault test words <<< "$check"
  work=$out/$fault
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$b0/rtl" "$b0/tb" "$work/"
  patch -s -p1 -d "$work" < "tests/faults/$fault.patch" || { echo "$fault: patch does not apply"; exit 2; }

  files="$work/rtl/uoc2_pkg.sv $(ls $work/rtl/*.sv | grep -v uoc2_pkg.sv) $work/rtl/macros/*.sv $work/tb/cells/icg_model.sv $work/tb/uoc2_tb.sv $work/tb/uoc2_bounds.sv"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module uoc2_tb \
    -Mdir "$work/obj" -o uoc2_tb $files > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 2; }
  binary=$(cd "$work/obj" && pwd)/uoc2_tb
  (cd "$b0" && "$binary" +test=$test +period_ns=$period) > "$work/$test.log" 2>&1

  first=$(grep -m1 'BENCH FAIL' "$work/$test.log")
  case $first in
    *"$words"*) echo "$fault ($test): caught: $first" ;;
    *) echo "$fault ($test): not caught by the priority check: ${first:-no failure}"; missed=$((missed + 1)) ;;
  esac
done
[ "$missed" -eq 0 ] || exit 1
