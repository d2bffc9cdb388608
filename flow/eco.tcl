# Slew repair on the routed database by threshold-voltage swaps, which keep every footprint and wire.
# A net over its slew limit gets its LVT loads as RVT cells, whose input pins are lighter.
source flow/eco_session.tcl

proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $report
  return $pins
}

# nets over the limit
set block [ord::get_db_block]
set nets {}
foreach pin [slew_violators $reports/slew_$corner.before.rpt] {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set net [[$inst findITerm [file tail $pin]] getNet]
  if {$net ni $nets} {
    lappend nets $net
  }
}
utl::info FLW 940 "$corner: [llength $nets] nets over their slew limit"

set swapped 0
foreach net $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} lighter]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $lighter]
    incr swapped
  }
  utl::info FLW 941 "$corner: [$net getName], loads swapped from LVT to RVT"
}
utl::info FLW 942 "$corner: $swapped loads swapped"

set left [slew_violators $reports/slew_$corner.after.rpt]
write_db $::env(FLOW_ECO_DB)
if {[llength $left] > 0} {
  utl::error FLW 943 "$corner: [llength $left] pins still over their slew limit: [lrange $left 0 4]"
}
utl::info FLW 944 "$corner: no pin over its slew limit"
