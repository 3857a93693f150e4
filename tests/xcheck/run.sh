#!/usr/bin/env bash
# RXLL reset X check runner

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RXLL_RTL:-$root/rtl}
build=${XCHECK_BUILD:-$root/build/xcheck}
seed=${SEED:-1}
limit=${XCHECK_TIMEOUT:-600}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# Require Icarus 13, because 12 cannot elaborate the FEC's constant functions
version=$(iverilog -V 2>&1 | head -n 1)
echo "xcheck: $version"
major=$(echo "$version" | sed -n 's/.*version \([0-9]*\)\..*/\1/p')
[ "${major:-0}" -ge 13 ] || fail "Icarus 13 or later is needed"

# List the RTL from design.json, taken from the RTL folder in use
sources=$(python3 - "$root/design.json" "$rtl" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.relpath(name, "rtl")))
EOF
) || fail "cannot read design.json"
models=$(ls "$rtl"/model/*.sv 2>/dev/null) || fail "no macro models in $rtl/model"
for file in $sources $models "$root/tests/xcheck/rxll_xcheck_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# Compile
mkdir -p "$build"
echo "xcheck: compiling $(echo $sources | wc -w) RTL files from $rtl"
if ! iverilog -g2012 -o "$build/xcheck.vvp" -s rxll_xcheck_tb \
    $models $sources "$root/tests/xcheck/rxll_xcheck_tb.sv" >"$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -n 20
  fail "compile error, see $build/compile.log"
fi

# Simulate
echo "xcheck: simulating with seed $seed, at most $limit s"
timeout "$limit" vvp -n "$build/xcheck.vvp" +seed="$seed" 2>&1 | tee "$build/xcheck.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "timed out after $limit s"
[ "$status" -ne 0 ] && fail "simulator exited with status $status"

# Judge the log
grep -q "^XCHECK ERROR" "$build/xcheck.log" && fail "unknown outputs or missing traffic, see $build/xcheck.log"
[ "$(grep '^XCHECK' "$build/xcheck.log" | tail -n 1)" = "XCHECK PASS" ] || fail "no verdict in $build/xcheck.log"
echo "XCHECK PASS"
