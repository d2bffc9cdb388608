set ::block [ord::get_db_block]
set ::chain_count 16
set ::clock_switch u_clock_switch
source [file join [file dirname [info script]] scan_trace.tcl]

proc port_net {name} {
  global block
  return [[$block findBTerm $name] getNet]
}

proc kit_master {cell vt} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 920 "no master ${cell}_ASAP7_75t_$vt"
  }
  return $master
}

proc master_vt {master} {
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  return $vt
}

proc in_clock_switch {inst} {
  global clock_switch
  return [string match "$clock_switch/*" [$inst getName]]
}

proc scan_swap {} {
  global block
  set scan_enable [port_net scan_en]
  set swapped 0
  set muxed 0
  set scan_enable_low NULL

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[in_clock_switch $inst]} {
      continue
    }

    # plain flop: the scan flop of the same drive and threshold takes its name and nets
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $cell -> drive vt]} {
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      $inst rename "${name}_plain"
      set scan_flop [odb::dbInst_create $block [kit_master SDFHx$drive $vt] $name]
      dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
      }
      [$scan_flop findITerm SE] connect $scan_enable
      odb::dbInst_destroy $inst
      incr swapped
      continue
    }

    # Flops with an asynchronous reset have no scan twin in the kit, so a mux in front of D selects the scan input.
    if {[regexp {^DFFASRHQNx1_ASAP7_75t_([A-Z]+)$} $cell -> vt]} {
      if {$scan_enable_low eq "NULL"} {
        set scan_enable_low [odb::dbNet_create $block scan_en_low]
        set inverter [odb::dbInst_create $block [kit_master INVx2 $vt] scan_en_inverter]
        [$inverter findITerm A] connect $scan_enable
        [$inverter findITerm Y] connect $scan_enable_low
      }
      set name [$inst getName]
      set data [$inst findITerm D]
      set data_net [$data getNet]
      set mux_net [odb::dbNet_create $block "${name}_scan_d"]
      set mux [odb::dbInst_create $block [kit_master AO22x1 $vt] "${name}_scan_mux"]
      [$mux findITerm A1] connect $data_net
      [$mux findITerm A2] connect $scan_enable_low
      [$mux findITerm B2] connect $scan_enable
      [$mux findITerm Y] connect $mux_net
      $data disconnect
      $data connect $mux_net
      incr muxed
    }
  }
  utl::info FLW 921 "scan: $swapped flops swapped to SDFH, $muxed reset flops given a scan mux"
}

# the instance's scan input pin, and the net that its own data came from
proc scan_input {flop} {
  global block
  if {[string match "SDFH*" [[$flop getMaster] getName]]} {
    return [list [$flop findITerm SI] [[$flop findITerm D] getNet]]
  }
  set mux [$block findInst "[$flop getName]_scan_mux"]
  return [list [$mux findITerm B1] [[$mux findITerm A1] getNet]]
}

proc is_scan_flop {inst} {
  global block
  set cell [[$inst getMaster] getName]
  if {[string match "SDFH*" $cell]} {
    return 1
  }
  return [expr {[string match "DFFASRHQN*" $cell] && [$block findInst "[$inst getName]_scan_mux"] ne "NULL"}]
}

# clock domain of every scan flop, traced from the four clock roots through gates, buffers and test muxes
proc trace_domains {} {
  global block clock_switch
  set roots [dict create \
    sys [[[$block findInst $clock_switch/u_gate_sys/u_icg] findITerm CLK] getNet] \
    pma [[[$block findInst $clock_switch/u_gate_pma/u_icg] findITerm CLK] getNet] \
    core [[[$block findInst $clock_switch/u_or] findITerm Y] getNet] \
    hclk [port_net hclk]]
  set domain {}
  dict for {name root} $roots {
    set queue [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[in_clock_switch $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set domain [$inst getName] $name
          }
          continue
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
  return $domain
}

# A synchronizer's first stage takes its data straight from another domain, a port or a tie cell.
# Both stages of a reset synchronizer are cleared from a port, and neither may end a chain.
proc first_stage {flop domain} {
  lassign [scan_input $flop] pin data_net
  if {$data_net eq "NULL" || [llength [$data_net getBTerms]]} {
    return 1
  }
  foreach clear {RESETN SETN} {
    set iterm [$flop findITerm $clear]
    if {$iterm ne "NULL" && [from_port [$iterm getNet] 0]} {
      return 1
    }
  }
  foreach iterm [$data_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    set cell [[$driver getMaster] getName]
    if {[string match "TIE*" $cell]} {
      return 1
    }
    set name [$driver getName]
    if {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$flop getName]]} {
      return 1
    }
  }
  return 0
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Chains go up the west half of their strip and back down the east half, so both ends lie near the south edge.
proc order_strip {flops} {
  set sorted [lsort -integer -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  return [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
}

proc scan_stitch {} {
  global block chain_count
  set domain [trace_domains]

  set members [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $domain $name]} {
      utl::warn FLW 922 "scan flop $name is on no traced clock; it stays off the chains"
      continue
    }
    lassign [location $inst] x y
    dict lappend members [dict get $domain $name] [list $inst $x $y]
  }

  # chains per domain, in proportion to its flops, at least one each
  set total 0
  dict for {name flops} $members {
    incr total [llength $flops]
  }
  set shares [dict create]
  set given 0
  dict for {name flops} $members {
    set share [expr {max(1, int(floor($chain_count * [llength $flops] / double($total))))}]
    dict set shares $name $share
    incr given $share
  }
  while {$given < $chain_count} {
    set best ""
    set best_load 0
    dict for {name flops} $members {
      set load [expr {[llength $flops] / double([dict get $shares $name])}]
      if {$load > $best_load} {
        set best $name
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }

  set scan_mode [port_net scan_mode]
  set chain 0
  dict for {name flops} $members {
    set count [dict get $shares $name]
    set by_x [lsort -integer -index 1 $flops]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
      set ordered [order_strip [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]]
      set cells {}
      foreach entry $ordered {
        lappend cells [lindex $entry 0]
      }

      # never end on a synchronizer's first stage: move the nearest other flop to the end
      for {set last [expr {[llength $cells] - 1}]} {$last >= 0} {incr last -1} {
        if {![first_stage [lindex $cells $last] $domain]} {
          break
        }
      }
      if {$last < 0} {
        utl::error FLW 923 "chain $chain in domain $name holds only synchronizer first stages"
      }
      set tail [lindex $cells $last]
      set cells [concat [lreplace $cells $last $last] [list $tail]]

      set previous [port_net "scan_in\[$chain\]"]
      foreach flop $cells {
        [lindex [scan_input $flop] 0] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
          $output connect $previous
        }
      }

      # The chain leaves through an AND with scan_mode, so scan_out stays low outside test.
      set port [$block findBTerm "scan_out\[$chain\]"]
      set old_net [$port getNet]
      $port disconnect
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match "TIE*" [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
      set out_net [odb::dbNet_create $block "scan_out_$chain"]
      $port connect $out_net
      set gate [odb::dbInst_create $block [kit_master AND2x2 [master_vt [$tail getMaster]]] "scan_out_gate_$chain"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_mode
      [$gate findITerm Y] connect $out_net

      utl::info FLW 924 "scan chain $chain: domain $name, [llength $cells] flops"
      incr chain
    }
  }
}

# The same file hooks the floorplan, where it swaps the flops, and global placement without pins, where it
# stitches them. Tie cells are already placed after the floorplan, so only the flops tell the two apart.
set placed 0
foreach inst [$::block getInsts] {
  if {[regexp {DFF|SDF} [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  scan_stitch
} else {
  scan_swap
}
