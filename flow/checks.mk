# Layout checks of the finished levels

CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 1
CHECKS_STA = sta -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
checks_results = build/spmm_$(1)/results/asap7/spmm_$(1)/base

# Liberty by corner (CHECKS_LIBERTY_slow and _fast)
include flow/liberty.mk

# Inputs
# The checks read the final views. CHECKS_DEV=1 reads the placed databases
# instead and times without parasitics, which only serves to try the checks
# before the levels are routed.
CHECKS_DEV ?= 0
ifeq ($(CHECKS_DEV),1)
CHECKS_STAGE = 3_place
CHECKS_LANE_NETLIST ?= $(CHECKS_DIR)/placed/spmm_lane.v
CHECKS_MERGER_NETLIST ?= $(CHECKS_DIR)/placed/spmm_merger.v
CHECKS_TOP_PLACED = $(wildcard $(call checks_results,tile)/3_place.odb)
CHECKS_TOP_NETLIST ?= $(if $(CHECKS_TOP_PLACED),$(CHECKS_DIR)/placed/spmm_tile.v,$(call checks_results,tile)/1_2_yosys.v)
else
CHECKS_STAGE = 6_final
CHECKS_LANE_NETLIST ?= $(call checks_results,lane)/6_final.v
CHECKS_MERGER_NETLIST ?= $(call checks_results,merger)/6_final.v
CHECKS_TOP_NETLIST ?= $(call checks_results,tile)/6_final.v
CHECKS_LANE_SPEF ?= $(call checks_results,lane)/6_final.spef
CHECKS_MERGER_SPEF ?= $(call checks_results,merger)/6_final.spef
CHECKS_TOP_SPEF ?= $(call checks_results,tile)/6_final.spef
endif
CHECKS_LANE_DB ?= $(call checks_results,lane)/$(CHECKS_STAGE).odb
CHECKS_MERGER_DB ?= $(call checks_results,merger)/$(CHECKS_STAGE).odb
CHECKS_TOP_DB ?= $(call checks_results,tile)/$(CHECKS_STAGE).odb

.PHONY: layout-checks layout-checks-fault flat-timing flat-timing-fault \
  check-utilization check-utilization-fault check-slvt check-slvt-fault

layout-checks: flat-timing check-utilization check-slvt

layout-checks-fault: flat-timing-fault check-utilization-fault check-slvt-fault

# Netlists of the placed databases
define checks_placed_netlist
$(CHECKS_DIR)/placed/spmm_$(1).v: $(call checks_results,$(1))/3_place.odb
	@mkdir -p $$(@D)
	@echo "Writing $$@ from $$<"
	@printf 'read_db %s\nwrite_verilog %s\nexit\n' $$< $$@.tmp \
	  | $(CHECKS_OPENROAD) > $$@.log 2>&1
	@mv $$@.tmp $$@
endef
$(foreach level,lane merger tile,$(eval $(call checks_placed_netlist,$(level))))

# One flat timing session: mode, corner, log, then settings to override
checks_flat_timing = env MODE=$(1) CORNER=$(2) LIBERTY="$(CHECKS_LIBERTY_$(2))" \
  TOP_NETLIST=$(CHECKS_TOP_NETLIST) LANE_NETLIST=$(CHECKS_LANE_NETLIST) \
  MERGER_NETLIST=$(CHECKS_MERGER_NETLIST) TOP_SPEF=$(CHECKS_TOP_SPEF) \
  LANE_SPEF=$(CHECKS_LANE_SPEF) MERGER_SPEF=$(CHECKS_MERGER_SPEF) \
  DEVELOPMENT=$(CHECKS_DEV) $(4) $(CHECKS_STA) scripts/flat_timing.tcl > $(3) 2>&1; \
  echo $$? > $(3).status; echo "$(3): exit code $$(cat $(3).status)"

