# Functional ECO on the routed database: the changed registers' cones from the patched netlist are copied in,
# the gates that they leave without loads are removed, the new cells go into fill space next to the cone with
# every start cell fixed, and only the nets whose pins changed are routed again.
package require json
source flow/eco_route.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_REPORTS)
set file [open $::env(ECO_CONE)]
set cone [json::json2dict [read $file]]
close $file

proc odb_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc kit_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "no master $name"
  }
  return $master
}

# start state, for the counts at the end
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
eco_route_begin

# new cells: added registers under their own names, gates as eco_gate_N
set created [dict create]
set added {}
set index 0
dict for {name entry} [dict get $cone cells] {
  set inst [odb::dbInst_create $block [kit_master [dict get $entry type]] eco_gate_$index]
  dict set created $name $inst
  lappend added $inst
  incr index
}
dict for {name entry} [dict get $cone changed] {
  if {[dict get $entry added]} {
    set inst [odb::dbInst_create $block [kit_master [dict get $entry type]] $name]
    dict set created $name $inst
    lappend added $inst
  }
}

# a net for each output of a new cell
set touched {}
set net_index 0
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial]} {
      set net [odb::dbNet_create $block eco_net_$net_index]
      $iterm connect $net
      lappend touched $net
      incr net_index
    }
  }
}

