# Model checks of the line protocol and the bank pipeline

MODELS := line_protocol bank_pipeline
BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
CC := cc
THREADS := 4
TIME_LIMIT := 300

.PHONY: all clean $(MODELS:%=check-%)

all: $(MODELS:%=check-%)

# Generate each verifier with a fixed thread count so runs repeat
$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@echo "model: generating $*"
	$(RUMUR) --threads $(THREADS) --colour off --quiet --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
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
	  grep -v "states explored\|liveness constraints\|constraints remaining" $(BUILD)/$*.log | tail -n 40; \
	  echo "model: $* FAILED (exit $$status after $$((end - start)) s)"; \
	  exit 1; \
	fi; \
	echo "model: $* passed in $$((end - start)) s, $$(grep -E '^[[:space:]]+[0-9]+ states' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
