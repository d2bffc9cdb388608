#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${CHECK_WORK:-build/checks}/negative_switch
database=${SWITCH_DB:-build/flow/eco.odb}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"

# FUNC_LINE at the slow corner, once as committed and twice on a bad input. A bad input counts as caught when
# the check exits non-zero and its table has a FAIL row that the committed run's table lacks, so that a crash
# does not count.
run_check() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  env "$@" FLOW_DB="$database" ${SWITCH_SPEF:+FLOW_SPEF="$SWITCH_SPEF"} FLOW_MODE=FUNC_LINE FLOW_CORNER=slow \
    FLOW_REPORTS="$work/$name" FLOW_HOME="$flow_home" \
    openroad -no_splash -no_init -threads 2 -exit tests/switch_paths/switch_paths.tcl > "$work/$name.log" 2>&1
}

failures() {
  grep -s -c -E "$2" "$work/$1/FUNC_LINE.slow.switch" || true
}

run_check stated
stated=$?
cat "$work/stated/FUNC_LINE.slow.switch" 2>/dev/null
status=0
for bad in held tight; do
  case $bad in
    held) run_check held SWITCH_EXTRA=tests/cases/switch_paths_held.tcl; rc=$?; pattern="FAIL \(no path\)" ;;
    tight) run_check tight SWITCH_MAX_DELAY=100; rc=$?; pattern="FAIL$" ;;
  esac
  cat "$work/$bad/FUNC_LINE.slow.switch" 2>/dev/null
  if [ "$rc" -ne 0 ] && [ "$(failures $bad "$pattern")" -gt "$(failures stated "$pattern")" ]; then
    echo "caught: $bad (exit $rc; exit $stated as committed)"
  else
    echo "MISSED: $bad, the check exited with $rc, see $work/$bad.log"
    status=1
  fi
done
exit $status
