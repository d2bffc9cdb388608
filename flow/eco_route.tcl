# Placement and routing of a few new cells on a routed database, shared by the hold and functional ECOs.
# The fill goes before routing, as in the flow, and each fill cell comes back afterwards under its own name
# and in its own place unless a new cell now stands there. Only the new cells move in legalization. The
# router sees every other net's wiring as fixed special wiring, so that it routes only the changed nets,
# the nets whose wiring runs over a new or changed cell, and the nets of any violation that it leaves.

# The patches (RECT) in every net's wiring, read from a DEF of the database written to def_file and removed
# again: a dict from net name to a list of {layer x1 y1 x2 y2} in database units.
proc eco_read_patches {def_file} {
  set patches [dict create]
  write_def $def_file
  set file [open $def_file]
  set in_nets 0
  set net_name ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net_name $name
    }
    if {[regexp {(?:NEW|ROUTED|FIXED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $file
  file delete $def_file
  return $patches
}

# The nets named in a file, one name a line (ECO_ROUTED_NETS, written by eco_route_end), as a dict of nets; a
# name that the database does not have stops the session (FLW-0987).
proc eco_read_routed_nets {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set nets [dict create]
  foreach name [split [read $file] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 987 "$name, a routed net, is not in the database"
    }
    dict set nets $net 1
  }
  close $file
  return $nets
}

proc eco_route_begin {} {
  global eco_fill
  set block [ord::get_db_block]
  set eco_fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend eco_fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers

  # The router's patches (RECT in a net's wiring) are not among the shapes that the wire walk returns, so
  # they are read from the database's own DEF, to be held with the rest of each net's wiring.
  global eco_patches
  set eco_patches [eco_read_patches $::env(FLOW_REPORTS)/eco_start.def]
  utl::info FLW 988 "[dict size $eco_patches] nets with patches in their wiring"

  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
}

proc eco_place {added} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# whether a shape touches one of the boxes (area is their bounding box, or empty for none)
proc eco_near {x1 y1 x2 y2 area near} {
  if {[llength $area] == 0 || $x2 < [lindex $area 0] || $x1 > [lindex $area 2] || $y2 < [lindex $area 1]
      || $y1 > [lindex $area 3]} {
    return 0
  }
  foreach box $near {
    if {$x2 >= [lindex $box 0] && $x1 <= [lindex $box 2] && $y2 >= [lindex $box 1] && $y1 <= [lindex $box 3]} {
      return 1
    }
  }
  return 0
}

# Every net outside the given ones becomes special wiring, which the router routes around and leaves alone.
# A net with wiring inside one of the near boxes is released instead: its wires go, its guides stay, and the
# router takes it with the changed nets.
proc eco_hold_nets {changed near} {
  set block [ord::get_db_block]
  set wires [dict create]
  set released {}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set walker [odb::new_dbWirePathItr]
  set area {}
  if {[llength $near] > 0} {
    set area [lindex $near 0]
    foreach box $near {
      lassign $box x1 y1 x2 y2
      set area [list [expr {min($x1, [lindex $area 0])}] [expr {min($y1, [lindex $area 1])}] \
        [expr {max($x2, [lindex $area 2])}] [expr {max($y2, [lindex $area 3])}]]
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $changed $net] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set inside 0
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {!$inside && [eco_near $x1 $y1 $x2 $y2 $area $near]} {
          set inside 1
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] $x1 $y1 $x2 $y2 NONE
        }
      }
    }
    global eco_patches
    set patches {}
    if {[dict exists $eco_patches [$net getName]]} {
      set patches [dict get $eco_patches [$net getName]]
    }
    foreach patch $patches {
      if {!$inside && [eco_near {*}[lrange $patch 1 4] $area $near]} {
        set inside 1
      }
    }
    if {$inside} {
      odb::dbSWire_destroy $special
      odb::dbWire_destroy $wire
      lappend released $net
      continue
    }
    set tech [ord::get_db_tech]
    foreach patch $patches {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    set guides [eco_take_guides $net]
    $wire detach
    $net setSpecial
    dict set wires $net [list $wire $guides]
  }
  return [dict create wires $wires released $released]
}

# The router reads every net's guides, and a special net's stop it, so they are kept aside.
proc eco_take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

