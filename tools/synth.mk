# Synthesis and equivalence with gatesyn and eqcheck

# Sources and settings
RTL_FILES := rtl/$(TOP)_pkg.sv $(filter-out rtl/$(TOP)_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(wildcard constraints/*.sdc)
NUM_BANKS ?= 4
SYNTH_VT ?= RVT LVT
SYNTH_EFFORT ?= high
SYNTH_SDC ?= constraints/$(TOP)_func.sdc
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesize for the clock raise, because the ECO can only size, swap and buffer
SYNTH_PERIOD_PS ?= 869

# Synthesized netlist, reports and the stages that guide the equivalence check
SYNTH_DIR := $(BUILD)/$(TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages

# Run one synthesis into a folder: $(call run_synth,folder,banks)
define run_synth
	mkdir -p $(1)
	ZROP_CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) gatesyn tools/synth.tcl top $(TOP) out $(1) banks $(2) \
	  threads $(THREADS) vt "$(SYNTH_VT)" effort $(SYNTH_EFFORT) sdc $(SYNTH_SDC) rtl "$(RTL_FILES)" \
	  2> $(1)/synth.log || (tail -20 $(1)/synth.log; rm -f $(1)/$(TOP).v; exit 1)
endef

.PHONY: synth synth-sizing synth-timing equiv

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	$(call run_synth,$(SYNTH_DIR),$(NUM_BANKS))

# Size the tile cache: one synthesis for each bank count
SIZING_BANKS := 4 3 2
SIZING_NETLISTS := $(foreach banks,$(SIZING_BANKS),$(BUILD)/$(TOP)/synth_banks$(banks)/$(TOP).v)

synth-sizing: $(SIZING_NETLISTS)
	@for banks in $(SIZING_BANKS); do \
	  echo "NUM_BANKS=$$banks: $$(tr '\n' ' ' < $(BUILD)/$(TOP)/synth_banks$$banks/summary.txt)"; \
	done

$(BUILD)/$(TOP)/synth_banks%/$(TOP).v: tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	$(call run_synth,$(@D),$*)

# Time the synthesized netlist at the period of TIMING_PERIOD_PS
TIMING_PERIOD_PS ?= 869
TIMING_DIR := $(SYNTH_DIR)/timing_$(TIMING_PERIOD_PS)

synth-timing: $(SYNTH_NETLIST)
	mkdir -p $(TIMING_DIR)
	ZROP_CLK_PERIOD_PS=$(TIMING_PERIOD_PS) gatesyn tools/synth.tcl top $(TOP) out $(TIMING_DIR) \
	  netlist $(SYNTH_NETLIST) threads $(THREADS) vt "$(SYNTH_VT) SLVT" sdc $(SYNTH_SDC) \
	  2> $(TIMING_DIR)/timing.log || (tail -20 $(TIMING_DIR)/timing.log; exit 1)

# Prove a netlist equal to the RTL. equiv-rtl proves the synthesized netlist
# against the RTL. For a later netlist in EQUIV_NETLIST, such as the placed
# one, equiv also proves it against the synthesized netlist, so the two proofs
# chain to the RTL. The scan outputs are taken off every side and scan_en is
# held at 0. Each job runs in its own real folder, with its inputs one below.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= netlist
EQUIV_RTL_DIR := $(BUILD)/$(TOP)/equiv_rtl
EQUIV_DIR := $(BUILD)/$(TOP)/equiv_$(EQUIV_NAME)
EQUIV_WALL_S ?= 3600
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_32x46.lib

# Write a job from its template: $(call equiv_job,template,folder)
define equiv_job
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/equiv/$(1) > $(2)/job.yaml
	printf "  - '%s'\n" $(EQUIV_LIBS) >> $(2)/job.yaml
endef

.PHONY: equiv-rtl equiv-netlist

ifeq ($(abspath $(EQUIV_NETLIST)),$(abspath $(SYNTH_NETLIST)))
equiv: equiv-rtl
else
equiv: equiv-netlist
endif

equiv-rtl: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_RTL_DIR)
	mkdir -p $(EQUIV_RTL_DIR)/in
	@echo "equivalence: reference from the RTL, NUM_BANKS=$(NUM_BANKS)"
	gatesyn ref --top $(TOP) -G NUM_BANKS=$(NUM_BANKS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_RTL_DIR)/in/ref.findings -o $(EQUIV_RTL_DIR)/in/ref.v \
	  $(RTL_FILES) 2> $(EQUIV_RTL_DIR)/ref.log || (tail -20 $(EQUIV_RTL_DIR)/ref.log; exit 1)
	python3 tools/equiv/drop_port.py scan_out $(SYNTH_NETLIST) $(EQUIV_RTL_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQUIV_RTL_DIR)/in/stages
	$(call equiv_job,rtl.yaml.in,$(EQUIV_RTL_DIR))
	@echo "equivalence: $(SYNTH_NETLIST) against the RTL"
	cd $$(realpath $(EQUIV_RTL_DIR)) && eqcheck --config job.yaml

equiv-netlist: equiv-rtl $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_RTL_DIR)/in/net.v $(EQUIV_DIR)/in/golden.v
	python3 tools/equiv/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	$(call equiv_job,netlist.yaml.in,$(EQUIV_DIR))
	@echo "equivalence: $(EQUIV_NETLIST) against $(SYNTH_NETLIST)"
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml
