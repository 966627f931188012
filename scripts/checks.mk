# Own checks beside the sign-off command

# The checks read what the flow has built and never build it themselves, so
# a missing netlist or layout fails its check. Run the flow first.
CHECK_DIR = $(BUILD)/checks
CHECK_RESULTS = $(CHECK_DIR)/results
CHECK_BAD_RESULTS = $(CHECK_DIR)/bad_inputs
CHECK_RUN := scripts/run_check.sh
CHECK_THREADS ?= 4
CHECK_STAGE ?= final
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM
CHECK_LAYOUT = $(BUILD)/$(TOP)
OPENROAD_CHECK = PLATFORM_DIR=$(CHECK_PLATFORM) openroad -exit -no_splash -threads $(CHECK_THREADS)

# Netlists and layouts under check
SCAN_NETLIST ?= $(CHECK_LAYOUT)/$(CHECK_STAGE)/$(TOP).v
VT_STAGES ?= synth=$(CHECK_LAYOUT)/synth/$(TOP).v $(foreach stage,place cts route final,$(stage)=$(CHECK_LAYOUT)/$(stage)/$(TOP).def)
UTIL_STAGES ?= start=$(CHECK_LAYOUT)/floorplan/$(TOP).def $(foreach stage,place cts route final,$(stage)=$(CHECK_LAYOUT)/$(stage)/$(TOP).def)
SKEW_STAGE ?= $(CHECK_STAGE)
SKEW_DEF ?= $(CHECK_LAYOUT)/$(SKEW_STAGE)/$(TOP).def
SKEW_SPEF ?=
TRACKS_DEF ?= $(CHECK_LAYOUT)/$(CHECK_STAGE)/$(TOP).def
BUMPS_DEF ?= $(CHECK_LAYOUT)/$(CHECK_STAGE)/$(TOP).def
BUMPS_TOML ?= signoff/$(TOP).toml

# Limits of port register skew and SLVT share
SKEW_LIMIT_PS := 30
SKEW_SIGNOFF_SHARE := 0.05
SKEW_CORNERS := SS FF
SKEW_PERIODS := 909 869
SLVT_LIMIT_PCT := 25

CHECKS := check-scan check-xprop check-vt check-utilization check-port-skew check-reserved-tracks check-bumps check-miss-rate

.PHONY: check-all $(CHECKS) check-bad-inputs

include tools/checks_sim.mk

# Run every check, then list the results
check-all:
	rm -rf $(CHECK_RESULTS)
	-$(MAKE) -k $(CHECKS)
	@echo "checks:"
	@failed=0; \
	for name in scan xprop vt_share utilization port_skew_SS port_skew_FF reserved_tracks bumps miss_rate miss_rate_latency miss_rate_clean miss_rate_clean_latency; do \
	  if [ -f $(CHECK_RESULTS)/$$name.result ]; then cat $(CHECK_RESULTS)/$$name.result; \
	  else echo "$$name FAIL: no result"; failed=1; fi; \
	  grep -q "^$$name PASS" $(CHECK_RESULTS)/$$name.result 2>/dev/null || failed=1; \
	done; \
	exit $$failed

# Shift a random pattern through every scan chain of the netlist
SCAN_ARGS = --bench tests/zrop_scan_tb.sv --threads $(CHECK_THREADS) \
  --models tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_128x64.v tb/models/fakeregfile_32x46.v \
  --liberty $(foreach vt,RVT LVT SLVT,'$(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*')

check-scan:
	$(CHECK_RUN) $(CHECK_RESULTS) scan python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) \
	  --build $(CHECK_DIR)/scan $(SCAN_ARGS)

# SLVT share of the standard cells at each stage
check-vt:
	$(CHECK_RUN) $(CHECK_RESULTS) vt_share python3 scripts/check_vt_share.py --limit $(SLVT_LIMIT_PCT) \
	  --macro fakeregfile_128x64 --macro fakeregfile_32x46 $(VT_STAGES)

# Utilization of each stage's layout
check-utilization:
	$(CHECK_RUN) $(CHECK_RESULTS) utilization env UTIL_STAGES="$(UTIL_STAGES)" \
	  $(OPENROAD_CHECK) scripts/check_utilization.tcl

