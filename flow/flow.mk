# Layout flow from the synthesized netlist to the placed design

include tools/pnr.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR ?= $(BUILD)/$(TOP)
LAYOUT_NETLIST ?= $(BUILD)/$(TOP)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/$(TOP)_func.sdc
LAYOUT_SCRIPTS := flow/settings.tcl flow/setup.tcl
LAYOUT_ENV = DESIGN_NAME=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT_DIR) \
  NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)
LAYOUT_PICTURE := doc/images/$(TOP)_placed.png

.PHONY: floorplan pdn place cts route final gds picture routed-picture check-floorplan

floorplan: $(LAYOUT_DIR)/floorplan/$(TOP).odb
pdn: $(LAYOUT_DIR)/pdn/$(TOP).odb
place: $(LAYOUT_DIR)/place/$(TOP).odb

$(LAYOUT_DIR)/place/$(TOP).def $(LAYOUT_DIR)/place/$(TOP).v: $(LAYOUT_DIR)/place/$(TOP).odb

$(LAYOUT_DIR)/floorplan/$(TOP).odb: $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) $(LAYOUT_SCRIPTS) \
  flow/floorplan.tcl flow/scan.tcl
	mkdir -p $(@D)
	$(call run_pnr,flow/floorplan.tcl,$(@D)/floorplan.log,strict)

$(LAYOUT_DIR)/pdn/$(TOP).odb: $(LAYOUT_DIR)/floorplan/$(TOP).odb $(LAYOUT_SCRIPTS) flow/pdn.tcl
	mkdir -p $(@D)
	$(call run_pnr,flow/pdn.tcl,$(@D)/pdn.log,strict)

$(LAYOUT_DIR)/place/$(TOP).odb: $(LAYOUT_DIR)/pdn/$(TOP).odb $(LAYOUT_SCRIPTS) flow/place.tcl \
  flow/scan.tcl flow/report.tcl
	mkdir -p $(@D)
	$(call run_pnr,flow/place.tcl,$(@D)/place.log)

# Clock tree, routing and the final database
cts: $(LAYOUT_DIR)/cts/$(TOP).odb
route: $(LAYOUT_DIR)/route/$(TOP).odb
final: $(LAYOUT_DIR)/final/$(TOP).odb

$(LAYOUT_DIR)/cts/$(TOP).def $(LAYOUT_DIR)/cts/$(TOP).v: $(LAYOUT_DIR)/cts/$(TOP).odb

$(LAYOUT_DIR)/cts/$(TOP).odb: $(LAYOUT_DIR)/place/$(TOP).odb $(LAYOUT_SCRIPTS) flow/cts.tcl flow/report.tcl
	mkdir -p $(@D)
	$(call run_pnr,flow/cts.tcl,$(@D)/cts.log)

# Show which register the functional port budgets take as their reference
# on the tree stage's database, for each order of reading the constraints
.PHONY: budget-reference
budget-reference: $(LAYOUT_DIR)/cts/$(TOP).odb
	$(call run_pnr,scripts/budget_reference.tcl,$(LAYOUT_DIR)/cts/budget_reference.log)
	grep '^budget:' $(LAYOUT_DIR)/cts/budget_reference.log

$(LAYOUT_DIR)/route/$(TOP).def $(LAYOUT_DIR)/route/$(TOP).v: $(LAYOUT_DIR)/route/$(TOP).odb

$(LAYOUT_DIR)/route/$(TOP).odb: $(LAYOUT_DIR)/cts/$(TOP).odb $(LAYOUT_SCRIPTS) flow/route.tcl flow/report.tcl
	mkdir -p $(@D)
	$(call run_pnr,flow/route.tcl,$(@D)/route.log)

$(LAYOUT_DIR)/final/$(TOP).def $(LAYOUT_DIR)/final/$(TOP).v: $(LAYOUT_DIR)/final/$(TOP).odb

$(LAYOUT_DIR)/final/$(TOP).odb: $(LAYOUT_DIR)/route/$(TOP).odb $(LAYOUT_SCRIPTS) flow/final.tcl flow/report.tcl
	mkdir -p $(@D)
	$(call run_pnr,flow/final.tcl,$(@D)/final.log)

# GDS of the final database, with the cells' layouts from the kit. The
# register files have none and stay empty.
GDS_FILE := $(LAYOUT_DIR)/final/$(TOP).gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

gds: $(GDS_FILE)

$(GDS_FILE): $(LAYOUT_DIR)/final/$(TOP).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

# Overview of the routed design for the README: macros, the density of the
# standard cells and the pins of each interface on their edges
ROUTED_PICTURE := doc/images/$(TOP)_routed.png

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(LAYOUT_DIR)/final/$(TOP).def flow/picture_overview.py
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/picture_overview.py $< $@ 640

