# Prints the [power] feed points of signoff/pcs_tx.toml for the database in FLOW_DB: each M7 supply strap
# crossed by the top's M8 straps, VDD at y = 7.5 + 25k um and VSS at y = 20 + 25k um.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

foreach {name first} {VDD 7.5 VSS 20.0} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend centres [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  puts "sources.$name = \["
  for {set y $first} {$y < $die_top} {set y [expr {$y + 25.0}]} {
    set points {}
    foreach x [lsort -real -unique $centres] {
      lappend points [format {["M7", %.3f, %.1f]} $x $y]
    }
    puts "  [join $points {, }],"
  }
  puts "\]"
}
