include = "signoff/pcs_tx.limits.toml"
name = "pcs_tx_eco"
design = "eco/design.json"


# the functional ECO's database, and the patched RTL's netlist from the frozen synthesis script, which
# equivalence proves the ECO's netlist against
[files]
synth = "build/eco/source/build/flow/results/asap7/pcs_tx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pcs_tx/function/6_final.odb"
gds = "build/flow/results/asap7/pcs_tx/function/6_final.gds"

# The base layout's final database, built by the flow in the same build folder, is the start. No start
# cell may move; the cells that the ECO adds and the fill cells that it takes away from under them are
# listed by name.
[frozen]
start = "build/flow/results/asap7/pcs_tx/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "FUNC_SYS"
sdc = ["sdc/pcs_tx_func_sys.sdc"]

[[mode]]
name = "FUNC_LINE"
sdc = ["sdc/pcs_tx_func_line.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["sdc/pcs_tx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macro/fakeregfile_32x46.sv"]

# structure
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register of the map has a field above bit 20, and unused bits read 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[15]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes a transfer on htrans[1] alone (NONSEQ and SEQ alike), and no register of the map has a writable field at bit 15 or above bit 20"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_sys_n", "rst_pma_n", "u_reset_ctrl.sys_done", "u_reset_ctrl.pma_done", "u_reset_ctrl.u_core_ready.q", "u_reset_ctrl.u_core_reset.stage_last"]
modes = ["FUNC_SYS", "FUNC_LINE"]
reason = "each datapath reset asserts asynchronously and is released through a synchronizer in every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_mac_in.wr_ptr_gray", "u_core.u_read_control.credit_gray", "u_core.u_read_control.credit_pointer[63]"]
reason = "Gray buffer write and credit pointers, one bit a cycle; synthesis merged the top credit Gray bit with the binary pointer's, which is the same register"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.read_gray"]
reason = "Gray FIFO pointers; in FUNC_LINE both ends run on clk_pma and the synchronizers are bypassed"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.commit_req", "u_config_active.commit_ack", "u_ahb_slave.snapshot_req", "u_status.snapshot_ack"]
reason = "four-phase commit and snapshot handshakes, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.underrun_gray", "u_status.parity_gray", "u_status.overflow_gray"]
reason = "4-bit Gray event counters for the interrupt causes, one step a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.parity_inject"]
reason = "INJECT level from the register bank into clk_sys"

[[crossing]]
scheme = "other"
from = ["u_mac_in.idle_flags"]
to = ["u_core.u_read_control.c2_idle"]
reason = "c2_idle samples the flags every cycle, but a flag is used only when the synchronized write pointer shows its entry present, and the flag is written in the same clk_sys cycle as the pointer moves, so it is stable by then"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.storage"]
to = ["u_out_fifo.fec_block", "u_out_fifo.fec_lane", "u_out_fifo.fec_valid"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.standby_clk_sel", "u_ahb_slave.standby_marker_period", "u_ahb_slave.g_channel[*].entry", "u_ahb_slave.g_calendar[*].entry"]
to = ["u_config_active.clk_sel", "u_config_active.marker_period", "u_config_active.ch_config", "u_config_active.changed", "u_config_active.cal_table"]
reason = "the standby bank is copied at a calendar wrap after the synchronized commit request, and writes to it are refused while a commit is pending"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_data"]
to = ["u_ahb_slave.snapshot_copy"]
reason = "the held copy is taken into hclk after the synchronized snapshot acknowledge and is stable until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_ctrl.switch_pending"]
reason = "STATUS[1], clock switch pending, is one clk_core register read through a two-stage hclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.reset_delay[2]"]
to = ["u_config_active.u_commit_req_sync.*"]
modes = ["FUNC_SYS", "FUNC_LINE"]
reason = "ahb_hresetn withdraws clk_core's copy of the commit request by clearing both synchronizer stages asynchronously from this flop, one hclk edge before the standby bank is cleared. With clk_core running both stages already hold 0 by then. The release needs no synchronizer, because the last stage samples the cleared first stage at the edge after it."

# Stand-ins for the scan that the flow adds after synthesis: the scan flops and chains, and the gates on
# scan_out. scan_en and scan_mode are low in both functional modes.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan-out gates are added at the floorplan and global placement"