CHECKS_SESSIONS = func-slow func-fast shift-slow shift-fast
checks_session_log = $(CHECKS_DIR)/flat_timing_$(subst -,_,$(1)).log
checks_session = $(call checks_flat_timing,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1))),$(call checks_session_log,$(1)))
CHECKS_PLACED_NETLISTS = $(filter $(CHECKS_DIR)/placed/%, \
  $(CHECKS_TOP_NETLIST) $(CHECKS_LANE_NETLIST) $(CHECKS_MERGER_NETLIST))

# Time func and shift at both corners, one session each, side by side
flat-timing: $(CHECKS_PLACED_NETLISTS)
	@mkdir -p $(CHECKS_DIR)
	@echo "flat-timing: $(CHECKS_SESSIONS) with $(CHECKS_THREADS) thread each"
	@rm -f $(foreach session,$(CHECKS_SESSIONS),$(call checks_session_log,$(session)).status)
	@$(foreach session,$(CHECKS_SESSIONS),( $(call checks_session,$(session)) ) & ) wait
	@failed=0; \
	printf '%-5s %-6s %9s %11s %9s %11s  %s\n' mode corner "setup WNS" "setup TNS" \
	  "hold WNS" "hold TNS" result; \
	for session in $(CHECKS_SESSIONS); do \
	  log=$(CHECKS_DIR)/flat_timing_$$(echo $$session | tr - _).log; \
	  if grep -q '^summary ' $$log; then sed -n 's/^summary //p' $$log; \
	  else echo "$$session: no summary in $$log"; failed=1; fi; \
	  if [ "$$(cat $$log.status 2>/dev/null)" != 0 ]; then \
	    grep '^FAIL' $$log | sed "s/^/$$session: /"; failed=1; fi; \
	done; \
	if [ "$(CHECKS_DEV)" = 1 ]; then \
	  echo "flat-timing: a development run, with placed netlists, no parasitics and ideal clocks, is no result"; \
	  exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: every session passed"

# Bad inputs for flat timing, each with the failure that it must cause
CHECKS_TIMING_FAULTS = $(strip short_period lane_is_merger $(if $(filter 1,$(CHECKS_DEV)),,top_spef_is_lane))
checks_fault_short_period = SDC=tests/cases/flat_timing_short_period.sdc
checks_expect_short_period = ^FAIL  setup WNS -
checks_fault_lane_is_merger = LANE_NETLIST=$(CHECKS_MERGER_NETLIST)
checks_expect_lane_is_merger = ^FAIL  u_lane0 is a leaf cell
checks_fault_top_spef_is_lane = TOP_SPEF=$(CHECKS_LANE_SPEF)
checks_expect_top_spef_is_lane = ^FAIL  SPEF of the top
checks_fault_log = $(CHECKS_DIR)/flat_timing_$(1).log

# Pass only if every bad input fails, each for its own reason
flat-timing-fault: $(CHECKS_PLACED_NETLISTS)
	@mkdir -p $(CHECKS_DIR)
	@echo "flat-timing-fault: $(CHECKS_TIMING_FAULTS), each of which must fail"
	$(if $(filter 1,$(CHECKS_DEV)),@echo "flat-timing-fault: top_spef_is_lane is left out as a development run reads no SPEF")
	@$(foreach case,$(CHECKS_TIMING_FAULTS),( $(call checks_flat_timing,func,slow,$(call checks_fault_log,$(case)),$(checks_fault_$(case))) ) & ) wait
	@failed=0; \
	$(foreach case,$(CHECKS_TIMING_FAULTS), \
	  log=$(call checks_fault_log,$(case)); grep -m1 '$(checks_expect_$(case))' $$log; \
	  if [ "$$(cat $$log.status)" = 1 ] && grep -q '$(checks_expect_$(case))' $$log; then \
	    echo "flat-timing-fault: $(case) was rejected, as it must be"; \
	  else echo "flat-timing-fault: FAIL, $(case) was not rejected for its fault, see $$log"; \
	    failed=1; fi;) \
	test $$failed -eq 0

