#!/usr/bin/env bash
# exit 0 pass, 1 unknown outputs seen, 2 could not run
set -u
cd "$(dirname "$0")/.."

fault=${1:-}
out=build/checks/xcheck
rtl=rtl
if [ -n "$fault" ]; then
  out=build/checks/xcheck-bad
  rm -rf "$out/rtl"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  patch -s -p1 -d "$out" < "$fault" || { echo "xcheck: $fault does not apply"; exit 2; }
  rtl=$out/rtl
fi
mkdir -p "$out"

list=$out/files.f
{
  echo "$rtl/uoc2_pkg.sv"
  ls "$rtl"/*.sv | grep -v uoc2_pkg.sv
  ls "$rtl"/macros/*.sv
  echo tb/cells/icg_model.sv
  echo tests/xcheck/uoc2_xcheck_tb.sv
} > "$list"

log=$out/xcheck.log
start=$(date +%s.%N)
poppy sim -f "$list" --top uoc2_xcheck_tb --seed 1 --threads 4 > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

result=$(grep -m1 '^XCHECK ' "$log")
grep '^cycle ' "$log" | head -5
grep -e '^traffic' -e '^note' "$log"
printf 'xcheck: %s (%.1f s, log %s)\n' "${result:-no result line, exit $code}" "$seconds" "$log"
case $result in
  "XCHECK PASS"*) [ "$code" -eq 0 ] && exit 0 || exit 2 ;;
  "XCHECK FAIL"*) exit 1 ;;
  *) exit 2 ;;
esac
