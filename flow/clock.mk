# Clock tree reports at both corners, and their test on broken copies
# Included by flow/flow.mk, which defines DONT_USE. Set clock_work to run
# elsewhere than the levels' own build folders.

clock_work ?= build/spmm_$(1)
clock_orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 \
  DONT_USE_CELLS="$(DONT_USE)" DESIGN_CONFIG=flow/spmm_$(1)/config.mk \
  WORK_HOME=$(call clock_work,$(1)) CTS_SDC_FILE=constraints/spmm_$(1).flow.sdc
clock_cts_odb = $(call clock_work,$(1))/results/asap7/spmm_$(1)/base/4_1_cts.odb
clock_report = $(call clock_orfs,$(1)) run RUN_SCRIPT=flow/scripts/clock_report.tcl \
  CLOCK_DATABASE=$(2) CLOCK_CORNER=$(3) RUN_LOG_NAME_STEM=clock_report_$(3)$(4)

define clock_targets
.PHONY: $(1)-clock-report
$(1)-clock-report:
	$(call clock_report,$(1),$(call clock_cts_odb,$(1)),slow)
	$(call clock_report,$(1),$(call clock_cts_odb,$(1)),fast)
endef

$(foreach level,lane merger tile,$(eval $(call clock_targets,$(level))))

# Break a memory's clock in a copy of the database and expect the report to
# fail on it: $(1) level, $(2) fault, $(3) the report's line that must appear
define clock_fault_case
	@echo "$(1): clock report on a copy with the fault '$(2)', which must fail"
	$(call clock_orfs,$(1)) run RUN_SCRIPT=flow/scripts/cts_fault.tcl \
	  CLOCK_DATABASE=$(call clock_cts_odb,$(1)) CLOCK_FAULT=$(2) \
	  CLOCK_FAULT_DATABASE=$(call clock_work,$(1))/clock_$(2).odb \
	  RUN_LOG_NAME_STEM=clock_fault_$(2) > $(call clock_work,$(1))/clock_fault_$(2).log 2>&1
	@$(call clock_report,$(1),$(call clock_work,$(1))/clock_$(2).odb,slow,_$(2)) \
	  > $(call clock_work,$(1))/clock_report_$(2).log 2>&1; status=$$$$?; \
	grep "^FAIL" $(call clock_work,$(1))/clock_report_$(2).log; \
	if [ $$$$status -ne 0 ] && grep -q "$(3)" $(call clock_work,$(1))/clock_report_$(2).log; then \
	  echo "$(1)-clock-report-fault: the report failed on '$(2)', as it must"; \
	else echo "$(1)-clock-report-fault: FAIL, see $(call clock_work,$(1))/clock_report_$(2).log"; exit 1; fi
endef

define clock_fault_targets
.PHONY: $(1)-clock-report-fault
$(1)-clock-report-fault:
	$(call clock_fault_case,$(1),early,^FAIL .* ahead of its branch)
	$(call clock_fault_case,$(1),unclocked,^FAIL .* is unconnected)
endef

$(foreach level,lane merger,$(eval $(call clock_fault_targets,$(level))))

# Name gated registers as the selection loop, which the report must reject
lane-clock-report-fault: lane-clock-loop-fault
.PHONY: lane-clock-loop-fault
lane-clock-loop-fault:
	@echo "lane: clock report with gated registers as the loop, which must fail"
	@$(call clock_report,lane,$(call clock_cts_odb,lane),slow,_loop) \
	  LOOP_REGISTERS="u_columns.shadow_q*" > $(call clock_work,lane)/clock_report_loop.log 2>&1; \
	status=$$?; grep "^FAIL" $(call clock_work,lane)/clock_report_loop.log | head -3; \
	if [ $$status -ne 0 ] && grep -q "^FAIL loop register" $(call clock_work,lane)/clock_report_loop.log; then \
	  echo "lane-clock-loop-fault: the report failed on the gated loop, as it must"; \
	else echo "lane-clock-loop-fault: FAIL, see $(call clock_work,lane)/clock_report_loop.log"; exit 1; fi
