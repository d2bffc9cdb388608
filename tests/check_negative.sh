#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${CHECK_WORK:-build/checks}/negative
database=${SCAN_DB:-build/flow/gpl.odb}
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# The check must fail on the bad input and give the expected reason, so that a crash does not count.
expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  echo "== $name"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "FAIL|share|unknown|=x" "$work/$name.log" | tail -4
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

# scan shift, one scan input cut
netlist=$work/scan_cut.v
SCAN_DB=$database SCAN_NETLIST=$work/scan_good.v openroad -no_splash -no_init -exit tests/scan_shift/write_netlist.tcl > "$work/scan_netlist.log" 2>&1
sed '0,/\.SI([^)]*)/s//.SI()/' "$work/scan_good.v" > "$netlist" 2> /dev/null
if [ -s "$netlist" ] && ! cmp -s "$work/scan_good.v" "$netlist"; then
  expect_failure scan_cut 'untraced, scan_out\[[0-9]+\] unknown' \
    python3 tests/scan_shift/scan_shift.py "$netlist" --work "$work/scan"
else
  bad_input_missing "no netlist with a scan connection cut from $database"
fi

# four-state run, mac_ready without its reset
source=$work/xcheck_source
mkdir -p "$source"
cp -r rtl "$source/"
sed -i "/^ *mac_ready <= 1'b0;/d" "$source/rtl/pcs_mac_in.sv"
if ! cmp -s rtl/pcs_mac_in.sv "$source/rtl/pcs_mac_in.sv"; then
  expect_failure xcheck_reset 'mac_ready=x' bash tests/xcheck/xcheck.sh "$work/xcheck" "$source"
else
  bad_input_missing "the reset of mac_ready was not found in rtl/pcs_mac_in.sv"
fi

# clock switch, enables without the interlock
source=$work/clock_switch_source
mkdir -p "$source"
cp -r rtl "$source/"
sed -i -e 's/^\( *assign sys_request = !select\) && !pma_selected;/\1;/' \
  -e 's/^\( *assign pma_request = select\) && !sys_enable;/\1;/' "$source/rtl/pcs_clock_switch.sv"
if grep -q '^ *assign sys_request = !select;' "$source/rtl/pcs_clock_switch.sv" &&
    grep -q '^ *assign pma_request = select;' "$source/rtl/pcs_clock_switch.sv"; then
  expect_failure clock_switch_interlock 'clk_core (high|low) phase of 0\.[0-4]' \
    bash tests/clock_switch/clock_switch.sh "$work/clock_switch" "$source"
else
  bad_input_missing "the interlock was not found in rtl/pcs_clock_switch.sv"
fi

# clock switch, clk_pma enable synchronized on the rising edge
source=$work/clock_switch_rising
mkdir -p "$source"
cp -r rtl "$source/"
perl -0pi -e "s/\\.FALLING(\\s+)\\(1'b1\\),(\\s+\\.RESET_VALUE\\s+\\(1'b0\\))/.FALLING\\1(1'b0),\\2/" "$source/rtl/pcs_clock_switch.sv"
if ! cmp -s rtl/pcs_clock_switch.sv "$source/rtl/pcs_clock_switch.sv"; then
  expect_failure clock_switch_select 'pma_selected changed 0\.[0-5]|clk_core rose 0\.[0-5][0-9]* ns after pma_selected' \
    bash tests/clock_switch/clock_switch.sh "$work/clock_switch_select" "$source"
else
  bad_input_missing "the falling-edge clk_pma synchronizer was not found in rtl/pcs_clock_switch.sv"
fi

# SLVT share, cells swapped to just over the limit
swapped=$work/slvt_swapped.odb
SLVT_DB=$database SLVT_SWAPPED_DB=$swapped SLVT_TARGET_PCT=33 \
  openroad -no_splash -no_init -exit tests/slvt_share/swap_to_slvt.tcl > "$work/slvt_swap.log" 2>&1
if [ -s "$swapped" ]; then
  expect_failure slvt_swapped 'SLVT share 3[3-9]\.' \
    env SLVT_DB="$swapped" openroad -no_splash -no_init -exit tests/slvt_share/slvt_share.tcl
else
  bad_input_missing "no database with cells swapped to SLVT from $database"
fi

# corner and line-end spacing: five corner gaps under 20 nm and two line-end gaps
# (tests/cases/corner_spacing_cases.py); the same wires spaced to the rules must pass
cases=$work/corner_spacing
python3 tests/cases/corner_spacing_cases.py "$cases" > "$work/corner_cases.log" 2>&1
if [ -s "$cases/corner_bad.gds" ] && [ -s "$cases/corner_good.gds" ]; then
  expect_failure corner_gaps 'corner spacing FAIL: 7 violations' \
    python3 tests/corner_spacing/corner_spacing.py "$cases/corner_bad.gds"
  echo "== corner_spaced"
  if python3 tests/corner_spacing/corner_spacing.py "$cases/corner_good.gds" > "$work/corner_spaced.log" 2>&1 &&
      grep -q 'corner spacing PASS: 0 violations' "$work/corner_spaced.log"; then
    echo "passed: corner_spaced (the good layout)"
  else
    echo "MISSED: the corner spacing check did not pass the good layout, see $work/corner_spaced.log"
    missed=$((missed + 1))
  fi
else
  bad_input_missing "tests/cases/corner_spacing_cases.py wrote no layouts, see $work/corner_cases.log"
fi

echo "bad inputs caught: $caught, missed: $missed"
[ "$missed" -eq 0 ]
