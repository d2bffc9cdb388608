# The router's checker on an ECO's routed database, in a session of its own, where every net is regular: markers
# that name a net that the ECO routed (ECO_ROUTED_NETS, one name a line, written by eco_route_end) are written to
# ECO_LEFT_NETS as nets and boxes, both nets of each, for a further routing session (flow/eco_reroute.tcl). With no
# such marker the file is removed.
source flow/eco_route.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set changed [eco_read_routed_nets $::env(ECO_ROUTED_NETS)]
set tag check
if {[info exists ::env(ECO_ROUTE_TAG)]} {
  set tag $::env(ECO_ROUTE_TAG)
}
utl::info FLW 989 "[dict size $changed] routed nets to check"
set markers [eco_check_rerouted $changed $::env(FLOW_REPORTS)/eco_check_$tag.rpt]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set nets {}
set boxes {}
foreach marker $markers {
  lassign $marker type layer x1 y1 x2 y2 names
  lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && $name ni $nets} {
      lappend nets $name
    }
  }
}
if {[llength $markers] > 0} {
  set file [open $::env(ECO_LEFT_NETS) w]
  puts $file [list nets $nets boxes $boxes]
  close $file
  utl::warn FLW 986 "[llength $markers] checker markers on routed nets, [llength $nets] nets for a new session"
} else {
  file delete $::env(ECO_LEFT_NETS)
}
