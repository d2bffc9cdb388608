CHECK_WORK ?= $(CURDIR)/build/checks

.PHONY: check-interface check-interface-negative

# withdrawn commit with clk_pma stopped, datapath reset at the snapshot load, entry without a credit
check-interface:
	bash tests/interface/interface.sh $(CHECK_WORK)/interface

# the same cases with wrong expectations, each of which must fail every check
check-interface-negative:
	bash tests/interface/interface.sh $(CHECK_WORK)/interface_negative wrong
