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

.PHONY: floorplan pdn place picture check-floorplan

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
