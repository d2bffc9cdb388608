# Hold repair on the routed database by threshold-voltage swaps, which keep every footprint and wire, and
# delay buffers, routed incrementally, where the swaps are not enough.
# A path under its margin gets one data cell a round one flavour slower (SLVT to LVT to RVT), nearest
# its endpoint first, where the fast corner's setup slack through the cell leaves room for the slow corner.
set kit $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLOW_MODE)
source flow/eco_route.tcl
set corner fast
set process FF
set reports $::env(FLOW_REPORTS)

source flow/read_corner.tcl
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc sdc/pcs_tx_[string tolower $mode].sdc
read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]

# Sign-off's hold slack came out about 1 ps below the flow's between registers (r11), and up to 5.5 ps
# below it on paths from input ports (r12), where its mean clock arrival picks another reference register.
set register_margin 3.0
set port_margin 8.0
set setup_room 500.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc odb_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Paths under their margin, each as its endpoint, slack and the output pins of its data cells from the
# endpoint back, never the clock tree behind the startpoint. The paths go stale at the first swap or
# setup query, so nothing else is read from them.
proc short_paths {} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::port_margin] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pins {}
    set from_port 0
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port]} {
        set from_port 1
        break
      }
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [odb_instance [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        break
      }
      lappend pins $pin
    }
    if {$from_port || $slack < $::register_margin} {
      lappend short [list [get_full_name [$path_end pin]] [format %.1f $slack] $pins $from_port]
    }
  }
  return $short
}

report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_$mode.before.rpt
set db [ord::get_db]
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set short [short_paths]
  if {[llength $short] == 0} {
    break
  }

  set candidates {}
  foreach entry $short {
    lassign $entry endpoint slack pins
    set cells {}
    foreach pin $pins {
      lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_property $pin slack_max]]
    }
    lappend candidates [list $endpoint $slack $cells]
  }

  set touched {}
  foreach candidate $candidates {
    lassign $candidate endpoint slack cells
    foreach cell $cells {
      lassign $cell inst setup_slack
      set odb_inst [odb_instance $inst]
      set master [$odb_inst getMaster]
      if {[$master getType] ne "CORE" || $inst in $touched || $setup_slack < $setup_room} {
        continue
      }
      set name [$master getName]
      if {![regexp {_ASAP7_75t_S?L$} $name flavour]} {
        continue
      }
      set target [string map [list $flavour [dict get $slower $flavour]] $name]
      set new_master [$db findMaster $target]
      if {$new_master eq "NULL"} {
        continue
      }
      $odb_inst swapMaster $new_master
      lappend touched $inst
      incr swapped
      utl::info FLW 961 "$mode: $inst $name to $target, endpoint $endpoint at $slack ps"
      break
    }
  }
  if {[llength $touched] == 0} {
    break
  }
}
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_$mode.after.rpt

# Delay buffers for the endpoints that the swaps left under their margin
# Each such endpoint gets a chain of RVT BUFx2 cells right ahead of its pin, one for every 10 ps short (the
# cell gives 12 to 16 ps at the fast corner), placed at the endpoint's register and routed incrementally.
set buffer_delay 10.0
set left [short_paths]
if {[llength $left] > 0} {
  set block [ord::get_db_block]
  eco_route_begin

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set touched {}
  set added {}
  set index 0
  foreach entry $left {
    lassign $entry endpoint slack pins from_port
    set margin [expr {$from_port ? $port_margin : $register_margin}]
    set count [expr {int(ceil(($margin - $slack + 2.0) / $buffer_delay))}]
    set register [odb_instance [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
    set iterm [$register findITerm [file tail $endpoint]]
    set net [$iterm getNet]
    lassign [$register getLocation] x y
    $iterm disconnect
    lappend touched $net
    set input $net
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $buffer_master hold_eco_$index]
      set output [odb::dbNet_create $block hold_eco_net_$index]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      lappend touched $output
      set input $output
      incr index
    }
    $iterm connect $input
    utl::info FLW 969 "$mode: $endpoint at $slack ps, $count delay buffers ahead of it"
  }

  eco_place $added
  eco_route_end $touched $added

  # the changed routing's parasitics, for this check and the modes after this one
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $::env(FLOW_ECO_SPEF)
  read_spef $::env(FLOW_ECO_SPEF)
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_$mode.buffered.rpt
  set left [short_paths]
}
write_db $::env(FLOW_ECO_DB)
utl::info FLW 962 "$mode: $swapped cells swapped"
if {[llength $left] > 0} {
  lassign [lindex $left 0] endpoint slack
  utl::error FLW 963 "$mode: [llength $left] endpoints under their hold margin ($register_margin ps between registers, $port_margin ps from ports), first $endpoint at $slack ps"
}
utl::info FLW 964 "$mode: every hold slack over its margin"
