#!/usr/bin/env bash
# RXLL scan shift check runner

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
results=$root/build/rxll/results/asap7/rxll/base
build=${SCAN_BUILD:-$root/build/scan}
limit=${SCAN_TIMEOUT:-1800}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# Check the tools
for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# Pick the most advanced stitched database, or the one given
input=${1:-}
if [ -z "$input" ]; then
  for candidate in "$root/build/rxll/final.odb" "$results/6_final.odb" "$results/5_route.odb" \
      "$results/4_cts.odb" "$root/build/rxll/placed.odb" "$results/3_place.odb" "$results/3_3_place_gp.odb"; do
    if [ -f "$candidate" ]; then
      input=$candidate
      break
    fi
  done
fi
[ -n "$input" ] || fail "no database under $results, and none given"
[ -f "$input" ] || fail "missing $input"
mkdir -p "$build"
echo "scan: checking $input"

# Write the netlist of a database
netlist=$input
if [ "${input##*.}" = "odb" ]; then
  netlist=$build/netlist.v
  echo "read_db {$input}
write_verilog {$netlist}" >"$build/write_netlist.tcl"
  timeout 600 openroad -no_init -exit "$build/write_netlist.tcl" >"$build/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $build/write_netlist.log"
fi

# Generate the combinational cell models from Liberty
# The functions do not differ between corners, so the slow libraries serve.
libs=""
for group in AO OA SIMPLE INVBUF; do
  for vt in RVT LVT SLVT; do
    lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$lib" ] || fail "no $group $vt library under $platform/lib/NLDM"
    libs="$libs read_liberty -ignore_miss_func $lib;"
  done
done
if [ ! -s "$build/combinational_cells.v" ]; then
  echo "scan: generating combinational cell models"
  yosys -q -p "$libs write_verilog -noattr $build/combinational_cells.v" >"$build/yosys.log" 2>&1 \
    || fail "yosys could not read the libraries, see $build/yosys.log"
fi

# Trace the chains
lefs=$(ls "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef "$platform"/lef/fakeram7_64x{256,28}.lef) \
  || fail "missing LEF files under $platform/lef"
python3 "$root/tests/scan/scan_chains.py" --netlist "$netlist" --lef $lefs \
  --header "$build/chains.svh" --models "$build/sequential_cells.v" \
  --skip-models ICGx1_ASAP7_75t_R fakeram7_64x256 fakeram7_64x28 || exit 1

# Compile with the kit's cells and the project's macro and clock-gate models
echo "scan: compiling"
if ! iverilog -g2012 -o "$build/scan.vvp" -s rxll_scan_tb -I "$build" \
    "$build/sequential_cells.v" "$build/combinational_cells.v" "$root"/rtl/model/*.sv \
    "$netlist" "$root/tests/scan/rxll_scan_tb.sv" >"$build/compile.log" 2>&1; then
  head -n 20 "$build/compile.log"
  fail "compile error, see $build/compile.log"
fi

# Shift
echo "scan: simulating, at most $limit s"
timeout "$limit" vvp -n "$build/scan.vvp" 2>&1 | tee "$build/scan.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "timed out after $limit s"
[ "$status" -ne 0 ] && fail "simulator exited with status $status"
[ "$(grep '^SCAN' "$build/scan.log" | tail -n 1)" = "SCAN PASS" ] || fail "chains did not shift, see $build/scan.log"
echo "SCAN PASS"
