# zrop build

TOP := zrop
BUILD := build
THREADS ?= 8
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
STAMPS := $(BUILD)/stamps

include tools/synth.mk
include flow/flow.mk
include tools/sim.mk
include tools/sweep.mk
include tools/activity.mk
include tools/power_sim.mk
include scripts/checks.mk
include scripts/power.mk

.PHONY: all bench verify model early ci signoff clean

all: place

# Run a stamp rule on every call; the stamp itself changes only with content
.PHONY: FORCE
FORCE:

# Check the lock, design.json and every bench run
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# Bench runs with coverage and mutants
verify:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/verify

# Model-check the line protocol and the bank pipeline (outside CI)
model:
	command -v rumur > /dev/null || apt-get install -y -qq rumur
	$(MAKE) -C model

# Constraints and taps on the placed design, in every mode and corner
early: $(LAYOUT_DIR)/place/$(TOP).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# Everything CI runs, in order, with a count of passed steps
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Prove the placed netlist equal to the RTL
.PHONY: equiv-place
equiv-place: $(LAYOUT_DIR)/place/$(TOP).v
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/place/$(TOP).v EQUIV_NAME=place

# Run the ECO rounds for the clock raise and prove each round's netlist
# equal to the synthesized one
.PHONY: eco views

eco: $(addprefix $(ECO_DIR)/,$(ECO_FILES))
	for stage in $(ECO_STAGES); do \
	  $(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/$$stage/$(TOP).v EQUIV_NAME=$$stage || exit 1; \
	done

# Write the hand-off views of both revisions
views: $(VIEWS)

# Rebuild both revisions to GDS, the 909 ps layout and its ECO to 869 ps,
# then run the whole sign-off and the own checks on each, every sign-off
# run into a folder of its own. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_eco.toml

ECO_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(ECO_PERIOD_PS) / 1000 }')

# Own checks of the ECO revision, on its layout and at its period
ECO_CHECKS = CHECK_DIR=$(BUILD)/checks_eco SCAN_NETLIST=$(ECO_DIR)/$(TOP).v \
  VT_STAGES="synth=$(SYNTH_NETLIST) final=$(LAYOUT_DIR)/final/$(TOP).def eco=$(ECO_DIR)/$(TOP).def" \
  UTIL_STAGES="start=$(LAYOUT_DIR)/floorplan/$(TOP).def final=$(LAYOUT_DIR)/final/$(TOP).def eco=$(ECO_DIR)/$(TOP).def" \
  SKEW_DEF=$(ECO_DIR)/$(TOP).def SKEW_STAGE=eco SKEW_SPEF=$(ECO_DIR)/$(TOP).spef SKEW_PERIODS=$(ECO_PERIOD_PS) \
  TRACKS_DEF=$(ECO_DIR)/$(TOP).def BUMPS_DEF=$(ECO_DIR)/$(TOP).def BUMPS_TOML=signoff/$(TOP)_eco.toml MISS_RATE_ARGS="+test=miss_stream +seed=1 +period_ns=$(ECO_PERIOD_NS)"

.PHONY: signoff-base signoff-eco check-all-eco

signoff: gds eco
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-base:
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-all || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-all-eco || status=1; \
	exit $$status

check-all-eco:
	$(MAKE) check-all $(ECO_CHECKS)

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/signoff $(STAMPS)
