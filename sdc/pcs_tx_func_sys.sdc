source /opt/signoff/sdc.tcl

# clk_sys
create_clock -name clk_sys -period 1000 [get_ports clk_sys]

# clk_pma
create_clock -name clk_pma -period 1280 [get_ports clk_pma]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]

# clk_core is clk_sys passed by the glitch-free mux, whose output is this OR gate
create_generated_clock -name clk_core -source [get_ports clk_sys] -master_clock clk_sys -divide_by 1 -combinational [get_pins u_clock_switch/u_or/Y]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan is off in a functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk and the scan inputs are held low outside the test modes, so no path starts at them
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# FUNC_SYS holds the mux on clk_sys: the clk_sys gate is enabled and the clk_pma gate is closed. These are the
# mode's steady values. The paths that carry a switch, from each enable's falling-edge synchronizer to its loads
# on the next rising edge, are timed with these two pins free by the flow's merged constraints and by the
# project's switch paths check (tests/switch_paths), at both corners.
set_case_analysis 1 [get_pins u_clock_switch/u_gate_sys/u_icg/ENA]
set_case_analysis 0 [get_pins u_clock_switch/u_pma_enable/Y]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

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

# datapath resets
set_input_delay 0 -clock clk_sys [get_ports rst_sys_n]
set_input_delay 0 -clock clk_pma [get_ports rst_pma_n]

# Each datapath reset asserts asynchronously in every domain and is released through a synchronizer there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_sys_n rst_pma_n}]
set_false_path -hold -from [get_ports {rst_sys_n rst_pma_n}]

# clk_pma is asynchronous to clk_sys and clk_core in this mode: FIFO pointers and reset state cross through synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_sys clk_core}] -to [get_clocks clk_pma]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_pma] -to [get_clocks {clk_sys clk_core}]
set_false_path -hold -from [get_clocks {clk_sys clk_core}] -to [get_clocks clk_pma]
set_false_path -hold -from [get_clocks clk_pma] -to [get_clocks {clk_sys clk_core}]

# hclk is asynchronous: commits and snapshots cross by four-phase handshakes
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_sys clk_core clk_pma}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_sys clk_core clk_pma}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_sys clk_core clk_pma}]
set_false_path -hold -from [get_clocks {clk_sys clk_core clk_pma}] -to [get_clocks hclk]
