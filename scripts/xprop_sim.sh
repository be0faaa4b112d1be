#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [--netlist FILE [--stitched]] [--sources FILE...] [--work DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/checks/xprop
netlist=""
stitched=0
sources=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --stitched) stitched=1; shift ;;
    --sources) shift; while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do sources+=("$1"); shift; done ;;
    --work) work=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "xprop: FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$work"
mkdir -p "$work"

# SOURCES
defines=()
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  python3 tests/xprop/kit_cells.py --shells "$work/flavour_shells.v" "$netlist" > "$work/kit_models.txt" \
    || fail "kit cell models"
  mapfile -t cells < "$work/kit_models.txt"
  files=("$netlist" models/fakeram7_64x256.sv "$work/flavour_shells.v" "${cells[@]}")
  [ $stitched -eq 1 ] && defines+=(-DSCAN_STITCHED)
  label="netlist $netlist"
elif [ ${#sources[@]} -gt 0 ]; then
  files=("${sources[@]}" "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v")
  label="sources ${sources[*]}"
else
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
  [ ${#files[@]} -gt 0 ] || fail "design.json lists no RTL files"
  files+=(models/fakeram7_64x256.sv "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v")
  label="RTL"
fi
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# COMPILE
# Icarus prints "sorry" for the kit models' edge-sensitive ifnone paths and
# for constant selects in always blocks. Neither changes zero-delay behaviour,
# so both are left out of what is shown.
harmless="sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)"
if ! iverilog -g2012 -o "$work/xprop.vvp" -s xprop_bench "${defines[@]}" \
    tests/xprop/xprop_bench.sv "${files[@]}" > "$work/compile.log" 2>&1; then
  grep -Ev "$harmless" "$work/compile.log" | head -20
  fail "compile error on $label (see $work/compile.log)"
fi

# SIMULATE
status=0
timeout 1200 vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1 || status=$?
grep "^XPROP" "$work/sim.log" || true
[ $status -eq 0 ] || fail "simulation exited with status $status on $label"
grep -q "^XPROP END" "$work/sim.log" || fail "simulation did not reach its end on $label"
grep -q "^XPROP PASS" "$work/sim.log" || fail "control outputs unknown after reset on $label"
echo "xprop: PASS on $label"
