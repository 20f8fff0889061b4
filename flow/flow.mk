# Physical flow for the lane, the merger and the top

FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and the flow's repairs must not pick the
# scan flops or clock gates that the scripts place.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# The flow's own steps run one at a time: under a parent make -j, its rule
# for 2_floorplan.sdc asks for a file that only the floorplan step writes.
# Runs are compared only at the same thread counts, so they are pinned:
# FLOW_THREADS for the partitions, which make -j 3 builds side by side, and
# TILE_FLOW_THREADS for the top, which is built alone after them.
FLOW_THREADS ?= 4
TILE_FLOW_THREADS ?= $(FLOW_THREADS)
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)"
level_threads = $(if $(filter tile,$(1)),$(TILE_FLOW_THREADS),$(FLOW_THREADS))

# Run one level: its thread count, DESIGN_CONFIG and WORK_HOME, then the
# stage's target
orfs_level = $(ORFS) NUM_CORES=$(call level_threads,$(1)) DESIGN_CONFIG=flow/spmm_$(1)/config.mk \
  WORK_HOME=build/spmm_$(1)
results = build/spmm_$(1)/results/asap7/spmm_$(1)/base
eco_route = build/spmm_$(1)/$(2)_route
eco_route_results = $(call eco_route,$(1),$(2))/results/asap7/spmm_$(1)/base
run_script = $(call orfs_level,$(1)) run RUN_SCRIPT=$(2) \
  RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))$(3)

# Check a placed database in each mode, then against the floorplan targets
define check_placed
	cp $(2) build/spmm_$(1)/placed.odb
	PLACED_ODB=build/spmm_$(1)/placed.odb PLACE_STAGE=$(3) CHECK_MODE=func \
	  $(call run_script,$(1),flow/scripts/check_place.tcl,_func)
	PLACED_ODB=build/spmm_$(1)/placed.odb PLACE_STAGE=$(3) CHECK_MODE=shift \
	  $(call run_script,$(1),flow/scripts/check_place.tcl,_shift)
	LEVEL=spmm_$(1) DATABASE=build/spmm_$(1)/placed.odb \
	  SETTINGS=flow/spmm_$(1)/config.mk \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
endef

# Repair timing on the routed database's extracted parasitics, then take the
# repaired database on as the route stage's result. The routed database
# before the repair stays in 5_3_fillcell.odb, and the final stage of every
# level reads 5_route.odb, the repaired database.
# Where the detailed router can't route the repair with the other wires
# kept, the stage's script writes the global route of the whole repaired
# block into a work folder of its own, and the flow's detailed route and
# fill steps take it there.
# The top then has a second stage, 5_5_hold, which repairs hold and slew as
# sign-off judges them, one corner and one mode at a time (eco_hold.tcl),
# a third, 5_6_vt, which swaps thresholds with every wire kept, and a
# fourth, 5_7_fix, which repairs the hold that the second's route moved,
# routing only the changed nets (eco_fix.tcl), and a fifth, 5_8_fix, which
# runs the same script again on the fourth's routed result, and a sixth,
# 5_9_clk, which swaps the threshold of the clock gates of late port
# registers (eco_clk.tcl), and a seventh, 5_10_move, which moves the cells
# that ECO_MOVE_CELLS names and routes their nets with every other wire kept
# (eco_move.tcl).
ECO_SCRIPTS = flow/scripts/eco_route.tcl flow/scripts/route_again.tcl \
  flow/scripts/drc_count.tcl flow/scripts/legalize.tcl
HOLD_STAGE_LEVELS = tile

# $(1) level, $(2) the stage's result, $(3) its input, $(4) its script,
# $(5) other files that it reads
define eco_stage
$(call results,$(1))/$(2).odb: $(call results,$(1))/$(3).odb $(4) $(5) $(ECO_SCRIPTS)
	rm -rf $(call eco_route,$(1),$(2)) $$@
	ECO_ROUTE_RESULTS=$(call eco_route_results,$(1),$(2)) $$(call run_script,$(1),$(4))
	if [ -f $(call eco_route_results,$(1),$(2))/5_1_grt.odb ]; then \
	  cp $(call results,$(1))/5_route.sdc $(call eco_route_results,$(1),$(2))/5_1_grt.sdc && \
	  $(ORFS) NUM_CORES=$(call level_threads,$(1)) DESIGN_CONFIG=flow/spmm_$(1)/config.mk WORK_HOME=$(call eco_route,$(1),$(2)) \
	    do-5_2_route do-5_3_fillcell && \
	  cp $(call eco_route_results,$(1),$(2))/5_3_fillcell.odb $$@; \
	fi
	test -f $$@
	cp $$@ $(call results,$(1))/5_route.odb
