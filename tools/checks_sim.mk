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

# Streaming misses in Poppy, every line new, against 4.8 samples a cycle (90% of the L2 port's 16/3)
MISS_RATE_DIR = $(CHECK_DIR)/miss_rate
MISS_RATE_SIM := poppy sim --top zrop_tb --seed 1 --threads 1 --timescale 1ns/1ps -f
MISS_RATE_ARGS := +test=miss_stream +seed=1 +period_ns=0.909

.PHONY: check-miss-rate

# Run the stream with dirty lines written back, then into an empty region
# without write-backs, each with the L2 answering at once and after 64 cycles
check-miss-rate:
	mkdir -p $(MISS_RATE_DIR)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(MISS_RATE_DIR)/files.f
	status=0; \
	$(CHECK_RUN) $(CHECK_RESULTS) miss_rate $(MISS_RATE_SIM) $(MISS_RATE_DIR)/files.f $(MISS_RATE_ARGS) || status=1; \
	$(CHECK_RUN) $(CHECK_RESULTS) miss_rate_latency $(MISS_RATE_SIM) $(MISS_RATE_DIR)/files.f $(MISS_RATE_ARGS) \
	  +l2_latency=64 || status=1; \
	$(CHECK_RUN) $(CHECK_RESULTS) miss_rate_clean $(MISS_RATE_SIM) $(MISS_RATE_DIR)/files.f $(MISS_RATE_ARGS) \
	  +evictions=0 || status=1; \
	$(CHECK_RUN) $(CHECK_RESULTS) miss_rate_clean_latency $(MISS_RATE_SIM) $(MISS_RATE_DIR)/files.f $(MISS_RATE_ARGS) \
	  +evictions=0 +l2_latency=64 || status=1; \
	exit $$status
