#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/checks/clock_switch}
source_root=${2:-.}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

sources=()
for name in pcs_sync pcs_clock_switch_gate pcs_clock_switch pcs_mode_ctrl; do
  sources+=("$source_root/rtl/$name.sv")
done
for library in AO_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sources+=(-v "$kit/asap7sc7p5t_$library.v")
done
# the kit has RVT models only: the switch's SLVT cells get copies of them
python3 tests/kit/vt_models.py "$work/vt_models.v" "$kit" "$source_root"/rtl/*.sv > /dev/null
sources+=(-v "$work/vt_models.v")

if ! verilator --binary --timing --sched-zero-delay -j 4 -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module clock_switch_tb \
    --Mdir "$work/obj" -o clock_switch_tb tests/clock_switch/clock_switch_tb.sv "${sources[@]}" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "clock_switch FAIL: verilator stopped"
  exit 1
fi

"$work/obj/clock_switch_tb" > "$work/clock_switch.log" 2>&1 || true
grep -v -e '^- ' -e '\$finish' "$work/clock_switch.log"
grep -q '^clock_switch PASS' "$work/clock_switch.log"