# Utilization of the partitions and the top's channels
checks_databases = LANE_DB=$(CHECKS_LANE_DB) MERGER_DB=$(CHECKS_MERGER_DB) TILE_DB=$(CHECKS_TOP_DB)

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@{ $(checks_databases) $(CHECKS_OPENROAD) scripts/check_utilization.tcl 2>&1; \
	  echo $$? > $(CHECKS_DIR)/check_utilization.log.status; } | tee $(CHECKS_DIR)/check_utilization.log
	@if [ "$(CHECKS_DEV)" = 1 ]; then \
	  echo "check-utilization: a development run on the placed databases is no result"; exit 1; fi
	@exit $$(cat $(CHECKS_DIR)/check_utilization.log.status)

# Must reject a lane limit below its figure and a top with lane 1 moved east
check-utilization-fault:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-utilization-fault: a lane limit of 40% and tests/cases/channel_lane_moved.tcl, which must fail"
	@DATABASE=$(CHECKS_TOP_DB) OUTPUT=$(CHECKS_DIR)/channel_lane_moved.odb \
	  $(CHECKS_OPENROAD) tests/cases/channel_lane_moved.tcl > $(CHECKS_DIR)/channel_lane_moved.log 2>&1
	@$(checks_databases) LIMITS="spmm_lane 40" $(CHECKS_OPENROAD) scripts/check_utilization.tcl \
	  > $(CHECKS_DIR)/utilization_low_limit.log 2>&1; echo $$? > $(CHECKS_DIR)/utilization_low_limit.log.status
	@$(checks_databases) TILE_DB=$(CHECKS_DIR)/channel_lane_moved.odb $(CHECKS_OPENROAD) \
	  scripts/check_utilization.tcl >> $(CHECKS_DIR)/channel_lane_moved.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/channel_lane_moved.log.status
	@failed=0; \
	for case in utilization_low_limit:'^FAIL  spmm_lane utilization' channel_lane_moved:'^FAIL  u_lane1 stands'; do \
	  log=$(CHECKS_DIR)/$${case%%:*}.log; \
	  grep -m1 "$${case#*:}" $$log; \
	  if [ "$$(cat $$log.status)" = 1 ] && grep -q "$${case#*:}" $$log; then \
	    echo "check-utilization-fault: $${case%%:*} was rejected, as it must be"; \
	  else echo "check-utilization-fault: FAIL, $${case%%:*} was not rejected for its fault, see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# SLVT share by level and for the whole tile
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@{ $(checks_databases) $(CHECKS_OPENROAD) scripts/check_slvt.tcl 2>&1; \
	  echo $$? > $(CHECKS_DIR)/check_slvt.log.status; } | tee $(CHECKS_DIR)/check_slvt.log
	@if [ "$(CHECKS_DEV)" = 1 ]; then \
	  echo "check-slvt: a development run on the placed databases is no result"; exit 1; fi
	@exit $$(cat $(CHECKS_DIR)/check_slvt.log.status)

# Must reject a lane with every other cell swapped to SLVT
check-slvt-fault:
	@mkdir -p $(CHECKS_DIR)
	@echo "check-slvt-fault: tests/cases/slvt_swapped.tcl on the lane, which must fail"
	@DATABASE=$(CHECKS_LANE_DB) OUTPUT=$(CHECKS_DIR)/slvt_swapped.odb FLOW_HOME=$(CHECKS_FLOW_HOME) \
	  $(CHECKS_OPENROAD) tests/cases/slvt_swapped.tcl > $(CHECKS_DIR)/slvt_swapped.log 2>&1
	@$(checks_databases) LANE_DB=$(CHECKS_DIR)/slvt_swapped.odb $(CHECKS_OPENROAD) \
	  scripts/check_slvt.tcl >> $(CHECKS_DIR)/slvt_swapped.log 2>&1; status=$$?; \
	grep -m1 '^FAIL  spmm_lane SLVT share' $(CHECKS_DIR)/slvt_swapped.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  spmm_lane SLVT share' $(CHECKS_DIR)/slvt_swapped.log; then \
	  echo "check-slvt-fault: the swapped lane was rejected, as it must be"; \
	else echo "check-slvt-fault: FAIL, see $(CHECKS_DIR)/slvt_swapped.log"; exit 1; fi

