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

set block [ord::get_db_block]

# the delay buffers in a row behind a driver, nearest it first
proc delay_chain {net} {
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# the buffers at the end of a chain come off, their loads going to the net ahead of them
proc remove_tail {chain count} {
  if {$count <= 0} {
    return
  }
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

# instances clocked from a net, through the tree's buffers
proc clocked_below {net} {
  set found [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

# clk_core's own pad
# The tree builder also pads clk_core's register branch with delay buffers, behind the glitch-free mux's OR gate,
# up to its estimate of the gated branches (the data-side clock gates and their subtrees). That pad is also
# part of scan_clk's path to every clk_core register in SHIFT. Buffers come off its end while the register
# branch's latest sink stays within half a buffer of the gated branches' latest, so that neither branch sets
# clk_core's insertion alone. It is done once, in FUNC_SYS, ahead of the partner's trim, which then counts from
# the trimmed clk_core.
if {$mode eq "FUNC_SYS"} {
  set core_chain [delay_chain [[[$block findInst u_clock_switch/u_or] findITerm Y] getNet]]
  if {[llength $core_chain]} {
    set behind [clocked_below [[[lindex $core_chain end] findITerm Y] getNet]]
    set pad_latest {}
    set other_latest {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      if {[dict exists $behind [get_full_name [$pin instance]]]} {
        lappend pad_latest $time
      } else {
        lappend other_latest $time
      }
    }
    if {![llength $pad_latest] || ![llength $other_latest]} {
      utl::error FLW 939 "clk_core pad: [llength $pad_latest] sinks behind it, [llength $other_latest] elsewhere"
    }
    set pad_latest [tcl::mathfunc::max {*}$pad_latest]
    set other_latest [tcl::mathfunc::max {*}$other_latest]
    set core_excess [expr {$pad_latest - $other_latest}]
    set core_count [expr {min([llength $core_chain], max(0, int(round($core_excess / 21.0))))}]
    remove_tail $core_chain $core_count
    utl::info FLW 938 [format "clk_core: register branch's latest sink %.1f ps, gated branches' %.1f ps, %d of %d delay buffers removed" \
      $pad_latest $other_latest $core_count [llength $core_chain]]
    if {$core_count > 0} {
      estimate_parasitics -placement
    }
  } else {
    utl::info FLW 938 "clk_core: no delay buffers behind the glitch-free mux"
  }
}

# the delay buffers in a row behind the test mux, nearest the mux first
set chain [delay_chain [[[$block findInst $mux] findITerm Y] getNet]]

# The tree builder pads the partner's register tree with delay buffers up to its own estimate of clk_core's
# latency. By the mode's constraints, which sign-off reads, the partner then arrives 10 to 70 ps after
# clk_core's registers at the slow corner. Buffers come off the end of the pad until it arrives about 45 ps
# before them. The spread of both trees then stays within the crossing skew target (39 and 51 ps at the
# tree stage), and in SHIFT, where scan_clk reaches the partner's registers through the same pad, their
# insertion comes closest to the scan_clk target.
set step 21.0
set excess [expr {[mean_latency $partner] - [mean_latency clk_core] + 45.0}]
set count [expr {min([llength $chain], max(0, int(round($excess / $step))))}]
remove_tail $chain $count
utl::info FLW 933 [format "%s: %s registers %.1f ps behind clk_core, %d of %d delay buffers removed" $mode $partner $excess $count [llength $chain]]
write_db $::env(FLOW_DB)
