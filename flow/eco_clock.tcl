# A register file whose two clock pins hang on one leaf of the tree adds 50 fF to it, which took that
# leaf's flops to 84 ps of clock slew at the typical corner. The register file gets a leaf buffer of its own,
# driven from the net above that leaf, placed in the filler gap nearest the leaf buffer, and routed by
# incremental global and detailed routing.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_SL]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# filler cells in one row, right of x, that leave room for width
proc filler_gap {row_y x width} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_y == $row_y && $inst_x >= $x && [is_filler $inst]} {
      lappend fillers [list $inst_x $inst]
    }
  }
  set fillers [lsort -integer -index 0 $fillers]
  set start ""
  set end 0
  set run {}
  foreach entry $fillers {
    lassign $entry inst_x inst
    if {$start eq "" || $inst_x != $end} {
      set start $inst_x
      set run {}
    }
    lappend run $inst
    set end [expr {$inst_x + [[$inst getMaster] getWidth]}]
    if {$end - $start >= $width} {
      return [list $start $run]
    }
  }
  return ""
}

# the filler and decap cells that the flow placed, to fill the gaps again afterwards
set fill_cells {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fill_cells [[$inst getMaster] getName]
  }
}
set fill_cells [lsort -unique $fill_cells]

set touched {}
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wclk [[$inst findITerm wclk] getNet]
  set rclk [[$inst findITerm rclk] getNet]
  if {$wclk eq "NULL" || $wclk ne $rclk} {
    continue
  }

  # leaf buffer and the net above it
  set leaf_driver [[driver $wclk] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  lassign [$leaf_driver getLocation] leaf_x leaf_y

  # room in the leaf buffer's row or the rows next to it
  set width [$buffer_master getWidth]
  set row_height [$buffer_master getHeight]
  set gap ""
  foreach offset {0 1 -1 2 -2 3 -3} {
    set gap [filler_gap [expr {$leaf_y + $offset * $row_height}] [expr {$leaf_x - 20000}] $width]
    if {$gap ne ""} {
      set row_y [expr {$leaf_y + $offset * $row_height}]
      break
    }
  }
  if {$gap eq ""} {
    utl::error FLW 950 "no filler gap near [$leaf_driver getName] for the clock buffer of [$inst getName]"
  }
  lassign $gap gap_x fillers
  set orient [[lindex $fillers 0] getOrient]
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }

  set name "clkbuf_regfile_$added"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setOrient $orient
  $buffer setLocation $gap_x $row_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_regfile_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm wclk] disconnect
  [$inst findITerm rclk] disconnect
  [$inst findITerm wclk] connect $net
  [$inst findITerm rclk] connect $net
  lappend touched $parent $wclk $net
  utl::info FLW 951 [format "%s: clock pins moved from %s to %s at (%.3f, %.3f)" [$inst getName] [$wclk getName] \
    [$net getName] [ord::dbu_to_microns $gap_x] [ord::dbu_to_microns $row_y]]
  incr added
}
utl::info FLW 952 "$added register files on a clock buffer of their own"

global_connect
check_placement -verbose

# routing of the three nets that each move touched
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_clock_drc.rpt -verbose 1 -drc_report_iter_step 5

# gaps left by the removed fillers
filler_placement $fill_cells
check_placement -verbose
write_db $::env(FLOW_ECO_DB)
