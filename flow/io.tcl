# MAC and clk_sys west, FEC and clk_pma east, AHB, hclk and scan south
set_io_pin_constraint -pin_names [get_ports {mac_* clk_sys rst_sys_n}] -region left:*
set_io_pin_constraint -pin_names [get_ports {fec_* clk_pma rst_pma_n}] -region right:*
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk scan_*}] -region bottom:*

# hclk and scan_clk enter below the core's centre, where the test muxes and the clock switch stand, so that
# their wires up to the tree roots are as short as the south edge allows
set block [ord::get_db_block]
set die [$block getDieArea]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set tracks [$track_grid getGridX]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set middle [expr {round(double($centre - $first) / $pitch)}]
foreach {name offset} {hclk -20 scan_clk 20} {
  set x [ord::dbu_to_microns [lindex $tracks [expr {$middle + $offset}]]]
  place_pin -pin_name $name -layer M5 -location [list $x 0.042] -pin_size {0.024 0.084}
}
