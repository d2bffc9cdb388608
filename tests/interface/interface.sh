#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/checks/interface}
expectation=${2:-right}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cases="commit_withdrawn_wrap1 commit_withdrawn_wrap2 commit_withdrawn_wrap3 commit_withdrawn_rewritten
  commit_withdrawn_late_wrap1 commit_withdrawn_late_wrap2
  snapshot_reset_sys snapshot_reset_pma snapshot_reset_sys_early
  credit_same_cycle credit_one_later credit_two_later credit_three_later"
mkdir -p "$work"

# bench sources
sources=(model/pcs_codec_pkg.sv tb/pcs_tx_tb_pkg.sv tests/interface/interface_tb.sv)
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources+=("$file")
done
sources+=(rtl/macro/*.sv)
for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sources+=(-v "$kit/asap7sc7p5t_$library.v")
done
# the kit has RVT models only: the RTL's SLVT cells get copies of them
if ! python3 tests/kit/vt_models.py "$work/vt_models.v" "$kit" rtl/*.sv > "$work/vt_models.log" 2>&1; then
  cat "$work/vt_models.log"
  echo "interface FAIL: no cell models"
  exit 1
fi
sources+=(-v "$work/vt_models.v")

if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 5000 \
    --top-module interface_tb -Itests/interface --Mdir "$work/obj" -o interface_tb "${sources[@]}" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "interface FAIL: verilator stopped"
  exit 1
fi

# A case passes on its PASS line. With wrong expectations it counts as caught only when every
# one of its checks failed, so that a setup failure or a crash is never taken for a catch.
passed=0
failed=0
for name in $cases; do
  timeout 120 "$work/obj/interface_tb" "+case=$name" "+expect=$expectation" > "$work/$name.log" 2>&1
  status=$?
  line=$(grep "^interface $name " "$work/$name.log" | tail -1)
  [ -n "$line" ] || line="interface $name FAIL: no result line (exit $status), see $work/$name.log"
  if [ "$expectation" = wrong ]; then
    if [[ "$line" =~ FAIL:\ ([0-9]+)\ of\ ([0-9]+)\ checks\ failed$ ]] && [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ]; then
      echo "caught: $line"
      passed=$((passed + 1))
    else
      echo "MISSED: $line"
      failed=$((failed + 1))
    fi
  elif [ "$status" -eq 0 ] && [[ "$line" == *" PASS: "* ]] && ! grep -q -e '%Error' -e 'Assertion failed' "$work/$name.log"; then
    echo "$line"
    passed=$((passed + 1))
  else
    echo "$line"
    grep -e 'MISMATCH' -e '%Error' -e 'Assertion failed' "$work/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

if [ "$expectation" = wrong ]; then
  echo "interface with wrong expectations: $passed caught, $failed missed"
else
  echo "interface: $passed passed, $failed failed"
fi
[ "$failed" -eq 0 ]
