#!/usr/bin/env bash
# exit 0 when every fault patch trips its index check, 1 when one does not, 2 when a run could not start
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/checks/bounds-bad}
period=0.95238
mkdir -p "$out"
python3 tests/cases/gen_cases.py > "$out/gen.log" || exit 2

missed=0
for pair in d_line_past_last:mixed r_pos_fill_buffer:fillbuf fill_index_past_last:mixed; do
  fault=${pair%%:*}
  test=${pair##*:}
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
    *"index 3"*) echo "$fault ($test): caught: $first" ;;
    *) echo "$fault ($test): not caught by an index check: ${first:-no failure}"; missed=$((missed + 1)) ;;
  esac
done
[ "$missed" -eq 0 ] || exit 1
