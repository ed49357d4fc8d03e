#!/usr/bin/env bash
# usage: tools/scan_shift.sh [--cut CHAIN|auto]
# exit 0 pass, 1 a chain failed (with --cut: the cut chain failed), 2 could not run
set -u
cd "$(dirname "$0")/.."

cut=
if [ "${1:-}" = "--cut" ]; then
  cut=${2:?--cut needs a chain number}
fi

out=${SCAN_OUT:-build/checks/scan}
odb=${SCAN_ODB:-build/pnr/results/asap7/uoc2/base/3_place.odb}
stitch_log=${SCAN_STITCH_LOG:-build/pnr/logs/asap7/uoc2/base/3_1_place_gp_skip_io.log}
models=${SCAN_CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
pnr=${OPENROAD_EXE:-laypnr}
mkdir -p "$out"
start=$(date +%s.%N)

# netlist from the layout
netlist=${SCAN_NETLIST:-}
if [ -z "$netlist" ]; then
  [ -f "$odb" ] || { echo "scan shift: no layout database $odb"; exit 2; }
  netlist=$out/uoc2_place.v
  if [ ! -s "$netlist" ] || [ "$odb" -nt "$netlist" ]; then
    NETLIST_IN=$(realpath "$odb") NETLIST_OUT=$(realpath -m "$netlist") \
      "$pnr" -exit -no_init -threads 4 scripts/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
      || { echo "scan shift: writing the netlist failed, see $out/write_netlist.log"; exit 2; }
  fi
fi
[ -s "$netlist" ] || { echo "scan shift: no netlist $netlist"; exit 2; }

# cell models for every Vt flavour
python3 scripts/cell_models.py --models "$models" --netlist "$netlist" --extra rtl/macros/*.sv \
  --out "$out/cells" > "$out/cells.list" || exit 2

# chain lengths
trace=(python3 scripts/scan_chains.py "$netlist" --table "$out/chains.txt" --hex "$out/chains.hex")
source_file=${SCAN_NETLIST:-$odb}
if [ -f "$stitch_log" ] && [ ! "$stitch_log" -nt "$source_file" ]; then
  trace+=(--stitch-log "$stitch_log")
else
  echo "scan shift: no stitch log of this layout, lengths from the netlist alone"
fi
"${trace[@]}" || { echo "scan shift: the chains do not trace"; exit 2; }

simulate() {
  local list=$out/files_$1.f
  {
    cat "$out/cells.list"
    ls rtl/macros/*.sv
    echo "$2"
    echo tests/scan/scan_shift_tb.sv
  } > "$list"
  poppy sim -f "$list" --top scan_shift_tb --seed 1 --threads 4 -nospecify +chains="$out/chains.hex" \
    > "$out/$1.log" 2>&1
}

simulate scan_shift "$netlist"
code=$?
log=$out/scan_shift.log
result=$(grep -m1 '^SCAN ' "$log")

# The cut goes into a chain that shifts cleanly, so that its failure can only
# come from the cut.
if [ -n "$cut" ]; then
  if [ "$cut" = auto ]; then
    cut=
    for chain in $(seq 0 31); do
      grep -q "^chain $chain:" "$log" || { cut=$chain; break; }
    done
    [ -n "$cut" ] || { echo "scan shift: no chain shifts cleanly, so none can be cut"; exit 2; }
  elif grep -q "^chain $cut:" "$log"; then
    echo "scan shift: chain $cut fails already, so a cut there proves nothing"
    exit 2
  fi
  "${trace[@]}" --cut "$cut" --cut-out "$out/uoc2_cut.v" | grep cut || exit 2
  simulate scan_shift_cut "$out/uoc2_cut.v"
  code=$?
  log=$out/scan_shift_cut.log
  result=$(grep -m1 '^SCAN ' "$log")
fi
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ -n "$cut" ]; then
  grep "^chain $cut:" "$log"
else
  grep '^chain ' "$log" | head -8
fi
printf 'scan shift: %s (%.1f s, log %s)\n' "${result:-no result line, exit $code}" "$seconds" "$log"
if [ -n "$cut" ]; then
  grep -q "^chain $cut:" "$log" && exit 1
  echo "scan shift: the cut in chain $cut was not seen"
  exit 0
fi
case $result in
  "SCAN PASS"*) [ "$code" -eq 0 ] && exit 0 || exit 2 ;;
  "SCAN FAIL"*) exit 1 ;;
  *) exit 2 ;;
esac
