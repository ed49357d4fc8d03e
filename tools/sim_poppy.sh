#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb/poppy}
period=0.95238
mkdir -p "$out"
python3 tests/cases/gen_cases.py > "$out/gen.log" || exit 1

list="$out/files.f"
{
  echo rtl/uoc2_pkg.sv
  ls rtl/*.sv | grep -v uoc2_pkg.sv
  ls rtl/macros/*.sv
  echo tb/cells/icg_model.sv
  echo tb/uoc2_tb.sv
  echo tb/uoc2_bounds.sv
} > "$list"

runs="workload mixed miss fillbuf evict snoop waydis reset regs stall random_1 random_2"
failed=0
for name in ${RUNS:-$runs}; do
  args="+test=$name"
  case $name in
    random_*) args="$args +seed=${name#random_}" ;;
  esac
  log="$out/$name.log"
  t0=$(date +%s.%N)
  poppy sim -f "$list" --top uoc2_tb --seed 1 --threads 4 $args +period_ns=$period > "$log" 2>&1
  code=$?
  t1=$(date +%s.%N)
  last=$(grep -v -e '^FIGURE ' -e '^ *$' "$log" | tail -1)
  grep -q 'BENCH FAIL' "$log" && last=$(grep -m1 'BENCH FAIL' "$log")
  printf '%-12s %7.2f s  exit %d  %s\n' "$name" "$(echo "$t1 - $t0" | bc)" "$code" "$last"
  [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "$failed failed"
[ "$failed" -eq 0 ]