# Picture of the placed design for the README, and its congestion map
picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/place/$(TOP).odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/place/$(TOP).def \
	  PICTURE_FILE=$@ CONGESTION_FILE=$(LAYOUT_DIR)/place/congestion.png PICTURE_WIDTH=640 \
	  openroad -exit -no_splash flow/picture.tcl

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(LAYOUT_DIR)/place/$(TOP).odb
	CHECK_DEF=$(LAYOUT_DIR)/place/$(TOP).def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# Timing ECO for the clock raise on the frozen routed database. Each round
# starts from the one before it, the first from the final database, and the
# last one's files are gathered in the ECO folder that sign-off reads.
ECO_PERIOD_PS := 869
ECO_ROUNDS := 1
ECO_STAGES := $(addprefix eco,$(ECO_ROUNDS))
ECO_DIR := $(LAYOUT_DIR)/eco
ECO_LAST := $(LAYOUT_DIR)/$(lastword $(ECO_STAGES))
ECO_SCRIPTS := $(LAYOUT_SCRIPTS) eco/settings.tcl eco/setup.tcl flow/report.tcl
ECO_FILES := $(TOP).odb $(TOP).def $(TOP).v $(TOP).spef $(TOP).gds

define eco_round
$(LAYOUT_DIR)/eco$(1)/$(TOP).odb: $(LAYOUT_DIR)/$(word $(1),final $(ECO_STAGES))/$(TOP).odb eco/round$(1).tcl $(ECO_SCRIPTS)
	mkdir -p $$(@D)
	ECO_PERIOD_PS=$(ECO_PERIOD_PS) $$(strip $$(call run_pnr,eco/round$(1).tcl,$$(@D)/round.log))
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

$(LAYOUT_DIR)/eco%/$(TOP).def $(LAYOUT_DIR)/eco%/$(TOP).v $(LAYOUT_DIR)/eco%/$(TOP).spef: $(LAYOUT_DIR)/eco%/$(TOP).odb ;

$(LAYOUT_DIR)/eco%/$(TOP).gds: $(LAYOUT_DIR)/eco%/$(TOP).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

# Gather the last round's files
$(addprefix $(ECO_DIR)/,$(ECO_FILES)): $(ECO_DIR)/%: $(ECO_LAST)/%
	mkdir -p $(@D)
	cp $< $@

# Hand-off views of each revision, named by its period: GDS, abstract,
# netlist, parasitics and Liberty at SS and FF, and each mode's constraints.
# The Liberty models come from copies of the constraints without the
# driving cell lines.
VIEWS_DIR := $(BUILD)/views
VIEWS_SDC_DIR := $(VIEWS_DIR)/sdc_undriven
VIEWS_CORNERS := SS FF
VIEWS_REVISIONS := 909:final 869:eco
VIEWS_SDC := $(addprefix $(VIEWS_SDC_DIR)/,$(notdir $(SDC_FILES)))
VIEWS_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).spef $(TOP)_func_$(corner).lib) \
  $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_capture.sdc

$(VIEWS_SDC_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# Rules of one revision: $(call views_revision,period,stage)
define views_revision
$(VIEWS_DIR)/$(TOP)_$(1)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_$(1)/$(TOP)_func_%.lib: $(LAYOUT_DIR)/$(2)/$(TOP).odb \
  flow/views.tcl flow/settings.tcl $(VIEWS_SDC) $(SDC_FILES)
	mkdir -p $$(@D)
	VIEWS_DIR=$$(@D) VIEWS_DB=$$< VIEWS_SDC_DIR=$(VIEWS_SDC_DIR) VIEWS_PERIOD=$(1) VIEWS_KIND=timing VIEWS_CORNER=$$* \
	  $$(strip $$(call run_pnr,flow/views.tcl,$$(@D)/timing_$$*.log))

$(addprefix $(VIEWS_DIR)/$(TOP)_$(1)/,$(TOP).lef $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_capture.sdc) &: \
  $(LAYOUT_DIR)/$(2)/$(TOP).odb flow/views.tcl flow/settings.tcl $(SDC_FILES)
	mkdir -p $$(@D)
	VIEWS_DIR=$$(@D) VIEWS_DB=$$< VIEWS_PERIOD=$(1) VIEWS_KIND=abstract VIEWS_CORNER=SS \
	  $$(strip $$(call run_pnr,flow/views.tcl,$$(@D)/abstract.log))

$(VIEWS_DIR)/$(TOP)_$(1)/$(TOP).gds: $(LAYOUT_DIR)/$(2)/$(TOP).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(TOP)_$(1)/$(TOP).v: $(LAYOUT_DIR)/$(2)/$(TOP).v
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(word 1,$(subst :, ,$(revision))),$(word 2,$(subst :, ,$(revision))))))

VIEWS := $(foreach revision,$(VIEWS_REVISIONS),$(addprefix $(VIEWS_DIR)/$(TOP)_$(word 1,$(subst :, ,$(revision)))/,$(VIEWS_FILES)))
