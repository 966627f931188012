# Model checks of the line protocol and the bank pipeline

MODELS := line_protocol bank_pipeline
BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
CC := cc
THREADS := 4
TIME_LIMIT := 300

# Planted faults, each with the error its verifier must report
FAULTS := line_protocol-1 line_protocol-2 line_protocol-3 line_protocol-4 \
          bank_pipeline-1 bank_pipeline-2 bank_pipeline-3 bank_pipeline-4 \
          bank_pipeline-5
EXPECT_line_protocol-1 := second operation on one slot
EXPECT_line_protocol-2 := fill request overtakes an unacknowledged eviction of its line
EXPECT_line_protocol-3 := acknowledge error only from a stray
EXPECT_line_protocol-4 := deadlock
EXPECT_bank_pipeline-1 := second operation on one slot
EXPECT_bank_pipeline-2 := fill write meets a read of its address
EXPECT_bank_pipeline-3 := fill data with every fill buffer held
EXPECT_bank_pipeline-4 := deadlock
EXPECT_bank_pipeline-5 := eviction read meets a fill write to its address

.PHONY: all checks faults clean $(MODELS:%=check-%) $(FAULTS:%=fault-%)

all: checks faults

checks: $(MODELS:%=check-%)

faults: $(FAULTS:%=fault-%)

# Set the fault switch in a copy of the model
.SECONDEXPANSION:
$(FAULTS:%=$(BUILD)/%.m): $(BUILD)/%.m: $$(firstword $$(subst -, ,$$*)).m
	@mkdir -p $(BUILD)
	@echo "model: planting fault $(lastword $(subst -, ,$*)) in $<"
	sed 's/^  FAULT: 0;$$/  FAULT: $(lastword $(subst -, ,$*));/' $< > $@
	@grep -q '^  FAULT: $(lastword $(subst -, ,$*));$$' $@ || { rm -f $@; echo "model: no fault switch in $<"; exit 1; }

# Generate each verifier with a fixed thread count so runs repeat. The
# state is left unpacked, which runs faster, and both models fit in memory.
$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@echo "model: generating $*"
	$(RUMUR) --threads $(THREADS) --colour off --quiet --pack-state off --output $@ $<

# One thread finds the shortest trace, and the same one on every run
$(FAULTS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	@echo "model: generating $*"
	$(RUMUR) --threads 1 --colour off --quiet --pack-state off --output $@ $<

$(MODELS:%=$(BUILD)/%) $(FAULTS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier and fail on any error, a timeout or a missing summary
$(MODELS:%=check-%): check-%: $(BUILD)/%
	@echo "model: checking $* (log in $(BUILD)/$*.log)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v "states explored" $(BUILD)/$*.log | tail -n 40; \
	  echo "model: $* FAILED (exit $$status after $$((end - start)) s)"; \
	  exit 1; \
	fi; \
	echo "model: $* passed in $$((end - start)) s, $$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

# Run a verifier with a planted fault and fail unless it reports that fault's error
$(FAULTS:%=fault-%): fault-%: $(BUILD)/%
	@echo "model: checking $* (log in $(BUILD)/$*.log), expecting: $(EXPECT_$*)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/$*.log \
	   || ! grep -qF '$(EXPECT_$*)' $(BUILD)/$*.log; then \
	  grep -v "states explored" $(BUILD)/$*.log | grep -A 2 "error trace for\|^Status" ; \
	  echo "model: $* FAILED, the planted fault was not reported (exit $$status after $$((end - start)) s)"; \
	  exit 1; \
	fi; \
	echo "model: $* failed as planted in $$((end - start)) s, $$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

clean:
	rm -f $(foreach name,$(MODELS) $(FAULTS),$(BUILD)/$(name) $(BUILD)/$(name).c $(BUILD)/$(name).log) \
	      $(FAULTS:%=$(BUILD)/%.m)
