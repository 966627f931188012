# Four-state check of the control outputs in Poppy

XPROP_DIR = $(CHECK_DIR)/xprop
XPROP_RTL ?= $(RTL_FILES)
XPROP_BENCH := tests/zrop_xcheck_tb.sv
XPROP_SIM := poppy sim --top zrop_xcheck_tb --seed 1 --threads 1 --timescale 1ns/1ps -f

.PHONY: check-bad-xprop

# Run the bench on the RTL from X, with every input defined
check-xprop:
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_RTL) $(SIM_MODELS) $(XPROP_BENCH) > $(XPROP_DIR)/files.f
	$(CHECK_RUN) $(CHECK_RESULTS) xprop $(XPROP_SIM) $(XPROP_DIR)/files.f

# Run it on a copy of the RTL whose L2 request valid has no reset
check-bad-xprop:
	mkdir -p $(XPROP_DIR)/case
	python3 tests/cases/drop_reset.py rtl/$(TOP)_l2if.sv req_valid_q $(XPROP_DIR)/case/$(TOP)_l2if.sv
	printf '%s\n' $(patsubst rtl/$(TOP)_l2if.sv,$(XPROP_DIR)/case/$(TOP)_l2if.sv,$(XPROP_RTL)) \
	  $(SIM_MODELS) $(XPROP_BENCH) > $(XPROP_DIR)/case/files.f
	$(CHECK_RUN) --expect-fail $(CHECK_BAD_RESULTS) xprop $(XPROP_SIM) $(XPROP_DIR)/case/files.f