# Functional ports have no budget of their own in shift; they are timed against scan_clk with
# the scan ports' budget.
[[timing.port]]
name = "*"
modes = ["SHIFT"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The top's M8 straps cross the block's M7 supply straps every 25 um for each net, VDD at y = 7.5 + 25k um and
# VSS at y = 20 + 25k um from the block's origin, so the block is fed at each crossing. The lists are written
# by flow/feeds.tcl from the floorplan.
[power]
sources.VDD = [
  ["M7", 5.236, 7.5], ["M7", 10.636, 7.5], ["M7", 16.036, 7.5], ["M7", 21.436, 7.5], ["M7", 26.836, 7.5], ["M7", 32.236, 7.5], ["M7", 37.636, 7.5], ["M7", 43.036, 7.5], ["M7", 48.436, 7.5], ["M7", 53.836, 7.5], ["M7", 59.236, 7.5], ["M7", 64.636, 7.5], ["M7", 70.036, 7.5], ["M7", 75.436, 7.5], ["M7", 80.836, 7.5], ["M7", 86.236, 7.5], ["M7", 91.636, 7.5], ["M7", 97.036, 7.5], ["M7", 102.436, 7.5], ["M7", 107.836, 7.5], ["M7", 113.236, 7.5], ["M7", 118.636, 7.5],
  ["M7", 5.236, 32.5], ["M7", 10.636, 32.5], ["M7", 16.036, 32.5], ["M7", 21.436, 32.5], ["M7", 26.836, 32.5], ["M7", 32.236, 32.5], ["M7", 37.636, 32.5], ["M7", 43.036, 32.5], ["M7", 48.436, 32.5], ["M7", 53.836, 32.5], ["M7", 59.236, 32.5], ["M7", 64.636, 32.5], ["M7", 70.036, 32.5], ["M7", 75.436, 32.5], ["M7", 80.836, 32.5], ["M7", 86.236, 32.5], ["M7", 91.636, 32.5], ["M7", 97.036, 32.5], ["M7", 102.436, 32.5], ["M7", 107.836, 32.5], ["M7", 113.236, 32.5], ["M7", 118.636, 32.5],
  ["M7", 5.236, 57.5], ["M7", 10.636, 57.5], ["M7", 16.036, 57.5], ["M7", 21.436, 57.5], ["M7", 26.836, 57.5], ["M7", 32.236, 57.5], ["M7", 37.636, 57.5], ["M7", 43.036, 57.5], ["M7", 48.436, 57.5], ["M7", 53.836, 57.5], ["M7", 59.236, 57.5], ["M7", 64.636, 57.5], ["M7", 70.036, 57.5], ["M7", 75.436, 57.5], ["M7", 80.836, 57.5], ["M7", 86.236, 57.5], ["M7", 91.636, 57.5], ["M7", 97.036, 57.5], ["M7", 102.436, 57.5], ["M7", 107.836, 57.5], ["M7", 113.236, 57.5], ["M7", 118.636, 57.5],
  ["M7", 5.236, 82.5], ["M7", 10.636, 82.5], ["M7", 16.036, 82.5], ["M7", 21.436, 82.5], ["M7", 26.836, 82.5], ["M7", 32.236, 82.5], ["M7", 37.636, 82.5], ["M7", 43.036, 82.5], ["M7", 48.436, 82.5], ["M7", 53.836, 82.5], ["M7", 59.236, 82.5], ["M7", 64.636, 82.5], ["M7", 70.036, 82.5], ["M7", 75.436, 82.5], ["M7", 80.836, 82.5], ["M7", 86.236, 82.5], ["M7", 91.636, 82.5], ["M7", 97.036, 82.5], ["M7", 102.436, 82.5], ["M7", 107.836, 82.5], ["M7", 113.236, 82.5], ["M7", 118.636, 82.5],
  ["M7", 5.236, 107.5], ["M7", 10.636, 107.5], ["M7", 16.036, 107.5], ["M7", 21.436, 107.5], ["M7", 26.836, 107.5], ["M7", 32.236, 107.5], ["M7", 37.636, 107.5], ["M7", 43.036, 107.5], ["M7", 48.436, 107.5], ["M7", 53.836, 107.5], ["M7", 59.236, 107.5], ["M7", 64.636, 107.5], ["M7", 70.036, 107.5], ["M7", 75.436, 107.5], ["M7", 80.836, 107.5], ["M7", 86.236, 107.5], ["M7", 91.636, 107.5], ["M7", 97.036, 107.5], ["M7", 102.436, 107.5], ["M7", 107.836, 107.5], ["M7", 113.236, 107.5], ["M7", 118.636, 107.5],
  ["M7", 5.236, 132.5], ["M7", 10.636, 132.5], ["M7", 16.036, 132.5], ["M7", 21.436, 132.5], ["M7", 26.836, 132.5], ["M7", 32.236, 132.5], ["M7", 37.636, 132.5], ["M7", 43.036, 132.5], ["M7", 48.436, 132.5], ["M7", 53.836, 132.5], ["M7", 59.236, 132.5], ["M7", 64.636, 132.5], ["M7", 70.036, 132.5], ["M7", 75.436, 132.5], ["M7", 80.836, 132.5], ["M7", 86.236, 132.5], ["M7", 91.636, 132.5], ["M7", 97.036, 132.5], ["M7", 102.436, 132.5], ["M7", 107.836, 132.5], ["M7", 113.236, 132.5], ["M7", 118.636, 132.5],
]
sources.VSS = [
  ["M7", 4.052, 20.0], ["M7", 9.452, 20.0], ["M7", 14.852, 20.0], ["M7", 20.252, 20.0], ["M7", 25.652, 20.0], ["M7", 31.052, 20.0], ["M7", 36.452, 20.0], ["M7", 41.852, 20.0], ["M7", 47.252, 20.0], ["M7", 52.652, 20.0], ["M7", 58.052, 20.0], ["M7", 63.452, 20.0], ["M7", 68.852, 20.0], ["M7", 74.252, 20.0], ["M7", 79.652, 20.0], ["M7", 85.052, 20.0], ["M7", 90.452, 20.0], ["M7", 95.852, 20.0], ["M7", 101.252, 20.0], ["M7", 106.652, 20.0], ["M7", 112.052, 20.0], ["M7", 117.452, 20.0],
  ["M7", 4.052, 45.0], ["M7", 9.452, 45.0], ["M7", 14.852, 45.0], ["M7", 20.252, 45.0], ["M7", 25.652, 45.0], ["M7", 31.052, 45.0], ["M7", 36.452, 45.0], ["M7", 41.852, 45.0], ["M7", 47.252, 45.0], ["M7", 52.652, 45.0], ["M7", 58.052, 45.0], ["M7", 63.452, 45.0], ["M7", 68.852, 45.0], ["M7", 74.252, 45.0], ["M7", 79.652, 45.0], ["M7", 85.052, 45.0], ["M7", 90.452, 45.0], ["M7", 95.852, 45.0], ["M7", 101.252, 45.0], ["M7", 106.652, 45.0], ["M7", 112.052, 45.0], ["M7", 117.452, 45.0],
  ["M7", 4.052, 70.0], ["M7", 9.452, 70.0], ["M7", 14.852, 70.0], ["M7", 20.252, 70.0], ["M7", 25.652, 70.0], ["M7", 31.052, 70.0], ["M7", 36.452, 70.0], ["M7", 41.852, 70.0], ["M7", 47.252, 70.0], ["M7", 52.652, 70.0], ["M7", 58.052, 70.0], ["M7", 63.452, 70.0], ["M7", 68.852, 70.0], ["M7", 74.252, 70.0], ["M7", 79.652, 70.0], ["M7", 85.052, 70.0], ["M7", 90.452, 70.0], ["M7", 95.852, 70.0], ["M7", 101.252, 70.0], ["M7", 106.652, 70.0], ["M7", 112.052, 70.0], ["M7", 117.452, 70.0],
  ["M7", 4.052, 95.0], ["M7", 9.452, 95.0], ["M7", 14.852, 95.0], ["M7", 20.252, 95.0], ["M7", 25.652, 95.0], ["M7", 31.052, 95.0], ["M7", 36.452, 95.0], ["M7", 41.852, 95.0], ["M7", 47.252, 95.0], ["M7", 52.652, 95.0], ["M7", 58.052, 95.0], ["M7", 63.452, 95.0], ["M7", 68.852, 95.0], ["M7", 74.252, 95.0], ["M7", 79.652, 95.0], ["M7", 85.052, 95.0], ["M7", 90.452, 95.0], ["M7", 95.852, 95.0], ["M7", 101.252, 95.0], ["M7", 106.652, 95.0], ["M7", 112.052, 95.0], ["M7", 117.452, 95.0],
  ["M7", 4.052, 120.0], ["M7", 9.452, 120.0], ["M7", 14.852, 120.0], ["M7", 20.252, 120.0], ["M7", 25.652, 120.0], ["M7", 31.052, 120.0], ["M7", 36.452, 120.0], ["M7", 41.852, 120.0], ["M7", 47.252, 120.0], ["M7", 52.652, 120.0], ["M7", 58.052, 120.0], ["M7", 63.452, 120.0], ["M7", 68.852, 120.0], ["M7", 74.252, 120.0], ["M7", 79.652, 120.0], ["M7", 85.052, 120.0], ["M7", 90.452, 120.0], ["M7", 95.852, 120.0], ["M7", 101.252, 120.0], ["M7", 106.652, 120.0], ["M7", 112.052, 120.0], ["M7", 117.452, 120.0],
  ["M7", 4.052, 145.0], ["M7", 9.452, 145.0], ["M7", 14.852, 145.0], ["M7", 20.252, 145.0], ["M7", 25.652, 145.0], ["M7", 31.052, 145.0], ["M7", 36.452, 145.0], ["M7", 41.852, 145.0], ["M7", 47.252, 145.0], ["M7", 52.652, 145.0], ["M7", 58.052, 145.0], ["M7", 63.452, 145.0], ["M7", 68.852, 145.0], ["M7", 74.252, 145.0], ["M7", 79.652, 145.0], ["M7", 85.052, 145.0], ["M7", 90.452, 145.0], ["M7", 95.852, 145.0], ["M7", 101.252, 145.0], ["M7", 106.652, 145.0], ["M7", 112.052, 145.0], ["M7", 117.452, 145.0],
]

# the ECO's own targets, from the cone's size (the specification's Functional ECO section)
[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# release 1.2's views: the abstract must equal release 1.1's, and the timing models are the ECO database's
[[rebuilt]]
committed = "views/pcs_tx.lef"
built = "build/flow/views_eco/pcs_tx.lef"

[[rebuilt]]
committed = "views/eco/pcs_tx_*.lib"
built = "build/flow/views_eco/pcs_tx_*.lib"
