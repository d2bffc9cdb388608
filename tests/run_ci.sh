#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# a signoff run passes when its verdict is PARTIAL or OPEN with exit 0
signoff_step() {
  local out=$1
  shift
  signoff run signoff/pcs_tx.toml "$@" -j 8 --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$out.log" && [ "$status" -eq 0 ]
}

# The function checks run beside the flow on six of the machine's threads, since neither needs the other.
mkdir -p build/signoff
signoff run signoff/pcs_tx.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function \
  > build/signoff/ci-function.log 2>&1 &
function_pid=$!

function_result() {
  wait "$function_pid"
  local status=$?
  cat build/signoff/ci-function.log
  grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' build/signoff/ci-function.log && [ "$status" -eq 0 ]
}

# The interface cases run beside the flow too. Their step passes when exactly the cases listed in
# tests/interface/misses fail, so that a listed miss stays visible and any other change fails.
(make --no-print-directory check-interface > build/signoff/ci-interface.log 2>&1
 make --no-print-directory check-interface-negative > build/signoff/ci-interface-negative.log 2>&1) &
interface_pid=$!

interface_result() {
  wait "$interface_pid"
  cat build/signoff/ci-interface.log build/signoff/ci-interface-negative.log
  local failing listed
  failing=$(sed -n 's/^interface \([a-z0-9_]*\) FAIL.*/\1/p' build/signoff/ci-interface.log | sort)
  listed=$(awk 'NF {print $1}' tests/interface/misses | sort)
  grep -q '^interface: [0-9]* passed' build/signoff/ci-interface.log || return 1
  grep -q '^interface with wrong expectations: [0-9]* caught, 0 missed' build/signoff/ci-interface-negative.log || return 1
  for name in $listed; do
    echo "listed miss: $name"
  done
  [ "$failing" = "$listed" ]
}

step placement make --no-print-directory flow-gpl
step early signoff_step build/signoff/ci-early --early build/flow/gpl.odb
step floorplan make --no-print-directory flow-check FLOW_DB=build/flow/gpl.odb
step scan_shift make --no-print-directory check-scan SCAN_DB=build/flow/gpl.odb
step four_state make --no-print-directory check-xcheck
step clock_switch make --no-print-directory check-clock-switch
step slvt_share make --no-print-directory check-slvt SLVT_DB=build/flow/gpl.odb
step checks_fail_on_bad_input make --no-print-directory check-negative SCAN_DB=build/flow/gpl.odb
step function function_result
step interface interface_result

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