endef

define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-gpl $(1)-place $(1)-report $(1)-clean \
  $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-net-names $(1)-picture

# Copy the constraints again when they change, so that the flow reads them
# anew from the netlist's database on without synthesizing again
$(call results,$(1))/1_2_yosys.sdc: constraints/spmm_$(1).sdc constraints/spmm_$(1).flow.sdc
	if [ -f $$@ ]; then cp constraints/spmm_$(1).flow.sdc $$@; fi

$(1)-floorplan $(1)-gpl $(1)-place: $(call results,$(1))/1_2_yosys.sdc

$(1)-synth:
	$(call orfs_level,$(1)) $(call results,$(1))/1_2_yosys.v

$(1)-floorplan:
	$(call orfs_level,$(1)) floorplan

# Global placement, with the checks that CI runs on it
$(1)-gpl:
	$(call orfs_level,$(1)) $(call results,$(1))/3_3_place_gp.odb
	$(call check_placed,$(1),$(call results,$(1))/3_3_place_gp.odb,global)

# Detailed placement, checks, timing at the slow corner and a picture
$(1)-place:
	$(call orfs_level,$(1)) place
	$(call check_placed,$(1),$(call results,$(1))/3_place.odb,detailed)
	$(MAKE) -f flow/flow.mk $(1)-report

$(1)-report:
	PLACED_ODB=build/spmm_$(1)/placed.odb \
	  $(call run_script,$(1),flow/scripts/report_place.tcl)

# Clock tree, global route, detailed route, and the final views with GDS
$(1)-cts:
	$(call orfs_level,$(1)) cts

$(1)-grt:
	$(call orfs_level,$(1)) $(call results,$(1))/5_1_grt.odb

$(1)-route:
	$(call orfs_level,$(1)) route

# Repair on the routed database (the stages below), then the final views
$(1)-eco:
	$(call orfs_level,$(1)) $(call results,$(1))/5_3_fillcell.odb $(call results,$(1))/5_route.sdc
	$(MAKE) -f flow/flow.mk $(call results,$(1))/5_4_eco.odb \
	  $(if $(filter $(1),$(HOLD_STAGE_LEVELS)),$(call results,$(1))/5_5_hold.odb \
	    $(call results,$(1))/5_6_vt.odb $(call results,$(1))/5_7_fix.odb \
	    $(call results,$(1))/5_8_fix.odb $(call results,$(1))/5_9_clk.odb \
	    $(call results,$(1))/5_10_move.odb)

$(1)-final: $(1)-eco
	$(call orfs_level,$(1)) finish

# Rename nets that share an instance's name on the final database, and
# write its netlist and parasitics again (needed only for databases built
# before the clock hooks named their nets apart)
$(1)-net-names:
	ECO_ODB=$(call results,$(1))/6_final.odb \
	  $(call run_script,$(1),flow/scripts/eco_net_names.tcl)

# A small picture of the routed level for runs/, in 64 colours
$(1)-picture:
	PICTURE_ODB=$(call results,$(1))/6_final.odb PICTURE_FILE=build/spmm_$(1)/routed.png \
	  $(call run_script,$(1),flow/scripts/picture.tcl)
	convert build/spmm_$(1)/routed.png -colors 64 PNG8:runs/spmm_$(1)_routed.png

$(1)-clean:
	rm -rf build/spmm_$(1)
endef

$(foreach level,lane merger tile,$(eval $(call level_targets,$(level))))
$(foreach level,lane merger tile,$(eval $(call eco_stage,$(level),5_4_eco,5_3_fillcell,flow/scripts/eco.tcl)))
$(foreach level,$(HOLD_STAGE_LEVELS),$(eval $(call eco_stage,$(level),5_5_hold,5_4_eco,flow/scripts/eco_hold.tcl,\
  flow/scripts/eco_hold_judge.tcl flow/scripts/open_test_enables.tcl flow/scripts/eco_judge.tcl)))

