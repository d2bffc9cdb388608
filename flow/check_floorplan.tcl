set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}

source [file join [file dirname [info script]] scan_trace.tcl]

# flow settings
set config_file [file dirname [file normalize [info script]]]/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
  set config_file $::env(FLOW_CONFIG)
}
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name wanted} {CORE_UTILIZATION 50 CORE_ASPECT_RATIO 1.2 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
    fail "[file tail $config_file] sets $name to '[expr {[dict exists $settings $name] ? [dict get $settings $name] : {}}]', the plan wants $wanted"
  } else {
    pass "$name = $wanted"
  }
}

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.2) > 0.02} {
  fail [format "core is %.1f by %.1f um, aspect %.3f against 1.2" $core_width $core_height $aspect]
} else {
  pass [format "core %.1f by %.1f um, aspect %.3f" $core_width $core_height $aspect]
}

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
if {$utilization < 45.0 || $utilization > 65.0} {
  fail [format "utilization %.1f%% is outside 45%% to 65%% (50%% at the floorplan, plus scan and repair)" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# macros: count, orientation, pins toward the logic
set expected {fakeregfile_128x64 5 fakeregfile_32x46 2}
foreach {master count} $expected {
  set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
  if {$found != $count} {
    fail "$found instances of $master, the plan has $count"
  }
}
set column_a {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set bbox [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fail "$name is oriented $orient; macros are only mirrored to face their pins"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set center [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set faces [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > $center ? "east" : "west"}]
  set wanted east
  if {[regexp {u_bank[34]$} $name] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set wanted west
  }
  if {$faces ne $wanted} {
    fail "$name has its pins facing $faces, the plan has them facing $wanted"
  } else {
    pass "$name $orient, pins face $faces"
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && $wanted eq "east"} {
    lappend column_a $inst
  }
}
foreach inst $column_a {
  set offset [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
  if {abs($offset - 2.0) > 0.1} {
    fail [format "%s stands %.2f um inside the west core edge, the plan has 2 um" [$inst getName] $offset]
  }
}

# buffer channel between the columns
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [lsearch $column_a $inst] < 0} {
    set channel [um [expr {[[$inst getBBox] xMin] - [[[lindex $column_a 0] getBBox] xMax]}]]
    if {abs($channel - 24.0) > 2.0} {
      fail [format "%s stands %.1f um east of column A, the plan has about 24 um" [$inst getName] $channel]
    } else {
      pass [format "%s faces column A across a %.1f um channel" [$inst getName] $channel]
    }
  }
}

# macros inside the core, clear of each other; every supply pin on its net
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
        if {$floating <= 5} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
      }
    }
  }
}
if {$floating == 0} {
  pass "every supply pin connected"
}

# keep-outs: no placement row within 2 um of a macro, and the notch blockages exist
set halo [expr {[ord::microns_to_dbu 2.0] - 1}]
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr crowded
      if {$crowded <= 5} {
        fail "row [$row getName] reaches into the 2 um keep-out of [$macro getName]"
      }
    }
  }
}
if {$crowded == 0} {
  pass "no placement row inside a macro keep-out"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 2} {
  fail "$soft soft placement blockages; the plan has one in each notch beside the context macros"
} else {
  pass "$soft soft placement blockages"
}

# pin sides
set sides {mac_* west clk_sys west rst_sys_n west fec_* east clk_pma east rst_pma_n east ahb_* south hclk south scan_* south}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  if {$wanted eq "" || $side ne $wanted} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name is on the [expr {$side eq {} ? {inside} : $side}] side, the plan has it [expr {$wanted eq {} ? {nowhere} : $wanted}]"
    }
  }
}
if {$misplaced == 0} {
  pass "every pin on its side"
}

