# A hold miss planted in a routed database: the flow's hold buffers ahead of one register input are taken
# out, and the input is joined straight to the net in front of them. The net loses its wires, so that the
# hold ECO has a miss that threshold-voltage swaps cannot mend, on a net that it must route.
set kit $::env(FLOW_HOME)/platforms/asap7
set process FF
source flow/read_corner.tcl
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc sdc/pcs_tx_shift.sdc
read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc single_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

# Each register's scan input and the hold buffers right ahead of it. The input whose hold slack in SHIFT at
# the fast corner, less about 15 ps for each buffer, comes out lowest is taken: a chain link has no logic
# whose threshold voltage the ECO could raise.
set best_slack 1e9
set best_length 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pin {SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$iterm getNet]
    while {[single_load $net]} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL" || ![string match hold* [$driver getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [expr {[get_property [get_pins $pin_name] slack_min] - 15.0 * [llength $chain]}]
    if {$slack < $best_slack} {
      set best_slack $slack
      set best_length [llength $chain]
      set best [list $iterm $chain $net]
    }
  }
}
if {$best_length == 0} {
  utl::error FLW 990 "no register input behind hold buffers"
}

# A chain's first link starts at a port's input buffer, which is taken out too.
lassign $best iterm chain net
set endpoint "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
set input_buffer NULL
foreach candidate [$net getITerms] {
  if {[$candidate isOutputSignal] && [string match input* [[$candidate getInst] getName]] && [single_load $net]} {
    set input_buffer [$candidate getInst]
  }
}
if {$input_buffer ne "NULL"} {
  utl::info FLW 992 "$endpoint: the input buffer [$input_buffer getName] is taken out as well"
  lappend chain $input_buffer
  set net [[$input_buffer findITerm A] getNet]
  set best_slack [expr {$best_slack - 20.0}]
}
foreach buffer $chain {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
$iterm connect $net
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 991 "$endpoint: $best_length hold buffers taken out, now on [$net getName] without wires, about [format %.1f $best_slack] ps of hold slack expected"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(FLOW_ECO_SPEF)
write_db $::env(FLOW_ECO_DB)