# Threshold swaps after the hold stage, with every wire kept (eco_vt.tcl)
define vt_stage
$(call results,$(1))/5_6_vt.odb: $(call results,$(1))/5_5_hold.odb flow/scripts/eco_vt.tcl \
  flow/scripts/eco_route.tcl
	rm -f $$@
	$$(call run_script,$(1),flow/scripts/eco_vt.tcl)
	test -f $$@
	cp $$@ $(call results,$(1))/5_route.odb
endef
$(foreach level,$(HOLD_STAGE_LEVELS),$(eval $(call vt_stage,$(level))))

# The last hold repair after the threshold swaps, with every other wire kept
# (eco_fix.tcl)
# Its flat judges (scripts/flat_timing.tcl) read the partitions' final
# netlists and parasitics and the cells' Liberty of every threshold voltage.
include flow/liberty.mk
export FLAT_JUDGE_LIBERTY_slow = $(CHECKS_LIBERTY_slow)
export FLAT_JUDGE_LIBERTY_fast = $(CHECKS_LIBERTY_fast)
export FLAT_JUDGE_LANE = $(call results,lane)/6_final
export FLAT_JUDGE_MERGER = $(call results,merger)/6_final
FIX_STAGE_FILES = flow/scripts/eco_hold_judge.tcl flow/scripts/open_test_enables.tcl \
  flow/scripts/eco_judge.tcl scripts/flat_timing.tcl \
  $(foreach part,lane merger,$(call results,$(part))/6_final.v $(call results,$(part))/6_final.spef)
$(foreach level,$(HOLD_STAGE_LEVELS),$(eval $(call eco_stage,$(level),5_7_fix,5_6_vt,flow/scripts/eco_fix.tcl,\
  $(FIX_STAGE_FILES))))
$(foreach level,$(HOLD_STAGE_LEVELS),$(eval $(call eco_stage,$(level),5_8_fix,5_7_fix,flow/scripts/eco_fix.tcl,\
  $(FIX_STAGE_FILES))))
# These two are private: a target's variables also reach the targets that it
# needs, and 5_7_fix's own run must not read them
$(foreach level,$(HOLD_STAGE_LEVELS),$(eval $(call results,$(level))/5_8_fix.odb: private export ECO_FIX_FROM = 5_7_fix))
$(foreach level,$(HOLD_STAGE_LEVELS),$(eval $(call results,$(level))/5_8_fix.odb: private export ECO_FIX_STAGE = 5_8_fix))

# Port registers' clock arrival, with every wire kept (eco_clk.tcl)
define clk_stage
$(call results,$(1))/5_9_clk.odb: $(call results,$(1))/5_8_fix.odb flow/scripts/eco_clk.tcl
	rm -f $$@
	$$(call run_script,$(1),flow/scripts/eco_clk.tcl)
	test -f $$@
	cp $$@ $(call results,$(1))/5_route.odb
endef
$(foreach level,$(HOLD_STAGE_LEVELS),$(eval $(call clk_stage,$(level))))

# Cells moved onto their path, with every other wire kept (eco_move.tcl)
$(foreach level,$(HOLD_STAGE_LEVELS),$(eval $(call eco_stage,$(level),5_10_move,5_9_clk,flow/scripts/eco_move.tcl,\
  $(FIX_STAGE_FILES))))

# eco_move.tcl on bad inputs, from a copy of 5_9_clk's database in a folder of
# its own: a name that matches no cell must stop it with FLW-1000, and, with
# no cell to move, the judges at a period of 300 ps
# (tests/cases/flat_timing_short_period.sdc, mode func) must stop it with
# FLW-1001. Passes only when both stop so.
MOVE_FAULT = build/spmm_tile_move_fault
move_fault_run = rm -rf $(MOVE_FAULT)/$(1) && mkdir -p $(MOVE_FAULT)/$(1)/results/asap7/spmm_tile/base && \
  cp $(call results,tile)/5_9_clk.odb $(call results,tile)/5_route.sdc \
    $(MOVE_FAULT)/$(1)/results/asap7/spmm_tile/base/ && \
  if $(ORFS) NUM_CORES=$(TILE_FLOW_THREADS) DESIGN_CONFIG=flow/spmm_tile/config.mk WORK_HOME=$(MOVE_FAULT)/$(1) run \
    RUN_SCRIPT=flow/scripts/eco_move.tcl RUN_LOG_NAME_STEM=eco_move ECO_HOLD_MODES=func $(2) \
    > $(MOVE_FAULT)/$(1).log 2>&1; then \
    echo "tile-move-fault: FAIL, eco_move.tcl passed $(3)"; exit 1; fi && \
  if ! grep -q "ERROR FLW-$(4)" $(MOVE_FAULT)/$(1).log; then \
    echo "tile-move-fault: FAIL, eco_move.tcl stopped on $(3) without FLW-$(4) ($(MOVE_FAULT)/$(1).log)"; exit 1; fi && \
  echo "tile-move-fault: eco_move.tcl stopped on $(3) with FLW-$(4)"
