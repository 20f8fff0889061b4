# Glenelg-SPMM B0 bench

B0_BUILD ?= build/b0
B0_RUNS ?= lend_b0
B0_CASES_CHECKED ?= $(B0_RUNS)
B0_PARTS ?= offer lone_window finished_scan new_job
B0_PARTS_A0_FAIL ?= offer lone_window new_job
B0_UTILIZATION_GOAL ?= 0.85
B0_BENCH_DIR ?= $(if $(filter command line,$(origin BENCH_DIR)),$(BENCH_DIR),$(B0_BUILD)/bench)
B0_FAULT_DIR ?= $(B0_BUILD)/bench_a0

.PHONY: b0-sources b0-cases b0-bench b0-bench-fault

# Copy the frozen bench, model and tests, patch them and write the cases with the patched generator.
# Only files whose contents changed are replaced, so that an unchanged bench is not built again.
# The B0 cases are also kept in eco/b0/cases for runs from the project's root, and must match.
b0-sources:
	@echo "b0-sources: tb, model and tests patched into $(B0_BUILD)"
	rm -rf $(B0_BUILD)/sources
	mkdir -p $(B0_BUILD)/sources
	cp -R tb model tests $(B0_BUILD)/sources/
	patch -p1 -s --no-backup-if-mismatch -d $(B0_BUILD)/sources < eco/b0/test.patch
	cd $(B0_BUILD)/sources && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/gen_cases.py
	rsync -rc $(B0_BUILD)/sources/tb $(B0_BUILD)/sources/model $(B0_BUILD)/sources/tests $(B0_BUILD)/
	rm -rf $(B0_BUILD)/sources
	@for run in $(B0_CASES_CHECKED); do \
	  diff -r -q $(B0_BUILD)/tests/cases/$$run eco/b0/cases/$$run \
	    || { echo "b0-sources: FAIL, eco/b0/cases/$$run differs from the generated cases (make b0-cases)"; exit 1; }; \
	done

# Write the generated B0 cases into eco/b0/cases
b0-cases:
	$(MAKE) --no-print-directory b0-sources B0_CASES_CHECKED=
	for run in $(B0_RUNS); do rm -rf eco/b0/cases/$$run && cp -R $(B0_BUILD)/tests/cases/$$run eco/b0/cases/; done

# Build the bench on the B0 RTL and run every run from $(B0_BUILD), where the patched cases are.
# The macro models are the frozen ones.
b0-bench: b0-rtl b0-sources
	@echo "b0-bench: bench on $(B0_BUILD)/rtl in $(B0_BENCH_DIR)"
	@ls $(B0_BUILD)/rtl/*.sv > /dev/null || { echo "b0-bench: FAIL, no RTL in $(B0_BUILD)/rtl"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -C $(B0_BUILD) -f tests/tests.mk bench-local \
	  BENCH_DIR=$(abspath $(B0_BENCH_DIR)) BENCH_JOBS=$(BENCH_JOBS) \
	  BENCH_RUNS="$(BENCH_RUNS) $(B0_RUNS)" MACRO_FILES="$(abspath $(MACRO_FILES))" || status=1; \
	figure=$$(sed -n 's/^utilization \([0-9.]*\) .*/\1/p' $(B0_BENCH_DIR)/workload.log 2>/dev/null); \
	if [ -z "$$figure" ]; then \
	  echo "b0-bench: FAIL, the workload printed no utilization"; status=1; \
	elif [ $$(echo "$$figure >= $(B0_UTILIZATION_GOAL)" | bc) -eq 1 ]; then \
	  echo "b0-bench: B0 utilization $$figure, the goal of $(B0_UTILIZATION_GOAL) is met"; \
	else \
	  echo "b0-bench: B0 utilization $$figure, below the goal of $(B0_UTILIZATION_GOAL)"; \
	fi; \
	test $$status -eq 0

# Run each part of the B0 lending run on the A0 RTL, which lends by the base rule. Pass only if
# the parts that A0 must fail stop on their own lending check and the others pass.
b0-bench-fault: b0-sources
	@echo "b0-bench-fault: B0 bench on the A0 RTL in $(B0_FAULT_DIR)"
	@$(MAKE) --no-print-directory -C $(B0_BUILD) -f tests/tests.mk bench-build \
	  BENCH_DIR=$(abspath $(B0_FAULT_DIR)) BENCH_JOBS=$(BENCH_JOBS) \
	  RTL_FILES="$(abspath $(RTL_FILES))" MACRO_FILES="$(abspath $(MACRO_FILES))"
	@wrong=0; \
	for part in $(B0_PARTS); do \
	  log=$(B0_FAULT_DIR)/lend_b0_$$part.log; \
	  (cd $(B0_BUILD) && $(abspath $(B0_FAULT_DIR))/obj/bench +test=lend_b0 +part=$$part +period_ns=$(PERIOD_NS)) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  elif grep -q "^error at .*: lend_b0 $$part: " $$log; then verdict=fail; \
	  else verdict=broken; fi; \
	  if echo " $(B0_PARTS_A0_FAIL) " | grep -q " $$part "; then expected=fail; else expected=pass; fi; \
	  if [ $$verdict = $$expected ]; then \
	    printf '%-14s %s on A0, as it must  %s\n' $$part $$verdict "$$(grep -m1 -e 'BENCH FAIL' $$log)"; \
	  else \
	    printf '%-14s %s on A0, expected %s  %s\n' $$part $$verdict $$expected "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	if [ $$wrong -eq 0 ]; then echo "b0-bench-fault: every B0 part that A0 must fail failed on A0"; \
	else echo "b0-bench-fault: FAIL, $$wrong parts did not end as expected on A0"; exit 1; fi
