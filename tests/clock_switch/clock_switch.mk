CHECK_WORK ?= $(CURDIR)/build/checks
NETLIST ?= $(CURDIR)/build/flow/views/pcs_tx.v

.PHONY: check-clock-switch check-clock-switch-netlist check-clock-switch-netlist-negative

# clk_core phases over mode switches with the group idle, and a datapath reset with clk_pma stopped
check-clock-switch:
	bash tests/clock_switch/clock_switch.sh $(CHECK_WORK)/clock_switch

# the same testbench on the clock switch and mode control cut out of the final netlist
check-clock-switch-netlist:
	bash tests/clock_switch/netlist.sh $(NETLIST) $(CHECK_WORK)/clock_switch_netlist

# a copy of the netlist with a plain clk_core mux, on which the check above must fail
check-clock-switch-netlist-negative:
	bash tests/clock_switch/netlist_negative.sh $(NETLIST) $(CHECK_WORK)/clock_switch_netlist_negative
