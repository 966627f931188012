# zrop power runs

# Run each workload on each revision with the sign-off power check, then
# tabulate it by kind and by unit. The idle bench is not among them, because
# the check takes only runs of the bench in design.json. POWER_ROOT runs in
# another checkout, such as a release clone, which must hold the
# configuration.
POWER_ROOT ?= .
POWER_CONFIG := signoff/$(TOP)_power.toml
POWER_JOBS ?= 4
POWER_WORKLOADS := overdraw
POWER_RUNS := $(foreach workload,$(POWER_WORKLOADS),power-$(workload)-909 power-$(workload)-869)

power_layout_909 = $(LAYOUT_DIR)/final
power_layout_869 = $(ECO_DIR)
power_period_909 = 909
power_period_869 = $(ECO_PERIOD_PS)
power_plusargs_869 = +period_ns=$(ECO_PERIOD_NS)
power_workload = $(word 1,$(subst -, ,$*))
power_revision = $(word 2,$(subst -, ,$*))

.PHONY: power $(POWER_RUNS)

power: $(POWER_RUNS)

# Run one workload on one revision, and write its tables beside the report
$(POWER_RUNS): power-%:
	cd $(POWER_ROOT) && $(SIGNOFF) run $(POWER_CONFIG) --only power -j $(POWER_JOBS) \
	  --out $(BUILD)/signoff/power_$(subst -,_,$*) \
	  -D layout=$(power_layout_$(power_revision)) -D period_ps=$(power_period_$(power_revision)) \
	  -D workload="$(strip test=$(power_workload) $(power_plusargs_$(power_revision)))"
	cd $(POWER_ROOT) && python3 $(CURDIR)/scripts/power_by_unit.py $(BUILD)/signoff/power_$(subst -,_,$*) \
	  > $(BUILD)/signoff/power_$(subst -,_,$*)/by_unit.txt

# Own power of the routed netlist from the simulator's dump, for runs that
# the sign-off check cannot take, such as idle. POWER_LAYOUT, POWER_SPEF and
# POWER_PERIOD_PS name the revision, and the workload run calibrates the
# method against the sign-off figure.
POWER_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/TT.spef
POWER_SDC ?= constraints/$(TOP)_func.sdc
POWER_MAX_UNANNOTATED_PCT ?= 3
power_scope_idle := zrop_idle_power_tb/idle/dut
power_scope_workload := zrop_power_tb/bench/dut

.PHONY: power-idle power-workload

# Compute the power from the dump, then tabulate it by kind and by unit
power-idle power-workload: power-%: power-sim-%
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(TOP) ZROP_CLK_PERIOD_PS=$(POWER_PERIOD_PS) \
	  POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	  POWER_VCD=$(POWER_OUT)/$*_$(POWER_PERIOD_PS)/activity.vcd POWER_SCOPE=$(power_scope_$*) \
	  POWER_RUN_DIR=$(POWER_OUT)/$*_$(POWER_PERIOD_PS) POWER_MAX_UNANNOTATED_PCT=$(POWER_MAX_UNANNOTATED_PCT) \
	  openroad -no_init -exit scripts/power_from_vcd.tcl > $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/power.log 2>&1 || \
	  { tail -20 $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/power.log; exit 1; }
	python3 scripts/power_by_unit.py --own $(POWER_OUT)/$*_$(POWER_PERIOD_PS) --netlist $(POWER_NETLIST) \
	  > $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/by_unit.txt
	cat $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/by_unit.txt
