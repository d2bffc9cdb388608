source /opt/signoff/sdc.tcl

# clk_sys
create_clock -name clk_sys -period 1000 [get_ports clk_sys]

# clk_pma
create_clock -name clk_pma -period 1280 [get_ports clk_pma]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# clk_sys and clk_pma pass the glitch-free mux themselves, so each clk_core register is timed under both clocks,
# as FUNC_SYS and FUNC_LINE time it. Generated clocks on the mux would give the same paths, but with both corners
# loaded OpenSTA gives their latency up to the mux the slow corner's value at the fast corner too, and the flow
# then repairs hold misses of up to 200 ps that sign-off, one corner at a time, does not see. Two generated
# clocks on one pin also stop the tree builder.

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Fanout limit for the resizer. The placement estimate put the far loads of two placement buffers' nets
# (102 and 79 loads) at 177 ps of slew, and routed they reached 393 ps, over the 320 ps limit, while nets of
# 56 to 66 loads stayed under 200 ps (run r11, flow extraction, fast corner).
set_max_fanout 32 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# MAC interface
set mac_inputs [get_ports {mac_valid mac_channel* mac_data* mac_ctrl*}]
set mac_outputs [get_ports {mac_credit* mac_ready}]
set sys_outside [at_mean_arrival clk_sys]
set_input_delay {*}$sys_outside -max 450 $mac_inputs
set_input_delay {*}$sys_outside -min 0 $mac_inputs
set_output_delay {*}$sys_outside -max 450 $mac_outputs
set_output_delay {*}$sys_outside -min 0 $mac_outputs

# FEC interface
set fec_outputs [get_ports {fec_valid fec_block* fec_lane*}]
set pma_outside [at_mean_arrival clk_pma]
set_output_delay {*}$pma_outside -max 640 $fec_outputs
set_output_delay {*}$pma_outside -min 0 $fec_outputs

# AHB interface
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# scan ports, with scan_mode and scan_en left free so that shift paths get hold repair
set scan_controls [get_ports {scan_mode scan_en}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 $scan_controls
set_input_delay {*}$scan_outside -min 0 $scan_controls
# The scan inputs' hold budget is 40 ps tighter here than in SHIFT. These constraints leave scan_mode free and time
# scan_clk beside the functional clocks, so its mean arrival and reference register differ from SHIFT's: in run r13 the
# flow's hold repair left the paths from scan_in to the chains' first registers at its margin or above, and after
# detailed routing the SHIFT constraints read them down to -13.2 ps in the flow and -4.4 ps at sign-off.
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min -40 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# datapath resets
set_input_delay 0 -clock clk_sys [get_ports rst_sys_n]
set_input_delay 0 -clock clk_pma [get_ports rst_pma_n]

# Each datapath reset asserts asynchronously in every domain and is released through a synchronizer there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_sys_n rst_pma_n}]
set_false_path -hold -from [get_ports {rst_sys_n rst_pma_n}]

# the test muxes pass either scan_clk or a functional clock, never both
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_sys clk_pma hclk}]

# clk_sys and clk_pma are asynchronous. This also bounds the clk_core registers, which see both clocks, by one
# clk_sys period between the modes.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_pma]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pma] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_pma]
set_false_path -hold -from [get_clocks clk_pma] -to [get_clocks clk_sys]

# pma_selected (u_clock_switch/u_pma_enable/Y) and the clk_sys gate's enable leave their synchronizers on the
# falling edge of their own clock. Under that clock their loads, the gates and the clk_core registers included,
# are timed against the next rising edge, half a period on; under the other clock they cross as above.

# hclk is asynchronous: commits and snapshots cross by four-phase handshakes
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_sys clk_pma}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_sys clk_pma}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_sys clk_pma}]
set_false_path -hold -from [get_clocks {clk_sys clk_pma}] -to [get_clocks hclk]
