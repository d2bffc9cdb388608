#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/views/pcs_tx.v}")
work=$(realpath -m "${2:-$root/build/checks/clock_switch_netlist_negative}")
cd "$root"
mkdir -p "$work"

# clk_core root replaced by a plain mux on the select
if ! python3 tests/cases/clock_switch_plain_mux.py "$netlist" "$work/plain_mux.v"; then
  echo "MISSED: no netlist with a plain clk_core mux was made from $netlist"
  exit 1
fi

# The check must fail on a narrow clk_core phase, so that a crash or a mapping error does not count.
bash tests/clock_switch/netlist.sh "$work/plain_mux.v" "$work/plain_mux" > "$work/plain_mux.log" 2>&1
status=$?
grep -E 'FAIL|phase of' "$work/plain_mux.log" | tail -8
if [ "$status" -ne 0 ] && grep -q -E 'clk_core (high|low) phase of 0\.[0-4]' "$work/plain_mux.log"; then
  echo "caught: plain clk_core mux"
else
  echo "MISSED: plain clk_core mux, the check exited with $status, see $work/plain_mux.log"
  exit 1
fi