# The database net that a cone input reads. A register or port of the start design gives its own net,
# an input port the net behind its input buffer, a constant a tie cell of its own.
proc source_net {driver} {
  global block created added touched
  if {[dict exists $driver const]} {
    set value [dict get $driver const]
    set tie [odb::dbInst_create $block [kit_master [expr {$value eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] eco_tie_[llength $added]]
    lappend added $tie
    set net [odb::dbNet_create $block eco_tie_net_[llength $added]]
    [$tie findITerm [expr {$value eq "1" ? "H" : "L"}]] connect $net
    lappend touched $net
    return $net
  }
  if {[dict exists $driver port]} {
    set name [dict get $driver port]
    if {[dict get $driver bit] ne "null"} {
      append name "\[[dict get $driver bit]\]"
    }
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  set name [expr {[dict exists $driver register] ? [dict get $driver register] : [dict get $driver cell]}]
  if {[dict exists $created $name]} {
    set inst [dict get $created $name]
  } else {
    set inst [odb_instance $name]
    if {$inst eq "NULL"} {
      utl::error FLW 971 "no instance $name in the database"
    }
  }
  return [[$inst findITerm [dict get $driver pin]] getNet]
}

# cone gates' inputs
dict for {name entry} [dict get $cone cells] {
  set inst [dict get $created $name]
  dict for {pin driver} [dict get $entry pins] {
    if {$pin in [dict get $entry outputs]} {
      continue
    }
    set net [source_net $driver]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
}

# Changed registers take their new drivers. A flop behind a scan multiplexer takes its data on the
# multiplexer's functional input. The old nets are remembered for the sweep.
set released {}
dict for {name entry} [dict get $cone changed] {
  set inst [dict get [dict merge [dict create $name [odb_instance $name]] $created] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "no register $name in the database"
  }
  set added_register [dict get $entry added]
  dict for {pin driver} [dict get $entry drivers] {
    set iterm [$inst findITerm $pin]
    if {$pin in {CLK}} {
      if {$added_register} {
        set like [odb_instance [dict get $entry clock_like]]
        $iterm connect [[$like findITerm CLK] getNet]
        lappend touched [[$like findITerm CLK] getNet]
        utl::info FLW 973 "$name: clock from the leaf of [dict get $entry clock_like]"
      }
      continue
    }
    if {$pin eq "D" && !$added_register} {
      set mux [odb_instance "${name}_scan_mux"]
      if {$mux ne "NULL"} {
        set iterm [$mux findITerm A1]
      }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend released $old
      lappend touched $old
    }
    set net [source_net $driver]
    $iterm connect $net
    lappend touched $net
    utl::info FLW 974 "$name/$pin: now from [dict values $driver]"
  }
}

# Each added register joins the scan chain of the register whose clock leaf it shares, right ahead of it.
# A flop with an asynchronous reset has no scan twin in the kit, so a multiplexer in front of D selects
# the scan input, as at the floorplan.
dict for {name entry} [dict get $cone changed] {
  if {![dict get $entry added]} {
    continue
  }
  set register [dict get $created $name]
  set neighbour [odb_instance [dict get $entry clock_like]]
  set neighbour_mux [odb_instance "[dict get $entry clock_like]_scan_mux"]
  if {$neighbour_mux ne "NULL"} {
    set scan_input [$neighbour_mux findITerm B1]
    set enable_low [[$neighbour_mux findITerm A2] getNet]
    set enable [[$neighbour_mux findITerm B2] getNet]
  } else {
    set scan_input [$neighbour findITerm SI]
    set enable [[$neighbour findITerm SE] getNet]
    set enable_low [[[odb_instance [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *_scan_mux] 0]] findITerm A2] getNet]
  }
  if {![string match DFFASRHQN* [[$register getMaster] getName]]} {
    utl::error FLW 979 "$name: no scan stitching for [[$register getMaster] getName]"
  }
  set mux [odb::dbInst_create $block [kit_master AO22x1_ASAP7_75t_L] "${name}_scan_mux"]
  set data [[$register findITerm D] getNet]
  [$register findITerm D] disconnect
  set scan_data [odb::dbNet_create $block "${name}_scan_d"]
  [$register findITerm D] connect $scan_data
  [$mux findITerm Y] connect $scan_data
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $enable_low
  [$mux findITerm B2] connect $enable
  set chain [$scan_input getNet]
  $scan_input disconnect
  [$mux findITerm B1] connect $chain
  $scan_input connect [[$register findITerm QN] getNet]
  dict set created "${name}_scan_mux" $mux
  lappend added $mux
  lappend touched $scan_data $chain $enable_low $enable [[$register findITerm QN] getNet]
  utl::info FLW 981 "$name: in the scan chain ahead of [dict get $entry clock_like]"
}

# Gates left without a load are removed, back through their inputs.
set removed {}
while {[llength $released] > 0} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend released [$iterm getNet]
      lappend touched [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  utl::info FLW 975 "removed [$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  set touched [lsearch -all -inline -not -exact $touched $net]
  odb::dbNet_destroy $net
}

# Every new cell starts at the register whose cone it serves, an added register at the register whose clock
# leaf it shares, and is legalized into the fill space nearest to it.
set targets [dict create]
dict for {name entry} [dict get $cone changed] {
  set anchor [odb_instance [expr {[dict get $entry added] ? [dict get $entry clock_like] : $name}]]
  set location [$anchor getLocation]
  if {[dict get $entry added]} {
    dict set targets $name $location
  }
  set walk [dict values [dict get $entry drivers]]
  while {[llength $walk] > 0} {
    set driver [lindex $walk 0]
    set walk [lrange $walk 1 end]
    if {![dict exists $driver cell] || ![dict exists $cone cells [dict get $driver cell]]
        || [dict exists $targets [dict get $driver cell]]} {
      continue
    }
    set gate [dict get $driver cell]
    dict set targets $gate $location
    lappend walk {*}[dict values [dict get $cone cells $gate pins]]
  }
}
dict for {name location} $targets {
  set inst [dict get $created $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "NONE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[[$other getInst] getPlacementStatus] ne "NONE"} {
        $inst setLocation {*}[[$other getInst] getLocation]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
eco_place $added
set changed_cells $added
dict for {name entry} [dict get $cone changed] {
  if {![dict get $entry added]} {
    lappend changed_cells [odb_instance $name]
  }
}
set routed [eco_route_end $touched $changed_cells]

# counts
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
    utl::warn FLW 977 "$name moved"
  }
}
set report [open $reports/eco_function.txt w]
puts $report "cells added: [llength $added]"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "gates removed: [llength $removed]"
foreach entry $removed {
  puts $report "  $entry"
}
puts $report "fill cells removed: [dict get $routed fill_removed]"
puts $report "start cells moved: $moved"
puts $report "nets rerouted: [dict get $routed rerouted] ([dict get $routed released] of them only because their wiring ran over a changed pin)"
close $report
write_db $::env(FLOW_ECO_DB)

# parasitics of the patched routing for the repair stages that follow
set kit $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(FLOW_ECO_SPEF)
utl::info FLW 978 "[llength $added] cells added, [llength $removed] gates removed, $moved start cells moved"
