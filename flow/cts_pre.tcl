set block [ord::get_db_block]

# glitch-free mux at the core's centre
# The mux's cells move together so that their OR gate, the root of clk_core, lands there; the tree step's
# detailed placement legalizes them.
set core [$block getCoreArea]
set root [$block findInst u_clock_switch/u_or]
lassign [$root getLocation] root_x root_y
set shift_x [expr {([$core xMin] + [$core xMax]) / 2 - $root_x}]
set shift_y [expr {([$core yMin] + [$core yMax]) / 2 - $root_y}]
foreach inst [$block getInsts] {
  if {[string match u_clock_switch/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
}

# The data-side clock gates are instantiated as ICGx1 RVT cells, whose 46 ps at the slow corner made the gated
# branches of clk_core the latest; the tree builder then padded the register branch with delay buffers to match,
# and scan_clk, which reaches clk_core's registers behind the clk_sys test mux, missed its insertion target. The
# same function in a two-drive SLVT cell takes about 14 ps off each gated branch (r12 database, slow corner),
# before the tree is built so that the builder balances to it. The tree step's detailed placement legalizes
# the one site that each grows by.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 937 "$swapped clock gates from ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_SL"

# The tree builder puts every register file on one macro tree, which clocks them well before the flops.
# Their clock pins leave the nets for the build and join the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] register file clock pins held off the tree"

# The platform estimates clock wires at a thin layer's resistance, and the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
