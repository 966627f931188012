# Netlist activity for own power runs, in Poppy

POWER_LAYOUT ?= $(LAYOUT_DIR)/final
POWER_NETLIST = $(POWER_LAYOUT)/$(TOP).v
POWER_PERIOD_PS ?= 909
POWER_PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(POWER_PERIOD_PS) / 1000 }')
POWER_OUT ?= $(BUILD)/$(TOP)/power
POWER_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# Start the block from random state in two states. From X, registers that
# are never written stay X, which gives them no duty and too little power
# (87% of the flops through an idle run).
POWER_SIM := poppy sim --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps -nospecify \
  --two-state=random:1 --two-state-module $(TOP)

power_sim_top_idle := zrop_idle_power_tb
power_sim_files_idle := tests/zrop_idle_tb.sv tests/zrop_idle_power_tb.sv
power_sim_args_idle :=
power_sim_top_workload := zrop_power_tb
power_sim_files_workload = $(BENCH_FILES) tests/zrop_power_tb.sv
power_sim_args_workload := +test=workload

.PHONY: power-sim-idle power-sim-workload

# Run the routed netlist on a bench, with the pins of every cell dumped
power-sim-idle power-sim-workload: power-sim-%:
	test -f $(POWER_NETLIST) || { echo "power: $(POWER_NETLIST) is missing"; exit 1; }
	mkdir -p $(POWER_OUT)/$*_$(POWER_PERIOD_PS)
	python3 scripts/cell_models.py $(POWER_KIT_MODELS) --own $(SIM_MODELS) -o $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/cells.v
	printf '%s\n' $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/cells.v $(SIM_MODELS) $(POWER_NETLIST) $(power_sim_files_$*) \
	  > $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/files.f
	@echo "power: simulating $(POWER_NETLIST) on $* at $(POWER_PERIOD_PS) ps"
	$(POWER_SIM) --top $(power_sim_top_$*) -f $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/files.f $(power_sim_args_$*) \
	  +period_ns=$(POWER_PERIOD_NS) +vcd=$(POWER_OUT)/$*_$(POWER_PERIOD_PS)/activity.vcd \
	  > $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/sim.log 2>&1 || { tail -20 $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/sim.log; exit 1; }
	@tail -1 $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/sim.log | grep -qx 'BENCH PASS' || \
	  { tail -20 $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/sim.log; echo "power: $* failed in the simulator"; exit 1; }
	@echo "power: $* BENCH PASS, $$(du -h $(POWER_OUT)/$*_$(POWER_PERIOD_PS)/activity.vcd | cut -f1) of activity"