# held nets get their own wiring and guides back
proc eco_release_nets {wires} {
  set rect [odb::Rect]
  dict for {net entry} $wires {
    lassign $entry wire guides
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      $rect init $x1 $y1 $x2 $y2
      set copy [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $to_term
    }
  }
}

# The router's checker report as a list of markers: {type layer x1 y1 x2 y2 nets}, coordinates in microns.
proc eco_read_markers {report} {
  set markers {}
  set type ""
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> name]} {
      set type [string trim $name]
      set nets {}
    } elseif {[regexp {srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line \
                 -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer $x1 $y1 $x2 $y2 $nets]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|cells|instances|Inst|iterm|bterm|obs)} $line]} {
      utl::error FLW 999 "unparsed line in $report: $line"
    }
  }
  close $file
  return $markers
}

# The router sees the held nets as special wiring, and it does not hold its new wires to the corner spacing against
# them (the layer rules' corner-to-corner spacing); its checker, run in the routing session, keeps that view and
# does not show the faults either. In a session of its own, with every net regular, it does (flow/eco_check.tcl).
# A bare check also reports false markers at its tiles' edges: a marker counts only if a second check in a box of
# 3 um around it reports it again. Returns the markers that name a rerouted net, each with its nets.
proc eco_check_rerouted {changed report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area {}
  set names [dict create]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set walker [odb::new_dbWirePathItr]
  dict for {net value} $changed {
    dict set names [$net getName] 1
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[llength $area] == 0} {
          set area $box
        } else {
          set area [list [expr {min([lindex $area 0], [lindex $box 0])}] [expr {min([lindex $area 1], [lindex $box 1])}] \
            [expr {max([lindex $area 2], [lindex $box 2])}] [expr {max([lindex $area 3], [lindex $box 3])}]]
        }
      }
    }
  }
  if {[llength $area] == 0} {
    utl::error FLW 998 "no wiring on the rerouted nets to check"
  }
  lassign $area x1 y1 x2 y2
  set margin [expr {2 * $dbu}]
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $report
  set found {}
  set dropped 0
  set others 0
  set local [file rootname $report]_local.rpt
  foreach marker [eco_read_markers $report] {
    lassign $marker type layer mx1 my1 mx2 my2 nets
    set ours 0
    foreach name $nets {
      if {[dict exists $names $name]} {
        set ours 1
      }
    }
    if {!$ours} {
      incr others
      continue
    }
    set half [expr {round(1.5 * $dbu)}]
    set cx [expr {round(($mx1 + $mx2) / 2.0 * $dbu)}]
    set cy [expr {round(($my1 + $my2) / 2.0 * $dbu)}]
    drt::check_drc -box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] \
      -output_file $local
    set again 0
    foreach other [eco_read_markers $local] {
      lassign $other type2 layer2 ox1 oy1 ox2 oy2 nets2
      if {$type2 eq $type && $layer2 eq $layer && $ox1 <= $mx2 && $ox2 >= $mx1 && $oy1 <= $my2 && $oy2 >= $my1
          && [lsort $nets2] eq [lsort $nets]} {
        set again 1
      }
    }
    if {$again} {
      lappend found $marker
    } else {
      incr dropped
    }
  }
  file delete $local
  utl::info FLW 996 "checker on the rerouted nets: [llength $found] markers, $dropped not shown again in a box of their own, $others between held nets only"
  foreach marker $found {
    utl::info FLW 997 "marker: [lindex $marker 0] on [lindex $marker 1] at ([lindex $marker 2], [lindex $marker 3]), nets [lindex $marker 6]"
  }
  return $found
}

