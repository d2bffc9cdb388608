# Nets whose far loads are over the slew limit through the wire's resistance, where lighter loads do not help,
# get a buffer placed among those loads that takes them over. Only the changed nets are routed again.
source flow/eco_session.tcl
set block [ord::get_db_block]

# load pins over the limit, by net
report_check_types -max_slew -violators > $reports/split_$corner.before.rpt
set loads [dict create]
set report [open $reports/split_$corner.before.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
    continue
  }
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set iterm [$inst findITerm [file tail $pin]]
  if {[$iterm getIoType] eq "INPUT"} {
    dict lappend loads [[$iterm getNet] getName] $iterm
  }
}
close $report
if {[dict size $loads] == 0} {
  utl::info FLW 950 "$corner: no load over its slew limit"
  file copy -force $::env(FLOW_SPEF) $::env(FLOW_ECO_SPEF)
  write_db $::env(FLOW_ECO_DB)
  exit 0
}

# the fill goes, so that the new buffers find room, and comes back after routing
source flow/eco_route.tcl
eco_route_begin

# Each split buffer stands at the centre of the loads that it takes over.
set touched {}
set added {}
set index 0
dict for {net_name iterms} $loads {
  set net [$block findNet $net_name]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] split_buffer_$index]
  set output [odb::dbNet_create $block split_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lappend touched $net $output
  lappend added $buffer
  utl::info FLW 951 "$corner: $net_name, $count loads moved to split_buffer_$index"
  incr index
}

# Only the new buffers move in legalization, and only the changed nets are routed again.
eco_place $added
eco_route_end $touched $added

# parasitics of the changed routing for the threshold-voltage pass that follows
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(FLOW_ECO_SPEF)
write_db $::env(FLOW_ECO_DB)
utl::info FLW 952 "$corner: $index nets split"
