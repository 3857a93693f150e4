#!/usr/bin/env bash
# Prove that the two hold-back cycles of a checked x20 flit never overlap
# The proof runs on a copy of rtl/rxll_flit_assembly.sv (or the file given) with one assertion
# appended, so a failed or undecided proof exits non-zero.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=${1:-$here/../../../rtl/rxll_flit_assembly.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Append the assertion ahead of endmodule
echo "verdict_overlap: proving on $rtl"
python3 - "$rtl" "$here/assertion.sv" "$work/flit_assembly.sv" <<'PY'
import sys
source = open(sys.argv[1]).read()
assertion = open(sys.argv[2]).read()
cut = source.rindex("endmodule")
open(sys.argv[3], "w").write(source[:cut] + assertion + "\n" + source[cut:])
PY
cp "$here/verdict_overlap.sby" "$work/"

# Run the k-induction proof
cd "$work"
if sby -f verdict_overlap.sby > sby.log 2>&1 && grep -q "DONE (PASS" sby.log; then
  echo "verdict_overlap: PASS"
else
  tail -5 sby.log
  echo "verdict_overlap: FAIL"
  exit 1
fi
