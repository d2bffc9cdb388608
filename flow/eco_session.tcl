set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLOW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set reports $::env(FLOW_REPORTS)

source flow/read_corner.tcl
read_db $::env(FLOW_DB)
read_sdc sdc/pcs_tx_func_sys.sdc
read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]
