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

# A step that runs in the background keeps its output and exit status in build/signoff until the
# results are printed in order. A step without a status file never finished, so it fails.
mkdir -p build/signoff
rm -f build/signoff/ci-*.log build/signoff/ci-*.status

run() {
  local name=$1
  shift
  "$@" > "build/signoff/ci-$name.log" 2>&1
  echo $? > "build/signoff/ci-$name.status"
}

result() {
  local name=$1
  cat "build/signoff/ci-$name.log"
  [ "$(cat "build/signoff/ci-$name.status" 2> /dev/null)" = 0 ]
}

# a signoff run passes when its verdict is PARTIAL, OPEN or PASS with exit 0
signoff_result() {
  result "$1" && grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "build/signoff/ci-$1.log"
}

# The interface step passes when exactly the cases listed in tests/interface/misses fail, so that a
# listed miss stays visible and any other change fails.
interface_result() {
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

# Thread budget for the 15 cores: while placement runs, the flow takes 8, the function checks 3 and the
# simulations 4 (one verilator build at a time). The checks on the placed database start once all of
# these are done: the early signoff run takes 8, the bad-input checks 4 and the other three 1 each.
run function signoff run signoff/pcs_tx.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/signoff/ci-function &

(run interface make --no-print-directory check-interface
 run interface-negative make --no-print-directory check-interface-negative
 run four_state make --no-print-directory check-xcheck
 run clock_switch make --no-print-directory check-clock-switch) &

step placement make --no-print-directory flow-gpl
wait

# checks on the placed database, each in its own work folder
database=build/flow/gpl.odb
run early signoff run signoff/pcs_tx.toml --early "$database" -j 8 --out build/signoff/ci-early &
run floorplan make --no-print-directory flow-check FLOW_DB="$database" &
run scan_shift make --no-print-directory check-scan SCAN_DB="$database" &
run slvt_share make --no-print-directory check-slvt SLVT_DB="$database" &
run checks_fail_on_bad_input make --no-print-directory check-negative SCAN_DB="$database" &
wait

step early signoff_result early
step floorplan result floorplan
step scan_shift result scan_shift
step four_state result four_state
step clock_switch result clock_switch
step slvt_share result slvt_share
step checks_fail_on_bad_input result checks_fail_on_bad_input
step function signoff_result function
step interface interface_result

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