# routing layers: nothing above M7, and one M7 track in three kept free
set top_number [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high shapes above M7"
} else {
  pass "no pin or supply shape above M7"
}
set m7 [[ord::get_db_tech] findLayer M7]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend covered [list [$box xMin] [$box xMax]]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend covered [list [expr {[$wire xMin] - [$m7 getSpacing] - [$m7 getWidth]}] [expr {[$wire xMax] + [$m7 getSpacing] + [$m7 getWidth]}]]
      }
    }
  }
}
set open_tracks 0
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0 && $x > [$core xMin] && $x < [$core xMax]} {
    set hit 0
    foreach span $covered {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      incr open_tracks
    }
  }
  incr index
}
if {$open_tracks} {
  fail "$open_tracks of the M7 tracks kept for the top have neither an obstruction nor a strap"
} else {
  pass "one M7 track in three obstructed or under a strap"
}

# scan chains
set root_of [dict create]
proc clock_root {iterm} {
  global root_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![dict exists $root_of $key]} {
    dict set root_of $key [trace_root $iterm]
  }
  return [dict get $root_of $key]
}

proc trace_root {iterm} {
  set roots {u_clock_switch/u_or core u_clock_switch/u_gate_sys/u_icg sys u_clock_switch/u_gate_pma/u_icg pma}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {[dict exists $roots $name] && [[$load getMTerm] getName] eq "CLK"} {
        return [dict get $roots $name]
      }
    }
    if {[dict exists $roots [$driver getName]]} {
      return [dict get $roots [$driver getName]]
    }
    set next ""
    foreach pin {CLK A A1 A2} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# the next scan element on a net, through buffers that placement and repair insert
proc scan_load {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 256 && [llength $queue]} {incr depth} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "B1" && [string match "*_scan_mux" [$inst getName]]} {
        return [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
      }
      if {$pin eq "A" && [string match "scan_out_gate_*" [$inst getName]]} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# the port that a net reaches through buffers
proc net_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set through ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set through [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net $through
  }
  return ""
}

# A synchronizer's first stage takes its data straight from another domain, a port or a tie cell,
# and both stages of a reset synchronizer are cleared from a port.
proc first_stage {flop} {
  set block [ord::get_db_block]
  set mux [$block findInst "[$flop getName]_scan_mux"]
  set data [expr {$mux eq "NULL" ? [$flop findITerm D] : [$mux findITerm A1]}]
  set net [$data getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 1
  }
  foreach clear {RESETN SETN} {
    set iterm [$flop findITerm $clear]
    if {$iterm ne "NULL" && [from_port [$iterm getNet] 0]} {
      return 1
    }
  }
  set own [clock_root [$flop findITerm CLK]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match "TIE*" [[$driver getMaster] getName]]} {
      return 1
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL" && [clock_root $clock] ne $own} {
      return 1
    }
  }
  return 0
}

set chained 0
set chain_failures 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set domains {}
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    set next [scan_load $net]
    if {$next eq ""} {
      break
    }
    if {[string match "scan_out_gate_*" [$next getName]]} {
      if {[net_port [[$next findITerm Y] getNet]] eq "scan_out\[$chain\]"} {
        set ended 1
      }
      break
    }
    set root [clock_root [$next findITerm CLK]]
    if {$root ni $domains} {
      lappend domains $root
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended || $length == 0} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] (stopped after $length flops)"
    incr chain_failures
    continue
  }
  if {[llength $domains] != 1} {
    fail "chain $chain crosses clock domains: $domains"
    incr chain_failures
  }
  if {[first_stage $last]} {
    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
    incr chain_failures
  }
  incr chained $length
  puts "chain $chain: $length flops in $domains, ends on [$last getName]"
}
set scannable 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match "SDFH*" $cell] || ([string match "DFFASRHQN*" $cell] && [$block findInst "[$inst getName]_scan_mux"] ne "NULL")} {
    incr scannable
  }
}
if {$chain_failures == 0 && $chained == $scannable} {
  pass "16 chains hold all $chained scan flops, one clock domain each"
} elseif {$chained != $scannable} {
  fail "the chains hold $chained of $scannable scan flops"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
