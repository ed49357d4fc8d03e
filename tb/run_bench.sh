#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb/verilator}
runs="+test=workload +test=mixed +test=miss +test=fillbuf +test=evict +test=snoop +test=waydis +test=reset +test=regs +test=stall"
seeds="1 2"
period=0.95238

mkdir -p "$out"
python3 tests/cases/gen_cases.py > "$out/gen.log" || exit 1

files="rtl/uoc2_pkg.sv $(ls rtl/*.sv | grep -v uoc2_pkg.sv) rtl/macros/*.sv tb/cells/icg_model.sv tb/uoc2_tb.sv tb/uoc2_bounds.sv"
verilator --binary --timing -j 4 ${VERILATOR_EXTRA:-} -Wno-fatal -Wno-lint -Wno-style --top-module uoc2_tb \
  -Mdir "$out/obj" -o uoc2_tb $files > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

failed=0
start=$(date +%s.%N)
run_one() {
  local name=$1
  shift
  local log="$out/$name.log"
  local t0=$(date +%s.%N)
  "$out/obj/uoc2_tb" "$@" +period_ns=$period > "$log" 2>&1
  local t1=$(date +%s.%N)
  local last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -1)
  grep -q -e '%Error' -e 'BENCH FAIL' "$log" && last="FAIL: $(grep -m1 -e 'BENCH FAIL' -e '%Error' "$log")"
  printf '%-12s %6.2f s  %s\n' "$name" "$(echo "$t1 - $t0" | bc)" "$last"
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
}
for r in $runs; do
  run_one "${r#+test=}" "$r"
done
for s in $seeds; do
  run_one "random_$s" +test=random_$s +seed=$s
done
end=$(date +%s.%N)
echo "total $(echo "$end - $start" | bc) s, $failed failed"
[ "$failed" -eq 0 ]
