set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set process [dict get {slow SS fast FF} $corner]

# the specification's clock targets in ps; a test passes tighter ones
set insertion_limit 350.0
set core_insertion_limit 420.0
set skew_limit 80.0
foreach {name variable} {FLOW_INSERTION_LIMIT insertion_limit FLOW_CORE_INSERTION_LIMIT core_insertion_limit FLOW_SKEW_LIMIT skew_limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

source flow/read_corner.tcl
read_db $::env(FLOW_DB)
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# the mode's constraints as sign-off reads them, after the parasitics and with the tree built
set ::clock_tree_built 1
read_sdc sdc/pcs_tx_[string tolower $mode].sdc
set_propagated_clock [all_clocks]

# SHIFT has scan_clk alone, and no crossing
set partner [dict get {FUNC_SYS clk_sys FUNC_LINE clk_pma SHIFT {}} $mode]

# Latency at each register and register file clock pin: the active edge, midway between early and late,
# as the port budgets count it.
set latency [dict create]
set latency_of [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    dict lappend latency $clock $time
    dict set latency_of $clock [get_full_name [$pin instance]] $time
  }
}

set failed 0
set rows {}
proc row {item value limit} {
  global failed rows
  set verdict ok
  if {$value > $limit} {
    set verdict FAIL
    set failed 1
  }
  lappend rows [format "%-9s %-5s %-34s %8.1f %8.1f  %s" $::mode $::corner $item $value $limit $verdict]
}

# insertion delay and skew in each domain
foreach clock [lsort [dict keys $latency]] {
  set times [dict get $latency $clock]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set limit [expr {$clock eq "clk_core" ? $core_insertion_limit : $insertion_limit}]
  row "$clock insertion ([llength $times] sinks)" $latest $limit
  row "$clock skew" [expr {$latest - $earliest}] $skew_limit
}

# clk_core against its synchronous partner, over every register pair that a timed path joins
set worst 0.0
set pairs 0
set sides [expr {$partner eq "" ? {} : [list clk_core $partner $partner clk_core]}]
foreach {from to} $sides {
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 100000 -endpoint_path_count 10] {
    set pins [[$path_end path] pins]
    set capture [get_full_name [[lindex $pins 0] instance]]
    set launch ""
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $latency_of $from $name]} {
        set launch $name
      }
    }
    if {$launch eq "" || ![dict exists $latency_of $to $capture]} {
      continue
    }
    set skew [expr {abs([dict get $latency_of $from $launch] - [dict get $latency_of $to $capture])}]
    set worst [expr {max($worst, $skew)}]
    incr pairs
  }
}
if {$partner ne "" && $pairs == 0} {
  set failed 1
  lappend rows [format "%-9s %-5s %-34s %8s %8.1f  %s" $mode $corner "clk_core to $partner crossing" none $skew_limit FAIL]
} elseif {$partner ne ""} {
  row "clk_core to $partner ($pairs pairs)" $worst $skew_limit
}

set report [open $::env(FLOW_REPORTS)/$mode.$corner.clocks w]
foreach line $rows {
  puts $line
  puts $report $line
}
close $report
exit $failed
