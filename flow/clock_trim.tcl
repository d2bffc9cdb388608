set kit $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLOW_MODE)
set partner [dict get {FUNC_SYS clk_sys FUNC_LINE clk_pma} $mode]
set mux [dict get {FUNC_SYS u_test_mux_sys/u_mux FUNC_LINE u_test_mux_pma/u_mux} $mode]

set process SS
source flow/read_corner.tcl
read_db $::env(FLOW_DB)
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The constraints come after the parasitics: the clocks must be propagated when the parasitics are estimated,
# or the clock nets get none.
set ::clock_tree_built 1
read_sdc sdc/pcs_tx_[string tolower $mode].sdc
set_propagated_clock [all_clocks]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc mean_latency {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  return [mean $times]
}

# the delay buffers in a row behind the test mux, nearest the mux first
set block [ord::get_db_block]
set chain {}
set net [[[$block findInst $mux] findITerm Y] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}

# The tree builder pads the partner's register tree with delay buffers up to its own estimate of clk_core's
# latency. By the mode's constraints, which sign-off reads, the partner then arrives 10 to 70 ps after
# clk_core's registers at the slow corner. Buffers come off the end of the pad until it arrives about 45 ps
# before them. The spread of both trees then stays within the crossing skew target (39 and 51 ps at the
# tree stage), and in SHIFT, where scan_clk reaches the partner's registers through the same pad, their
# insertion comes closest to the scan_clk target.
set step 21.0
set excess [expr {[mean_latency $partner] - [mean_latency clk_core] + 45.0}]
set count [expr {min([llength $chain], max(0, int(round($excess / $step))))}]
if {$count > 0} {
  foreach buffer [lrange $chain end-[expr {$count - 1}] end] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
utl::info FLW 933 [format "%s: %s registers %.1f ps behind clk_core, %d of %d delay buffers removed" $mode $partner $excess $count [llength $chain]]
write_db $::env(FLOW_DB)
