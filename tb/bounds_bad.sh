#!/usr/bin/env bash
# exit 0 when every fault patch trips its own checker first, 1 when one does not, 2 when a run could not start
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/checks/bounds-bad}
period=0.95238
mkdir -p "$out"
python3 tests/cases/gen_cases.py > "$out/gen.log" || exit 2

missed=0
# fault patch, test, and a pattern for the first BENCH FAIL line
while read -r -u 3 fault test expect; do
  work=$out/$fault
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  patch -s -p1 -d "$work" < "tests/faults/$fault.patch" || { echo "$fault: patch does not apply"; exit 2; }

  files="$work/rtl/uoc2_pkg.sv $(ls $work/rtl/*.sv | grep -v uoc2_pkg.sv) $work/rtl/macros/*.sv tb/cells/icg_model.sv tb/uoc2_tb.sv tb/uoc2_bounds.sv"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module uoc2_tb \
    -Mdir "$work/obj" -o uoc2_tb $files > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 2; }
  "$work/obj/uoc2_tb" +test=$test +period_ns=$period > "$work/$test.log" 2>&1

  first=$(grep -m1 'BENCH FAIL' "$work/$test.log")
  case $first in
    *$expect*) echo "$fault ($test): caught: $first" ;;
    *) echo "$fault ($test): not caught as $expect: ${first:-no failure}"; missed=$((missed + 1)) ;;
  esac
done 3<<'EOF'
d_line_past_last mixed u_bounds: D-stage line index 3
r_pos_fill_buffer fillbuf u_bounds: fill-buffer line and branch record index 3
fill_index_past_last mixed u_bounds: fill-buffer index 3
set_mask_second_line mixed u_chain_bounds*has line 2
set_mask_third_line mixed u_chain_bounds*has line 3
bpu_valid_one_cycle_late workload u_record_bounds: record with
compare_valid_late miss u_compare_bounds*compare at T
EOF
[ "$missed" -eq 0 ] || exit 1
