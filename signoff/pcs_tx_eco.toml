include = "signoff/pcs_tx.limits.toml"
name = "pcs_tx_eco"
design = "eco/design.json"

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
