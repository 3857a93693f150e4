#!/usr/bin/env bash
# RXLL tree-step hold margin runner

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/hold_gap
results=${1:?usage: run.sh RESULTS_DIR OUT_DIR}
out=${2:?usage: run.sh RESULTS_DIR OUT_DIR}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export HOLD_GAP_THREADS=${HOLD_GAP_THREADS:-4}
limit=${HOLD_GAP_TIMEOUT:-1800}

fail() {
  echo "hold_gap: $*"
  echo "HOLD GAP FAIL"
  exit 1
}

# Check the tools and the three inputs
for tool in openroad python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
cts_odb=$results/4_cts.odb
route_odb=$results/5_2_route.odb
spef=$results/5_4_eco_in.spef
# The ECO's extraction is of the database that its tree session wrote, where that session ran
# (from run12 on): run14's 5_2_route.odb read with it left 15 nets without parasitics.
if [ -f "$results/5_3_eco_tree.odb" ]; then
  route_odb=$results/5_3_eco_tree.odb
fi
for input in "$cts_odb" "$route_odb" "$spef"; do
  [ -f "$input" ] || fail "missing $input"
done
mkdir -p "$out" || fail "cannot write $out"
rm -f "$out"/*.csv "$out"/*.log "$out"/summary.txt

# Time each database at both corners, one session at a time
session() {
  local tag=$1 odb=$2 parasitics=$3
  echo "hold_gap: $tag, $(basename "$odb")${parasitics:+ with $(basename "$parasitics")}"
  HOLD_GAP_TAG=$tag HOLD_GAP_ODB=$odb HOLD_GAP_SPEF=$parasitics HOLD_GAP_OUT=$out RXLL_ROOT=$root \
    timeout "$limit" openroad -no_init -exit "$here/timing.tcl" > "$out/$tag.log" 2>&1 \
    || fail "$tag failed, see $out/$tag.log: $(grep -m1 '^Error' "$out/$tag.log")"
  grep -E '^hold_gap: .* (written|extracted)' "$out/$tag.log"
}
session estimate "$cts_odb" ""
session routed "$route_odb" "$spef"

# Measure the routed clock wires
echo "hold_gap: clock wires of $(basename "$route_odb")"
timeout "$limit" openroad -python -exit "$here/clock_wires.py" "$route_odb" "$out/clock_wires.csv" \
  > "$out/clock_wires.log" 2>&1 || fail "clock wires failed, see $out/clock_wires.log"
grep '^hold_gap: .* written' "$out/clock_wires.log"

# Compare them
python3 "$here/summary.py" --out "$out" --spef "$spef" || fail "summary failed"
echo "HOLD GAP DONE"
