name,figure,value
pcs_tx,bench_fifo_fill_high,5
pcs_tx,bench_fifo_fill_low,4
pcs_tx,bench_line_gbps,200
pcs_tx,bench_line_latency_cycles,8
pcs_tx,bench_window_end_ns,4234
pcs_tx,bench_window_start_ns,1733
pcs_tx,cell_area_um2,8913.91
pcs_tx,core_area_um2,17204.1
pcs_tx,die_area_um2,18309.9
pcs_tx,excepted_endpoints,7740
pcs_tx,exceptions,33
pcs_tx,hold_slack_ns,0.004748
pcs_tx,max_delays_ns,1
pcs_tx,period_ns,1
pcs_tx,power_mw,70.1496
pcs_tx,setup_slack_ns,0.095963
pcs_tx,synth_cells,53156
pcs_tx,timed_endpoints,56387
pcs_tx,wire_length_um,329953
pcs_tx_eco,bench_fifo_fill_high,5
pcs_tx_eco,bench_fifo_fill_low,4
pcs_tx_eco,bench_line_gbps,200
pcs_tx_eco,bench_line_latency_cycles,8
pcs_tx_eco,bench_window_end_ns,4234
pcs_tx_eco,bench_window_start_ns,1733
pcs_tx_eco,cell_area_um2,8914.3
pcs_tx_eco,core_area_um2,17204.1
pcs_tx_eco,die_area_um2,18309.9
pcs_tx_eco,excepted_endpoints,7748
pcs_tx_eco,exceptions,33
pcs_tx_eco,hold_slack_ns,0.004674
pcs_tx_eco,max_delays_ns,1
pcs_tx_eco,period_ns,1
pcs_tx_eco,power_mw,70.1513
pcs_tx_eco,setup_slack_ns,0.095521
pcs_tx_eco,synth_cells,53773
pcs_tx_eco,timed_endpoints,56387
pcs_tx_eco,wire_length_um,330038
