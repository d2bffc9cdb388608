#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/checks}/views_negative
views=${VIEWS_OUT:-build/flow/views}
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# Each case is the whole check on the built views with one file swapped for a damaged copy. It must fail
# and give the expected reason, so that a crash does not count.
run_check() {
  local lef=$1
  local damaged_lib=$2
  local libs=()
  for mode in func_sys func_line shift; do
    for corner in slow fast; do
      local lib=$views/pcs_tx_${mode}_${corner}.lib
      if [ "$(basename "$damaged_lib")" = "$(basename "$lib")" ]; then
        lib=$damaged_lib
      fi
      libs+=("$lib")
    done
  done
  python3 tests/views/check_views.py --rtl rtl/pcs_tx.sv --config signoff/pcs_tx.toml \
    --lef "$lef" --gds "$views/pcs_tx.gds" \
    --netlist "$views/pcs_tx.v" "$views/pcs_tx_physical.v" --liberty "${libs[@]}"
}

expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  echo "== $name"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "FAIL" "$work/$name.log" | tail -4
  if [ "$status" -ne 0 ] && grep -q -E "$reason" "$work/$name.log"; then
    echo "caught: $name"
    caught=$((caught + 1))
  else
    echo "MISSED: $name exited with $status without '$reason', see $work/$name.log"
    missed=$((missed + 1))
  fi
}

bad_input_missing() {
  echo "MISSED: $1"
  missed=$((missed + 1))
}

# FUNC_SYS model at the slow corner without the mac_valid pin
damaged=$work/port_missing/pcs_tx_func_sys_slow.lib
mkdir -p "$(dirname "$damaged")"
perl -0pe 's/\n(\s*)pin\("mac_valid"\) \{\n.*?\n\1\}\n/\n/s' "$views/pcs_tx_func_sys_slow.lib" > "$damaged" 2> /dev/null
if [ -s "$damaged" ] && ! cmp -s "$views/pcs_tx_func_sys_slow.lib" "$damaged"; then
  expect_failure port_missing 'pcs_tx_func_sys_slow\.lib: port mac_valid of the RTL is missing' \
    run_check "$views/pcs_tx.lef" "$damaged"
else
  bad_input_missing "no mac_valid pin found in $views/pcs_tx_func_sys_slow.lib"
fi

# FUNC_LINE model at the fast corner with mac_credit[0] 500 ps later
damaged=$work/arc_late/pcs_tx_func_line_fast.lib
mkdir -p "$(dirname "$damaged")"
perl -0pe 's/(pin\("mac_credit\[0\]"\) \{.*?cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)/$1 . join(", ", map { sprintf("%.5f", $_ + 500) } split(m{,\s*}, $2))/se' \
  "$views/pcs_tx_func_line_fast.lib" > "$damaged" 2> /dev/null
if [ -s "$damaged" ] && ! cmp -s "$views/pcs_tx_func_line_fast.lib" "$damaged"; then
  expect_failure arc_late 'pcs_tx_func_line_fast\.lib: mac_credit\[0\] clock to output [0-9.]+ ps .*over its 550 ps' \
    run_check "$views/pcs_tx.lef" "$damaged"
else
  bad_input_missing "no clock to output table for mac_credit[0] found in $views/pcs_tx_func_line_fast.lib"
fi

# abstract without its M7 obstruction
damaged=$work/top_layer_open/pcs_tx.lef
mkdir -p "$(dirname "$damaged")"
awk '/^  OBS$/ { obstruction = 1 } obstruction && /^    LAYER / { layer = $2 } !(obstruction && layer == "M7" && /^ *RECT /)' \
  "$views/pcs_tx.lef" > "$damaged" 2> /dev/null
if [ -s "$damaged" ] && ! cmp -s "$views/pcs_tx.lef" "$damaged"; then
  expect_failure top_layer_open 'M7 metal at .* lies in an area that the abstract leaves open' \
    run_check "$damaged" none
else
  bad_input_missing "no M7 obstruction found in $views/pcs_tx.lef"
fi

echo "bad inputs caught: $caught, missed: $missed"
[ "$missed" -eq 0 ]
