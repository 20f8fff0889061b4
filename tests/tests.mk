# Glenelg-SPMM cases and local bench runs

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_DIR ?= build/bench_dev
BENCH_JOBS ?= 4
PERIOD_NS ?= 0.943
RTL_FILES ?= rtl/spmm_pkg.sv $(filter-out rtl/spmm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_FILES ?= $(sort $(wildcard sim/macros/*.v))
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES ?= tb/spmm_tile_tb.sv
BENCH_RUNS ?= workload lend_skew lend_last empty_band dense_band drain_end backpressure reset_core reset_axil axil_regs \
  lend_rules reset_lend reset_lend_short

.PHONY: cases bench-build bench-local trace trace-compare trial-trace trace-compare-fault xcheck xcheck-fault

cases:
	$(PYTHON) tests/gen_cases.py

$(BENCH_DIR)/obj/bench: $(BENCH_FILES) $(RTL_FILES) $(MACRO_FILES) $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)
	@echo "building the bench in $(BENCH_DIR)"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
	  --top-module spmm_tile_tb --Mdir $(BENCH_DIR)/obj -o bench \
	  $(CELL_MODELS) $(MACRO_FILES) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/bench

# Run each test from the project's root, passing it only on a last line of BENCH PASS
bench-local: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^$$' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-14s pass  %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL  %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 -e 'error at' -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(if $(filter workload,$(BENCH_RUNS)),grep -h '^FIGURE\|^utilization' $(BENCH_DIR)/workload.log 2>/dev/null;) \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# Port trace of the sustained workload, compared with the trial RTL's
trace:
	$(PYTHON) scripts/trace_compare.py --run-only

trace-compare:
	$(PYTHON) scripts/trace_compare.py

# Run at the trial commit only, as its output is the reference of every later comparison
trial-trace:
	$(PYTHON) scripts/trace_compare.py --write-trial

# Pass only if the comparison finds the line changed in the bad copy
trace-compare-fault:
	@$(PYTHON) scripts/trace_compare.py --reference tests/cases/trial_trace_bad.txt; \
	code=$$?; \
	if [ $$code -eq 1 ]; then echo "trace-compare-fault: the comparison failed on the bad copy, as it must"; \
	else echo "trace-compare-fault: FAIL, the comparison exited with $$code instead of 1"; exit 1; fi

# Four-state run from power-up, and the same run with the partition resets never applied
xcheck:
	scripts/xcheck

xcheck-fault:
	scripts/xcheck --expect-fault no_partition_reset
