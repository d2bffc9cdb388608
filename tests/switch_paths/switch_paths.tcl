# The glitch-free multiplexer's enables against their half-period budget, in one mode at one corner.
#
# pma_selected (u_clock_switch/u_pma_enable/Y) and the clk_sys gate's enable leave their synchronizers on the
# falling edge of their own clock, and every load takes them on a rising edge: under that clock half a period
# later, so that the clk_core registers behind the switch, the read side of the FIFO and the gates themselves
# all see the new value at the same edge. The sign-off modes hold both enables at their steady values by case
# analysis. This reads a mode's constraints as committed, frees pma_selected and the open gate's enable, closes
# the other gate at its own enable instead, and prints the worst setup and hold slack of those paths for each
# capture clock: FUNC_LINE times pma_selected's clk_core loads, clk_core being clk_pma there, and FUNC_SYS its
# clk_pma loads and the clk_sys gate's enable.
#
# It fails when a mode has no such path (the constraints hide them), when a slack is negative, or when the
# database, the parasitics or a report is missing. SWITCH_MAX_DELAY, for the negative check, puts a
# set_max_delay of that many ps on the paths through pma_selected, below what they take.
set kit $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set reports $::env(FLOW_REPORTS)
set process [dict get {slow SS fast FF} $corner]

source flow/read_corner.tcl
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc sdc/pcs_tx_[string tolower $mode].sdc
unset_case_analysis [get_pins u_clock_switch/u_pma_enable/Y]
if {$mode eq "FUNC_SYS"} {
  unset_case_analysis [get_pins u_clock_switch/u_gate_sys/u_icg/ENA]
  set_case_analysis 0 [get_pins u_clock_switch/u_gate_pma/u_icg/ENA]
}
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set parasitics extracted
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}
set_propagated_clock [all_clocks]

set pma_selected [get_pins u_clock_switch/u_pma_enable/Y]
set sys_gate [get_pins u_clock_switch/u_gate_sys/u_icg/ENA]
if {[llength $pma_selected] != 1 || [llength $sys_gate] != 1} {
  puts "switch paths FAIL: the multiplexer's pins are not in [file tail $::env(FLOW_DB)]"
  exit 1
}
if {[info exists ::env(SWITCH_MAX_DELAY)]} {
  set_max_delay $::env(SWITCH_MAX_DELAY) -through $pma_selected
}
# a bad input for the negative check, read after the mode's constraints
if {[info exists ::env(SWITCH_EXTRA)]} {
  source $::env(SWITCH_EXTRA)
}

# pma_selected's loads in both modes; the clk_sys gate where its clock runs through it (FUNC_SYS)
set groups [list pma_selected [list -through $pma_selected]]
if {$mode eq "FUNC_SYS"} {
  lappend groups sys_enable [list -to $sys_gate]
}

set table [open $reports/$mode.$corner.switch w]
puts $table "switch paths, mode $mode, $corner corner, $parasitics parasitics"
puts $table [format "%-12s %-5s %-9s %6s %9s  %s" enable check capture paths "slack ps" verdict]
set status 0
foreach {name selection} $groups {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst [dict create]
    set count [dict create]
    foreach path $paths {
      set clock [$path target_clk]
      set capture [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set slack [sta::time_sta_ui [$path slack]]
      dict incr count $capture
      if {![dict exists $worst $capture] || $slack < [dict get $worst $capture]} {
        dict set worst $capture $slack
      }
    }
    if {[dict size $worst] == 0} {
      puts $table [format "%-12s %-5s %-9s %6s %9s  FAIL (no path)" $name $check - 0 -]
      set status 1
      continue
    }
    dict for {capture slack} $worst {
      set verdict [expr {$capture eq "unclocked" || $slack < 0 ? "FAIL" : "pass"}]
      if {$verdict eq "FAIL"} {
        set status 1
      }
      puts $table [format "%-12s %-5s %-9s %6d %9.1f  %s" $name $check $capture [dict get $count $capture] $slack $verdict]
    }
    report_checks -path_delay $side {*}$selection -group_path_count 2 -digits 1 > $reports/$mode.$corner.$name.$check.rpt
  }
}
close $table
puts [exec cat $reports/$mode.$corner.switch]
exit $status
