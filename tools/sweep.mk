# Line-buffer sweep: the streaming-miss rate, cells and starting utilization
# of the RTL with each count of fill and eviction buffers

SWEEP_DIR = $(BUILD)/sweep
SWEEP_COUNTS ?= 2_2 2_3 2_4 3_2 3_3 3_4 4_2 4_3 4_4 5_2 5_3 5_4 6_2 6_3 6_4
SWEEP_TABLE = $(SWEEP_DIR)/line_buffers.csv
SWEEP_STREAMS := wb0= wb64=+l2_latency=64 clean0=+evictions=0 clean64=+evictions=0,+l2_latency=64

.PHONY: sweep-line-buffers

# Each count gets a scratch copy of the RTL with FILLS and EVICTS set, its
# four streams in the simulator, a synthesis and the floorplan stage's count
sweep-line-buffers:
	mkdir -p $(SWEEP_DIR)
	echo "fill,eviction,wb0,wb64,clean0,clean64,cells,start_utilization_pct" > $(SWEEP_TABLE)
	@set -e; for count in $(SWEEP_COUNTS); do \
	  fills=$${count%_*}; evicts=$${count#*_}; dir=$(SWEEP_DIR)/$$count; \
	  echo "sweep: $$fills fill and $$evicts eviction buffers in $$dir"; \
	  rm -rf $$dir; mkdir -p $$dir/rtl $$dir/layout/synth; \
	  cp $(RTL_FILES) $$dir/rtl/; \
	  sed -i "s/localparam int FILLS = [0-9]*;/localparam int FILLS = $$fills;/; s/localparam int EVICTS = [0-9]*;/localparam int EVICTS = $$evicts;/" $$dir/rtl/$(TOP)_l2if.sv; \
	  grep -q "localparam int FILLS = $$fills;" $$dir/rtl/$(TOP)_l2if.sv; \
	  grep -q "localparam int EVICTS = $$evicts;" $$dir/rtl/$(TOP)_l2if.sv; \
	  rtl="$(addprefix $$dir/,$(RTL_FILES))"; \
	  printf '%s\n' $$rtl $(SIM_MODELS) $(BENCH_FILES) > $$dir/files.f; \
	  rates=""; \
	  for stream in $(SWEEP_STREAMS); do \
	    name=$${stream%%=*}; args=$$(echo $${stream#*=} | tr , ' '); \
	    $(MISS_RATE_SIM) $$dir/files.f $(MISS_RATE_ARGS) $$args > $$dir/$$name.log 2>&1 || true; \
	    rate=$$(sed -n 's/^FIGURE miss_stream_samples_per_cycle //p' $$dir/$$name.log | tail -n 1); \
	    if [ -z "$$rate" ]; then echo "sweep: no rate in $$dir/$$name.log"; exit 1; fi; \
	    rates="$$rates,$$rate"; \
	  done; \
	  ZROP_CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) gatesyn tools/synth.tcl top $(TOP) out $$dir/layout/synth banks $(NUM_BANKS) \
	    threads $(THREADS) vt "$(SYNTH_VT)" effort $(SYNTH_EFFORT) sdc $(SYNTH_SDC) rtl "$$rtl" 2> $$dir/synth.log; \
	  $(MAKE) --no-print-directory floorplan LAYOUT_DIR=$$dir/layout LAYOUT_NETLIST=$$dir/layout/synth/$(TOP).v \
	    > $$dir/floorplan.out 2>&1 || true; \
	  cells=$$(sed -n 's/^floorplan: \([0-9]*\) cells of.*/\1/p' $$dir/floorplan.out); \
	  start=$$(sed -n 's/.*um2), \([0-9.]*\)% starting utilization.*/\1/p' $$dir/floorplan.out); \
	  if [ -z "$$cells" ] || [ -z "$$start" ]; then echo "sweep: no floorplan count in $$dir/floorplan.out"; exit 1; fi; \
	  echo "$$fills,$$evicts$$rates,$$cells,$$start" | tee -a $(SWEEP_TABLE); \
	done
