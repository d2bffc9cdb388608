read_db $::env(VIEWS_DB)

# taps, fillers and decaps have no signal pin and stay out of the logical netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
utl::info FLW 968 "netlists written, [llength $physical] masters without a signal pin left out of the logical one"