.PHONY: tile-move-fault
tile-move-fault: $(call results,tile)/5_9_clk.odb flow/scripts/eco_move.tcl
	$(call move_fault_run,missing,ECO_MOVE_CELLS="no_such_cell 0 0",a cell name that matches no cell,1000)
	$(call move_fault_run,slack,ECO_MOVE_CELLS= ECO_HOLD_SDC=tests/cases/flat_timing_short_period.sdc,a period of 300 ps,1001)
	@echo "tile-move-fault: PASS"

# Partition views for the top, from the routed partition
# ABSTRACT_FROM = 3_place gives estimates from the placement, so that the
# top can be tried before the partitions are routed.
ABSTRACT_FROM ?= 6_final
abstract_spef = $(if $(filter 6_final,$(ABSTRACT_FROM)),ABSTRACT_SPEF=$(call results,$(1))/6_final.spef)

define abstract_targets
.PHONY: $(1)-abstract
$(1)-abstract: build/spmm_$(1)/abstract/spmm_$(1)_slow.lib

$(call results,$(1))/3_place.odb:
	$(call orfs_level,$(1)) place

$(call results,$(1))/6_final.odb:
	$(MAKE) -f flow/flow.mk $(1)-final

build/spmm_$(1)/abstract/spmm_$(1)_slow.lib: $(call results,$(1))/$(ABSTRACT_FROM).odb \
  flow/scripts/abstract.tcl flow/scripts/view_arcs.tcl
	ABSTRACT_ODB=$$< $(call abstract_spef,$(1)) ABSTRACT_CORNER=fast \
	  $(call run_script,$(1),flow/scripts/abstract.tcl,_fast)
	ABSTRACT_ODB=$$< $(call abstract_spef,$(1)) ABSTRACT_CORNER=typical \
	  $(call run_script,$(1),flow/scripts/abstract.tcl,_typical)
	ABSTRACT_ODB=$$< $(call abstract_spef,$(1)) ABSTRACT_CORNER=slow \
	  $(call run_script,$(1),flow/scripts/abstract.tcl,_slow)
endef

$(foreach level,lane merger,$(eval $(call abstract_targets,$(level))))
tile-floorplan tile-gpl tile-place: lane-abstract merger-abstract

# The floorplan check must reject settings with the lane's routing layer too high
.PHONY: check-floorplan-test
check-floorplan-test:
	@echo "Checking the lane against tests/cases/floorplan_wrong_layer.mk, which must fail"
	@LEVEL=spmm_lane DATABASE=build/spmm_lane/placed.odb \
	  SETTINGS=tests/cases/floorplan_wrong_layer.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > build/spmm_lane/check_floorplan_test.log 2>&1; status=$$?; \
	grep "MAX_ROUTING_LAYER" build/spmm_lane/check_floorplan_test.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  MAX_ROUTING_LAYER is M7" \
	  build/spmm_lane/check_floorplan_test.log; then \
	  echo "check-floorplan-test: PASS, the wrong layer was rejected"; \
	else echo "check-floorplan-test: FAIL, see build/spmm_lane/check_floorplan_test.log"; exit 1; fi
include flow/clock.mk

# Fit the top's layer parasitics to the extraction of its routed database
# The estimates on the global routes read the fit (GRT_RC_FIT). Name the
# run that built the database in RC_FIT_SOURCE.
RC_FIT_SOURCE ?= the routed top in build/spmm_tile
PYTHON ?= python3
.PHONY: tile-rc-fit
tile-rc-fit:
	openroad -python -no_splash -exit flow/scripts/rc_lengths.py \
	  $(call results,tile)/6_final.odb build/spmm_tile/rc_lengths.tsv
	$(PYTHON) flow/scripts/rc_fit.py --lengths build/spmm_tile/rc_lengths.tsv \
	  --spef $(call results,tile)/6_final.spef --output flow/spmm_tile/rc_fit.tcl \
	  --source "$(RC_FIT_SOURCE)"
