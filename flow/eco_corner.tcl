# Corner-spacing repair on an ECO's routed database, in a session of its own.
#
# The ECO's router holds every other net as special wiring and does not hold its new wires to the corner-to-corner
# spacing (the layer rules' LEF58_CORNERSPACING, 20 nm on M2 and M3) against them; the router's checker, run here in
# a fresh session where every net is regular, shows those places (eco_check_rerouted in flow/eco_route.tcl). At
# each marker two line ends on neighbouring tracks stop short of each other in projection, a few nm apart along
# the track. The repair lengthens the end of the routed net's wire along its track by a patch (a RECT in its
# wiring) until it overlaps the other end by 1 nm, so that the two ends run side by side at the track spacing and
# no convex corner faces the other shape diagonally. The other net keeps its wiring.
#
# A marker that this cannot mend (another rule, a place where the routed net's end is not found, or a place that
# an earlier pass patched already) stops the stage: the script then changes nothing and prints the marker. The
# database is written only with patches, and the next pass, a fresh session again, checks them: a patch that
# runs into other metal shows there as a new marker.
#
# FLOW_DB in, FLOW_ECO_DB out, FLOW_REPORTS for the checker's report, ECO_ROUTED_NETS (one net name a line, written
# by eco_route_end) for the nets that the ECO routed; ECO_PATCHES names a file that collects the patches of every
# pass (net layer x1 y1 x2 y2, in database units), so that a place is patched once.
source flow/eco_route.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set changed [eco_read_routed_nets $::env(ECO_ROUTED_NETS)]

set earlier {}
if {[file exists $::env(ECO_PATCHES)]} {
  set file [open $::env(ECO_PATCHES)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 6} {
      lappend earlier $line
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 926 "unparsed line in $::env(ECO_PATCHES): $line"
    }
  }
  close $file
}

set tag corner
if {[info exists ::env(ECO_ROUTE_TAG)]} {
  set tag $::env(ECO_ROUTE_TAG)
}
set markers [eco_check_rerouted $changed $::env(FLOW_REPORTS)/eco_corner_$tag.rpt]
if {[llength $markers] == 0} {
  utl::info FLW 927 "corner repair: no checker marker on the routed nets, database left as it is"
  exit 0
}

# The metal of a net on one layer as boxes {x1 y1 x2 y2}: wire segments and via enclosures from the wire walk, and
# the wiring's patches (RECT), which the walk does not return, from a DEF of the net.
proc net_boxes {net layer} {
  set boxes {}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set walker [odb::new_dbWirePathItr]
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  global net_patches
  if {[dict exists $net_patches [$net getName]]} {
    foreach patch [dict get $net_patches [$net getName]] {
      if {[lindex $patch 0] eq $layer} {
        lappend boxes [lrange $patch 1 4]
      }
    }
  }
  return $boxes
}

# the wiring's patches of every net, from the database's own DEF
set net_patches [eco_read_patches $::env(FLOW_REPORTS)/eco_corner_$tag.def]

# whether two boxes share area (touching edges do not count)
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# A patch for each marker: the routed net's box whose corner is a corner of the marker and which lies outside it
# is lengthened along the layer's direction across the marker and 1 nm beyond.
set plans {}
set failed 0
foreach marker $markers {
  lassign $marker type layer mx1 my1 mx2 my2 names
  set where "$type on $layer at ($mx1, $my1) - ($mx2, $my2), nets $names"
  if {$type ne "Corner Spacing"} {
    utl::warn FLW 928 "corner repair: not a corner-spacing marker: $where"
    incr failed
    continue
  }
  set tech_layer [$tech findLayer $layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  lassign [list [expr {round($mx1 * $dbu)}] [expr {round($my1 * $dbu)}] [expr {round($mx2 * $dbu)}] \
    [expr {round($my2 * $dbu)}]] x1 y1 x2 y2
  set plan {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $changed $net] || [llength $plan] > 0} {
      continue
    }
    foreach box [net_boxes $net $layer] {
      lassign $box bx1 by1 bx2 by2
      # along the track: the box ends at one side of the marker, on the far side of it from the other net
      if {$horizontal} {
        set across_ok [expr {($by2 == $y1 || $by1 == $y2)}]
        if {!$across_ok} {
          continue
        }
        if {$bx2 == $x1} {
          set patch [list [expr {max($bx1, $bx2 - 5 * $dbu / 1000)}] $by1 [expr {$x2 + $dbu / 1000}] $by2]
        } elseif {$bx1 == $x2} {
          set patch [list [expr {$x1 - $dbu / 1000}] $by1 [expr {min($bx2, $bx1 + 5 * $dbu / 1000)}] $by2]
        } else {
          continue
        }
      } else {
        set across_ok [expr {($bx2 == $x1 || $bx1 == $x2)}]
        if {!$across_ok} {
          continue
        }
        if {$by2 == $y1} {
          set patch [list $bx1 [expr {max($by1, $by2 - 5 * $dbu / 1000)}] $bx2 [expr {$y2 + $dbu / 1000}]]
        } elseif {$by1 == $y2} {
          set patch [list $bx1 [expr {$y1 - $dbu / 1000}] $bx2 [expr {min($by2, $by1 + 5 * $dbu / 1000)}]]
        } else {
          continue
        }
      }
      set plan [list $net $layer {*}$patch]
      break
    }
  }
  if {[llength $plan] == 0} {
    utl::warn FLW 928 "corner repair: no end of a routed net found at $where"
    incr failed
    continue
  }
  lassign $plan net layer px1 py1 px2 py2
  foreach old $earlier {
    if {[lindex $old 0] eq [$net getName] && [lindex $old 1] eq $layer && [overlaps [lrange $old 2 5] [lrange $plan 2 5]]} {
      utl::warn FLW 928 "corner repair: [$net getName] was patched here in an earlier pass: $where"
      incr failed
      set plan {}
      break
    }
  }
  if {[llength $plan] == 0} {
    continue
  }
  lappend plans [list $plan $where]
}
if {$failed > 0} {
  utl::error FLW 929 "corner repair: $failed of [llength $markers] markers cannot be mended by lengthening a routed end"
}

set encoder [odb::dbWireEncoder]
set file [open $::env(ECO_PATCHES) a]
foreach entry $plans {
  lassign $entry plan where
  lassign $plan net layer px1 py1 px2 py2
  set cx [expr {($px1 + $px2) / 2}]
  set cy [expr {($py1 + $py2) / 2}]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $cx $cy
  $encoder addRect [expr {$px1 - $cx}] [expr {$py1 - $cy}] [expr {$px2 - $cx}] [expr {$py2 - $cy}]
  $encoder end
  puts $file [list [$net getName] $layer $px1 $py1 $px2 $py2]
  utl::info FLW 945 "corner repair: [$net getName] lengthened on $layer by ([expr {$px1 / double($dbu)}], [expr {$py1 / double($dbu)}]) - ([expr {$px2 / double($dbu)}], [expr {$py2 / double($dbu)}]) for $where"
}
close $file
utl::info FLW 946 "corner repair: [llength $plans] patches"
write_db $::env(FLOW_ECO_DB)