# touched: nets to route; cells: new or changed cells; boxes: further areas whose nets are routed again.
# ECO_SESSION_ROUNDS caps the router's rounds in this session. Where ECO_LEFT_NETS names a file, the nets and
# boxes of violations left after the last round are written to it for a session of its own (flow/eco_reroute.tcl),
# since a second round in the same session stopped on the router's view of the first (DRT-0218); without it
# they stop the stage.
proc eco_route_end {touched cells {boxes {}}} {
  global eco_fill
  set block [ord::get_db_block]
  set changed [dict create]
  foreach net $touched {
    dict set changed $net 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Wiring within half a micron of a new or changed cell is routed again too, since held wiring there can
  # leave a pin without access.
  set near {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend near [list [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]]
  }
  foreach box $boxes {
    lappend near $box
  }
  set rounds 3
  if {[info exists ::env(ECO_SESSION_ROUNDS)]} {
    set rounds $::env(ECO_SESSION_ROUNDS)
  }
  set released [dict create]
  set left_nets {}
  set left_boxes {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set held [eco_hold_nets $changed $near]
    foreach net [dict get $held released] {
      dict set changed $net 1
      dict set released $net 1
    }
    utl::info FLW 982 "round $round: [dict size [dict get $held wires]] nets held, [dict size $changed] to route"
    set report $::env(FLOW_REPORTS)/eco_route_drc_$round.rpt
    if {[info exists ::env(ECO_ROUTE_TAG)]} {
      set report $::env(FLOW_REPORTS)/eco_route_drc_$::env(ECO_ROUTE_TAG)_$round.rpt
    }
    foreach access_point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $access_point
    }
    detailed_route -droute_end_iter 20 -verbose 1 -output_drc $report
    eco_release_nets [dict get $held wires]

    # nets of the start design in the router's last violations are routed again in the next round
    set violations 0
    set more 0
    set left_nets {}
    set left_boxes {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
      if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        lappend left_boxes [list [expr {round(($x1 - 0.5) * $dbu)}] [expr {round(($y1 - 0.5) * $dbu)}] \
          [expr {round(($x2 + 0.5) * $dbu)}] [expr {round(($y2 + 0.5) * $dbu)}]]
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && $name ni $left_nets} {
          lappend left_nets $name
        }
        if {$net ne "NULL" && ![dict exists $changed $net]} {
          dict set changed $net 1
          dict set released $net 1
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          incr more
        }
      }
    }
    close $file
    utl::info FLW 983 "round $round: $violations violations, $more more nets to route"
    if {$violations == 0 || $more == 0} {
      break
    }
    set near {}
  }

  # the nets that this session routed, for the router's checker in a session of its own (flow/eco_check.tcl)
  if {[info exists ::env(ECO_ROUTED_NETS)]} {
    set file [open $::env(ECO_ROUTED_NETS) a]
    dict for {net value} $changed {
      puts $file [$net getName]
    }
    close $file
  }

  if {$violations > 0 && [info exists ::env(ECO_LEFT_NETS)]} {
    set file [open $::env(ECO_LEFT_NETS) w]
    puts $file [list nets $left_nets boxes $left_boxes]
    close $file
    utl::warn FLW 986 "$violations routing violations left after $rounds rounds, [llength $left_nets] nets for a new session"
  } elseif {$violations > 0} {
    utl::error FLW 984 "$violations routing violations left, see $report"
  } elseif {[info exists ::env(ECO_LEFT_NETS)]} {
    file delete $::env(ECO_LEFT_NETS)
  }

  utl::info FLW 985 "[dict size $changed] nets routed, [dict size $released] of them only because they ran over a changed pin"

  # The fill comes back where it stood. A fill cell that a new cell now overlaps stays out, and the sites
  # of it that are still free take one-site fillers of its row's orientation.
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped 0
  set gap_cells 0
  set gap_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
  set site [$gap_master getWidth]
  foreach entry $eco_fill {
    lassign $entry name master_name location orient
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set covers {}
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
          lappend covers $span
        }
      }
    }
    if {[llength $covers] == 0} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
      continue
    }
    incr dropped
    for {set step $x} {$step < $x_end} {incr step $site} {
      set taken 0
      foreach span $covers {
        if {[lindex $span 0] < $step + $site && [lindex $span 1] > $step} {
          set taken 1
        }
      }
      if {!$taken} {
        set inst [odb::dbInst_create $block $gap_master ${name}_gap_[expr {($step - $x) / $site}]]
        $inst setOrient $orient
        $inst setLocation $step $y
        $inst setPlacementStatus PLACED
        incr gap_cells
      }
    }
  }
  global_connect
  utl::info FLW 980 "$restored fill cells back in place, $dropped under new cells, $gap_cells one-site fillers beside them"
  return [dict create rerouted [dict size $changed] released [dict size $released] fill_removed $dropped]
}
