# Reference-model vectors, testbench runs in Verilator, skid depth sweep

VERIF_DIR := $(BUILD)/verif
VERIF_THREADS := 4

# RTL in the order the testbench compiles it, leaf modules first
VERIF_RTL := \
	rtl/tla_sync2.sv \
	rtl/tla_reset_sync.sv \
	rtl/tla_clock_gate.sv \
	rtl/tla_ctx_ram.sv \
	rtl/tla_evt_ram.sv \
	rtl/tla_lane_lookup.sv \
	rtl/tla_lane_bearer_update.sv \
	rtl/tla_lane_flow_update.sv \
	rtl/tla_lane_record_fifo.sv \
	rtl/tla_lane.sv \
	rtl/tla_ingress.sv \
	rtl/tla_xbar.sv \
	rtl/tla_rec_merge.sv \
	rtl/tla_evt_buffer.sv \
	rtl/tla_apb_counter.sv \
	rtl/tla_evt_count.sv \
	rtl/tla_apb_slave.sv \
	rtl/tla_apb_regs.sv \
	rtl/tla_apb.sv \
	rtl/tla_top.sv

VERIF_MODELS := \
	tb/macros/fakeregfile_128x64.sv \
	tb/macros/fakeram_256x64.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERIF_BENCH := tb/tla_tb.sv

# Bench runs, one plusargs set each, written the way signoff names them (test=random,seed=1 is
# +test=random +seed=1). design.json lists the same sets under bench.plusargs.
VERIF_RUNS := \
	test=workload \
	test=random,seed=1 \
	test=random,seed=2 \
	test=hazard \
	test=directed \
	test=credits \
	test=readout \
	test=apb_reset \
	test=stall \
	test=clk_reset \
	test=pclk_reset \
	test=desc_stall

VERIF_PERIOD_NS := 1.111
VERIF_SKID_DEPTHS := 1 2 3 4

VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	--top-module tla_tb -j $(VERIF_THREADS)

comma := ,

.PHONY: vectors sim skid-sweep model-test verif-plusargs verif-rtl-check

vectors:
	python3 model/gen_cases.py
	python3 model/gen_stall_cases.py

model-test:
	python3 -m unittest discover -s tests -p 'test_model.py'

# The plusargs sets as a JSON list, for bench.plusargs in design.json
verif-plusargs:
	@echo '[$(foreach run,$(VERIF_RUNS),"+$(subst $(comma), +,$(run))",)]' | sed 's/,]/]/'

verif-rtl-check:
	@missing="$(filter-out $(VERIF_RTL),$(wildcard rtl/*.sv))"; \
	if [ -n "$$missing" ]; then echo "not in VERIF_RTL: $$missing"; exit 1; fi

$(VERIF_DIR)/obj/tla_tb: $(VERIF_RTL) $(VERIF_MODELS) $(VERIF_BENCH) | verif-rtl-check
	mkdir -p $(VERIF_DIR)/obj
	$(VERILATOR_BENCH) -Mdir $(VERIF_DIR)/obj -o tla_tb $(VERIF_MODELS) $(VERIF_RTL) $(VERIF_BENCH) \
	  > $(VERIF_DIR)/obj/build.log 2>&1 || { tail -n 30 $(VERIF_DIR)/obj/build.log; exit 1; }

# Each run starts from the project root, and passes only when its last own line is BENCH PASS
sim: $(VERIF_DIR)/obj/tla_tb
	@mkdir -p $(VERIF_DIR)/runs; status=0; all_start=$$(date +%s.%N); \
	for run in $(VERIF_RUNS); do \
	  log=$(VERIF_DIR)/runs/$$(echo $$run | tr ',=' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(VERIF_DIR)/obj/tla_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(VERIF_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=PASS; else result="$$last"; status=1; fi; \
	  printf '%-22s %6.2f s  %s\n' $$run $$seconds "$$result"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	printf 'all runs %.2f s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$all_start }"); \
	exit $$status

# The bench cannot override SKID_DEPTH, so each depth gets its own copy of the RTL
skid-sweep: | verif-rtl-check
	@status=0; \
	for depth in $(VERIF_SKID_DEPTHS); do \
	  dir=$(VERIF_DIR)/skid$$depth; \
	  mkdir -p $$dir/rtl $$dir/obj; \
	  cp $(VERIF_RTL) $$dir/rtl/; \
	  sed -i "s/\(parameter int SKID_DEPTH = \)[0-9]\+/\1$$depth/" $$dir/rtl/tla_top.sv; \
	  grep -q "parameter int SKID_DEPTH = $$depth\b" $$dir/rtl/tla_top.sv \
	    || { echo "SKID_DEPTH default not found in tla_top.sv"; exit 1; }; \
	  $(VERILATOR_BENCH) -Mdir $$dir/obj -o tla_tb $(VERIF_MODELS) $(addprefix $$dir/,$(VERIF_RTL)) \
	    $(VERIF_BENCH) > $$dir/obj/build.log 2>&1 || { tail -n 30 $$dir/obj/build.log; exit 1; }; \
	  $$dir/obj/tla_tb +test=workload +period_ns=$(VERIF_PERIOD_NS) > $$dir/workload.log 2>&1; \
	  rate=$$(sed -n 's/^FIGURE lane_rate_permille //p' $$dir/workload.log); \
	  last=$$(grep -v '^- ' $$dir/workload.log | tail -n 1); \
	  echo "SKID_DEPTH $$depth: lane_rate_permille $${rate:-none}, $$last"; \
	  if [ "$$rate" != 1000 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status
