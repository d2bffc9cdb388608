#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/views/pcs_tx.v}")
work=$(realpath -m "${2:-$root/build/checks/clock_switch_netlist}")
cd "$root"

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "clock_switch netlist FAIL: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"

# clock switch and mode control cut out of the flat netlist
python3 tests/clock_switch/netlist_extract.py "$netlist" "$work/clock_switch_netlist.v" --models "$kit" \
  --flop-models tests/clock_switch/flop_models.v --cell-models "$work/cell_models.v" \
  || fail "no simulation model was built from $netlist"

if ! verilator --binary --timing --sched-zero-delay -j 4 -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module clock_switch_tb \
    --Mdir "$work/obj" -o clock_switch_tb tests/clock_switch/clock_switch_tb.sv "$work/clock_switch_netlist.v" \
    "$work/cell_models.v" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  fail "verilator stopped, see $work/build.log"
fi

"$work/obj/clock_switch_tb" > "$work/clock_switch.log" 2>&1 || true
grep -v -e '^- ' -e '\$finish' "$work/clock_switch.log"
grep -q '^clock_switch PASS' "$work/clock_switch.log" || fail "no PASS line in $work/clock_switch.log"
