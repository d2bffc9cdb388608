#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/checks/xcheck}
source_root=${2:-.}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources+=("$source_root/$file")
done
sources+=("$source_root"/rtl/macro/*.sv)
sources+=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
# the kit has RVT models only: the RTL's SLVT cells get copies of them
python3 tests/kit/vt_models.py "$work/vt_models.v" "$kit" "$source_root"/rtl/*.sv > /dev/null
sources+=("$work/vt_models.v")

if ! iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$work/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv "${sources[@]}" > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  echo "xcheck FAIL: iverilog stopped"
  exit 1
fi

vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || true
grep -v '\$finish called' "$work/xcheck.log"
grep -q '^xcheck PASS' "$work/xcheck.log"
