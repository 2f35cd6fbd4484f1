BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload rates errors apb reset_core reset_apb reset_min stalls review descriptors \
  lane7_latency event_paths
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_BINARY = $(BENCH_DIR)/obj/Vrcs2_combiner_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

# kit cell models are read in place for simulation only
$(BENCH_BINARY): design.json $(BENCH_RTL) tb/rcs2_combiner_tb.sv tb/sram_model.v
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module rcs2_combiner_tb -Mdir $(BENCH_DIR)/obj -j 4 \
	  $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	  $(BENCH_RTL) tb/sram_model.v tb/rcs2_combiner_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BINARY) +test=$$run +period_ns=13.02 > $(BENCH_DIR)/$$run.log 2>&1; \
	  line=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ -z "$$line" ]; then line="BENCH FAIL no verdict"; fi; \
	  echo "$$run: $$line"; \
	  case "$$line" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