# Port register skew and insertion delay, one corner a session. A routed
# layout without a SPEF has its wires extracted.
SKEW_ENV = SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(SKEW_SPEF) SKEW_WORK=$(CHECK_DIR)/port_skew SKEW_PERIODS="$(SKEW_PERIODS)" \
  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_SIGNOFF_SHARE=$(SKEW_SIGNOFF_SHARE) SKEW_SDC=constraints/$(TOP)_func.sdc \
  SKEW_EXTRACT=$(if $(filter route final,$(SKEW_STAGE)),1,0)

check-port-skew:
	@failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  $(CHECK_RUN) $(CHECK_RESULTS) port_skew_$$corner env $(SKEW_ENV) SKEW_CORNER=$$corner \
	    $(OPENROAD_CHECK) scripts/check_port_skew.tcl || failed=1; \
	done; \
	exit $$failed

# Signal wires on the M7 tracks reserved for the L2 crossbar
check-reserved-tracks:
	$(CHECK_RUN) $(CHECK_RESULTS) reserved_tracks env TRACKS_DEF=$(TRACKS_DEF) \
	  $(OPENROAD_CHECK) scripts/check_reserved_tracks.tcl

# Supply feed points of the IR-drop check: every strap of a pad's net under
# the pad, taken from the layout's M9 straps
check-bumps:
	$(CHECK_RUN) $(CHECK_RESULTS) bumps python3 scripts/bump_sources.py $(BUMPS_DEF) --check $(BUMPS_TOML)

# Run each check on an input that it must reject: a broken scan chain, a
# register without reset, too many SLVT cells, a sparse core, a late port
# register, a wire on a reserved track and a feed point off its strap
CHECK_CASES = $(CHECK_DIR)/cases

check-bad-inputs: check-bad-xprop
	mkdir -p $(CHECK_CASES)
	python3 tests/cases/break_scan_chain.py $(SCAN_NETLIST) $(CHECK_CASES)/scan_broken.v
	$(CHECK_RUN) --expect-fail $(CHECK_BAD_RESULTS) scan python3 scripts/check_scan.py \
	  --netlist $(CHECK_CASES)/scan_broken.v --build $(CHECK_CASES)/scan $(SCAN_ARGS)
	$(CHECK_RUN) --expect-fail $(CHECK_BAD_RESULTS) vt_share python3 scripts/check_vt_share.py \
	  --limit $(SLVT_LIMIT_PCT) case=tests/cases/slvt_heavy.v
	$(CHECK_RUN) --expect-fail $(CHECK_BAD_RESULTS) utilization env UTIL_STAGES=case=tests/cases/sparse_core.def \
	  $(OPENROAD_CHECK) scripts/check_utilization.tcl
	$(CHECK_RUN) --expect-fail $(CHECK_BAD_RESULTS) utilization env UTIL_STAGES=start=tests/cases/sparse_core.def \
	  $(OPENROAD_CHECK) scripts/check_utilization.tcl
	env CASE_PORT=color_tag[0] CASE_SOURCE_DEF=$(SKEW_DEF) CASE_DEF=$(CHECK_CASES)/late_port_register.def \
	  $(OPENROAD_CHECK) tests/cases/delay_port_register_clock.tcl
	$(CHECK_RUN) --expect-fail $(CHECK_BAD_RESULTS) port_skew env $(SKEW_ENV) SKEW_CORNER=SS \
	  SKEW_DEF=$(CHECK_CASES)/late_port_register.def SKEW_WORK=$(CHECK_CASES)/port_skew \
	  $(OPENROAD_CHECK) scripts/check_port_skew.tcl
	$(CHECK_RUN) --expect-fail $(CHECK_BAD_RESULTS) reserved_tracks env TRACKS_DEF=tests/cases/m7_reserved_wire.def \
	  $(OPENROAD_CHECK) scripts/check_reserved_tracks.tcl
	sed '0,/\["M9", \([0-9.]*\),/s//["M9", 1\1,/' $(BUMPS_TOML) > $(CHECK_CASES)/bump_off_strap.toml
	! cmp -s $(BUMPS_TOML) $(CHECK_CASES)/bump_off_strap.toml
	$(CHECK_RUN) --expect-fail $(CHECK_BAD_RESULTS) bumps python3 scripts/bump_sources.py $(BUMPS_DEF) \
	  --check $(CHECK_CASES)/bump_off_strap.toml
	@cat $(CHECK_BAD_RESULTS)/*.result
