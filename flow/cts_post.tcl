set block [ord::get_db_block]

proc clock_buffer {inst} {
  return [regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]
}

# nets below a root, through the tree's buffers, that clock a flop
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A clock buffer of the tree's own kind, placed at a point for detailed placement to legalize.
proc clock_buffer_at {name input x y {master BUFx12_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Register file clock pins, each on a leaf buffer of its own
# A clock pin loads 25 fF, as much as a leaf's 30 flops, and a pin that shared a leaf with flops gave that
# leaf 84 ps of slew at the typical corner. Each pin's buffer hangs on the net that feeds the nearest leaf
# buffer, so it stands at the leaves' depth, and is placed beside the pin outside the macro's halo.
set halo [ord::microns_to_dbu 2.5]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry name pin root_name
  set macro [$block findInst $name]
  set iterm [$macro findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    set leaf_buffer [driver $leaf]
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 935 "no leaf buffer found for $name/$pin"
  }
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - [[[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] getWidth]}]
  }
  set parent [[$best findITerm A] getNet]
  set leaf [clock_buffer_at clkbuf_regfile_$index $parent $x $pin_y]
  $iterm connect $leaf
  utl::info FLW 931 [format "%s/%s on clkbuf_regfile_%d, beside leaf buffer %s" $name $pin $index [$best getName]]
  incr index
}

# scan_clk from its port to the three test muxes through one buffer at the port
# The tree builder gives scan_clk two levels of buffers between the port and the muxes, placed near the
# muxes, so that the port drives the whole wire up from the south edge. One buffer beside the port drives
# that wire instead.
set port [$block findBTerm scan_clk]
set port_net [$port getNet]
set buffers {}
set nets {}
set muxes {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      lappend buffers $inst
      if {$output ne "NULL"} {
        lappend nets $output
        lappend queue $output
      }
    } else {
      lappend muxes $iterm
    }
  }
}
foreach iterm $muxes {
  $iterm disconnect
}
foreach inst $buffers {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
set port_box [$port getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
# The buffer drives about 110 um of wire up to the muxes. On the r12 database at the slow corner, scan_clk
# reached the clk_sys test mux's output at 106.4 ps through BUFx12, 104.1 through BUFx16f, 109.5 through BUFx24
# and 101.4 through BUFx12f, which is taken.
set root [clock_buffer_at clkbuf_scan_clk_port $port_net $x [[$block getCoreArea] yMin] BUFx12f_ASAP7_75t_SL]
foreach iterm $muxes {
  $iterm connect $root
}
utl::info FLW 936 "scan_clk: [llength $buffers] tree buffers replaced by one at the port, which drives [llength $muxes] test muxes"

# clock switch gates straight on their test muxes
# The tree builder gives each gate of the glitch-free mux, the only sink on its test mux's macro tree, two buffers
# of its own, which add about 37 ps to clk_core alone. The gates take their clock from the test mux instead, and
# the clock trim then takes the difference off the partner's register tree.
foreach gate {u_clock_switch/u_gate_sys/u_icg u_clock_switch/u_gate_pma/u_icg} {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set removed 0
  while {1} {
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  utl::info FLW 934 "$gate: $removed tree buffers removed ahead of it"
}

# pma_selected's synchronizer on the top of the clk_pma register tree
# pma_selected leaves this synchronizer on the falling edge of clk_pma, and every load, the clk_core registers
# behind the switch included, takes it on the next rising edge. Through the FIFO's pointer bypass to its pacing
# it has about 530 ps of logic. On a leaf of the register tree the synchronizer launched about 40 ps after
# clk_core's registers take their clock, and these paths missed the half period by 45 ps after the tree
# (FUNC_LINE, slow corner, placement parasitics). Its clock inverters therefore hang on the net below the
# register tree's root buffer, which launches it about 75 ps earlier and keeps it within the 80 ps skew
# targets of clk_pma and of the clk_core crossing (52.9 and 72.7 ps on that database), where the test
# multiplexer's net itself, beside the gate, gave 190 ps of slack but about 200 ps of skew. The clk_sys
# gate's enable has no such path and stays on its leaf.
set moved 0
set top ""
set inverter_pins {}
foreach inst [$block getInsts] {
  if {![string match u_clock_switch/u_sync_pma/* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  # each flop takes the falling edge through a clock inverter of its own, the tree's sink
  set clock_pin [$inst findITerm CLK]
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set clock_pin [[$iterm getInst] findITerm A]
    }
  }
  set net [$clock_pin getNet]
  set top ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {[string match *_root_regs [$input getName]] && ![string match clknet_* [$input getName]]} {
      set top $net
      break
    }
    set net $input
  }
  if {$top eq ""} {
    utl::error FLW 932 "[$inst getName]: no register tree root above its clock"
  }
  lappend inverter_pins $clock_pin
  incr moved
}
if {$moved != 2} {
  utl::error FLW 932 "u_clock_switch/u_sync_pma: $moved flops found, two expected"
}
# One BUFx4f SLVT ahead of the two inverters: hung straight on that net, the synchronizer arrived 28 ps before
# every other scan_clk register in SHIFT (skew 94.9 ps) and 82.7 ps from clk_core at the crossing in FUNC_LINE,
# after routing (run r16, own clock check, slow corner). The buffer puts it about 19 ps later.
set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] clkbuf_sync_pma]
set delayed [odb::dbNet_create $block clknet_sync_pma]
$delayed setSigType CLOCK
[$delay findITerm A] connect $top
[$delay findITerm Y] connect $delayed
foreach clock_pin $inverter_pins {
  $clock_pin disconnect
  $clock_pin connect $delayed
}
$delay setLocation {*}[[[lindex $inverter_pins 0] getInst] getLocation]
$delay setPlacementStatus PLACED
global_connect
utl::info FLW 932 "u_clock_switch/u_sync_pma: its flops' clock inverters behind [$delay getName] on [$top getName]"

# Port budgets count from the mean clock arrival once the tree exists, so the merged constraints are read again
# before repair. The clock group of the first reading goes first: kept, it leaves scan_clk timed against the
# functional clocks in this session. The placed constraints name it group1.
unset_clock_groups -physically_exclusive -name group1
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