# Reset paths of the top
# The sessions read a netlist and the slow corner's libraries, and no
# constraints. The partitions are linked to their views where these are
# built, and are black boxes elsewhere, as after synthesis.
RESET_PATHS_NETLIST ?= $(call checks_results,tile)/6_final.v
RESET_PATHS_SYNTH_NETLIST ?= $(call checks_results,tile)/1_2_yosys.v
RESET_PATHS_LIBERTY = $(CHECKS_LIBERTY_slow) $(wildcard build/spmm_lane/abstract/spmm_lane_slow.lib \
  build/spmm_merger/abstract/spmm_merger_slow.lib)
RESET_PATHS_TIMEOUT ?= 600

.PHONY: reset-paths reset-paths-synth reset-paths-fault

# One session: netlist, then the log whose status file it writes
checks_reset_paths = NETLIST=$(1) LIBERTY="$(RESET_PATHS_LIBERTY)" timeout $(RESET_PATHS_TIMEOUT) \
  $(CHECKS_STA) scripts/reset_paths.tcl 2>&1; echo $$? > $(2).status

# List every endpoint of core_rst_n and axil_rst_n, on the final netlist
reset-paths:
	@mkdir -p $(CHECKS_DIR)
	@echo "reset-paths: $(RESET_PATHS_NETLIST)"
	@{ $(call checks_reset_paths,$(RESET_PATHS_NETLIST),$(CHECKS_DIR)/reset_paths.log); } \
	  | tee $(CHECKS_DIR)/reset_paths.log
	@test "$$(cat $(CHECKS_DIR)/reset_paths.log.status)" = 0

# The same on the synthesized netlist, which CI builds
reset-paths-synth: tile-synth
	@mkdir -p $(CHECKS_DIR)
	@echo "reset-paths-synth: $(RESET_PATHS_SYNTH_NETLIST)"
	@{ $(call checks_reset_paths,$(RESET_PATHS_SYNTH_NETLIST),$(CHECKS_DIR)/reset_paths_synth.log); } \
	  | tee $(CHECKS_DIR)/reset_paths_synth.log
	@test "$$(cat $(CHECKS_DIR)/reset_paths_synth.log.status)" = 0

# Must reject the synthesized top with CONTROL bit 0 loaded through the hold
# synchronizer's output
reset-paths-fault: tile-synth
	@mkdir -p $(CHECKS_DIR)
	@echo "reset-paths-fault: tests/cases/reset_hold_into_control.tcl on the synthesized top, which must fail"
	@NETLIST=$(RESET_PATHS_SYNTH_NETLIST) OUTPUT=$(CHECKS_DIR)/reset_hold_into_control.v \
	  $(CHECKS_STA) tests/cases/reset_hold_into_control.tcl
	@{ $(call checks_reset_paths,$(CHECKS_DIR)/reset_hold_into_control.v,$(CHECKS_DIR)/reset_hold_into_control.log); } \
	  > $(CHECKS_DIR)/reset_hold_into_control.log
	@log=$(CHECKS_DIR)/reset_hold_into_control.log; \
	expected='^FAIL  u_regfile\.control_q\[0\]\S*/D is reached'; \
	grep -m1 "$$expected" $$log; \
	if [ "$$(cat $$log.status)" = 1 ] && grep -q "$$expected" $$log && grep -q ' hold_into_control/Y ' $$log; then \
	  echo "reset-paths-fault: the gated CONTROL bit was rejected, as it must be"; \
	else echo "reset-paths-fault: FAIL, see $$log"; exit 1; fi
