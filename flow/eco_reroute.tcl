# A further routing round of an ECO in a session of its own. The nets of the violations that the last session
# left (ECO_LEFT_NETS, written by eco_route_end) get new guides and are routed again, with every net whose wiring
# lies within half a micron of a violation, while every other net is held as special wiring. The fill goes and
# comes back as in the ECO itself. Where violations are still left, the file is written again for one more session.
source flow/eco_route.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set file [open $::env(ECO_LEFT_NETS)]
set left [read $file]
close $file
set nets {}
foreach name [dict get $left nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 993 "$name, a net of the violations left, is not in the database"
  }
  lappend nets $net
}
utl::info FLW 994 "[llength $nets] nets and [llength [dict get $left boxes]] violation areas from the last session"
eco_route_begin
set routed [eco_route_end $nets {} [dict get $left boxes]]
utl::info FLW 995 "session routed [dict get $routed rerouted] nets"
write_db $::env(FLOW_ECO_DB)

set kit $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(FLOW_ECO_SPEF)
