# Clock gate activity from Poppy dumps

ACTIVITY_DIR = $(BUILD)/$(TOP)/activity
ACTIVITY_BENCH := tests/zrop_activity_tb.sv
ACTIVITY_SIM := poppy sim --top zrop_activity_tb --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps -f
ACTIVITY_RUNS := workload=+test=workload overdraw=+test=overdraw miss_stream=+test=miss_stream,+seed=1,+period_ns=0.909
ACTIVITY_DUMPS = $(foreach run,$(ACTIVITY_RUNS),$(firstword $(subst =, ,$(run)))=$(ACTIVITY_DIR)/$(firstword $(subst =, ,$(run))).vcd)

.PHONY: activity activity-sim activity-bad-dump

# Run the bench tests with the gates' pins dumped, side by side
activity-sim:
	mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(ACTIVITY_BENCH) > $(ACTIVITY_DIR)/files.f
	@for run in $(ACTIVITY_RUNS); do \
	  name=$${run%%=*}; args=$$(echo $${run#*=} | tr , ' '); \
	  echo "activity: $$name $$args"; \
	  ( $(ACTIVITY_SIM) $(ACTIVITY_DIR)/files.f $$args +vcd=$(ACTIVITY_DIR)/$$name.vcd \
	      > $(ACTIVITY_DIR)/$$name.log 2>&1; echo $$? > $(ACTIVITY_DIR)/$$name.status ) & \
	done; wait
	@failed=0; for run in $(ACTIVITY_RUNS); do \
	  name=$${run%%=*}; \
	  if [ "$$(cat $(ACTIVITY_DIR)/$$name.status)" = 0 ] && tail -1 $(ACTIVITY_DIR)/$$name.log | grep -qx 'BENCH PASS'; then \
	    echo "activity: $$name BENCH PASS"; \
	  else \
	    tail -20 $(ACTIVITY_DIR)/$$name.log; echo "activity: $$name failed"; failed=1; \
	  fi; \
	done; exit $$failed

# Count each gate's enabled edges and the flops behind it
activity: activity-sim $(SYNTH_NETLIST)
	python3 scripts/gate_activity.py --netlist $(SYNTH_NETLIST) $(ACTIVITY_DUMPS) > $(ACTIVITY_DIR)/gate_activity.txt; \
	  status=$$?; cat $(ACTIVITY_DIR)/gate_activity.txt; exit $$status

# Drop one gate's enable from the workload dump, which the count must refuse
activity-bad-dump: activity-sim $(SYNTH_NETLIST)
	sed '/u_cg_tag /,/upscope/{/ enable /d}' $(ACTIVITY_DIR)/workload.vcd > $(ACTIVITY_DIR)/bad_enable.vcd
	! python3 scripts/gate_activity.py --netlist $(SYNTH_NETLIST) workload=$(ACTIVITY_DIR)/bad_enable.vcd
