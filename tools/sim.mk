# Bench runs in Poppy, four-state

SIM_DIR := $(BUILD)/$(TOP)/sim
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIM_TESTS ?= workload
SIM_SEED ?= 1

.PHONY: sim

# Run each bench test in the simulator; poppy exits 1 on $error or a failed assertion
sim:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/files.f
	@for test in $(SIM_TESTS); do \
	  echo "sim: test=$$test seed=$(SIM_SEED)"; \
	  poppy sim -f $(SIM_DIR)/files.f --top zrop_tb --seed $(SIM_SEED) --threads 1 \
	    +test=$$test +seed=$(SIM_SEED) > $(SIM_DIR)/$$test.log 2>&1 || { tail -20 $(SIM_DIR)/$$test.log; exit 1; }; \
	  tail -1 $(SIM_DIR)/$$test.log | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/$$test.log; exit 1; }; \
	  echo "sim: test=$$test BENCH PASS"; \
	done
