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

# The ECO configuration is judged on the patched copy that make eco-source writes. A missing target or
# configuration fails the step.
eco_function() {
  local status=0
  make --no-print-directory eco-source || status=1
  if [ ! -f signoff/pcs_tx_eco.toml ]; then
    echo "signoff/pcs_tx_eco.toml does not exist"
    status=1
  fi
  [ "$status" -eq 0 ] || return 1
  signoff run signoff/pcs_tx_eco.toml --only lock,design,bench -j 3 --out build/signoff/ci-eco
}

# Thread budget for the 15 cores. Beside the flow, the function checks take 3, the ECO checks 3 and the
# simulations 4 (one verilator build at a time), while synthesis and the floorplan use one or two. These
# are done after about 9 minutes, when global placement starts and takes all 15. The placed database is
# the same at 8 and at 15 threads. The checks on the placed database start without waiting for the others:
# the early signoff run takes 9 (one for each mode and corner, so that its audits start after one round),
# the bad-input checks 4 and the other three 1 each.
run function signoff run signoff/pcs_tx.toml --only lock,design,bench,coverage,mutants -j 3 \
  --out build/signoff/ci-function &

run eco eco_function &

(run interface make --no-print-directory check-interface
 run interface-negative make --no-print-directory check-interface-negative
 run four_state make --no-print-directory check-xcheck
 run clock_switch make --no-print-directory check-clock-switch) &

run placement make --no-print-directory flow-gpl FLOW_CORES=15 &
placement_job=$!

# Make copies the placed database before it starts the flow's own floorplan and constraint checks, and it
# echoes that sub-make once the copy is done. The checks below need the database and not those checks, so
# they start at the echo, or when make ends if it never gets there.
until grep -q ' flow-check flow-constraints FLOW_DB=' build/signoff/ci-placement.log 2> /dev/null ||
    ! kill -0 "$placement_job" 2> /dev/null; do
  sleep 2
done

# checks on the placed database, each in its own work folder
database=build/flow/gpl.odb
run early signoff run signoff/pcs_tx.toml --early "$database" -j 9 --out build/signoff/ci-early &
run floorplan make --no-print-directory flow-check FLOW_DB="$database" &
run scan_shift make --no-print-directory check-scan SCAN_DB="$database" &
run slvt_share make --no-print-directory check-slvt SLVT_DB="$database" &
run checks_fail_on_bad_input make --no-print-directory check-negative SCAN_DB="$database" &
wait

step placement result placement
step early signoff_result early
step floorplan result floorplan
step scan_shift result scan_shift
step four_state result four_state
step clock_switch result clock_switch
step slvt_share result slvt_share
step checks_fail_on_bad_input result checks_fail_on_bad_input
step function signoff_result function
step eco signoff_result eco
step interface interface_result

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
