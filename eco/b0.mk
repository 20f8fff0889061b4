# B0 stepping of the lane

include flow/sources.mk

B0_BUILD ?= build/b0
B0_RTL = $(B0_BUILD)/rtl
B0_LANE_SOURCES = $(patsubst rtl/%,$(B0_RTL)/%,$(LANE_SOURCES))
B0_RTL_FILES = $(B0_RTL)/spmm_pkg.sv $(filter-out $(B0_RTL)/spmm_pkg.sv,$(patsubst rtl/%,$(B0_RTL)/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: b0-rtl b0-synth b0-bench-base

# Copy the frozen RTL and apply the B0 patch to the copy
b0-rtl: $(B0_RTL)/patched

$(B0_RTL)/patched: eco/b0/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(B0_RTL)
	mkdir -p $(B0_RTL)
	cp rtl/*.sv $(B0_RTL)/
	patch -d $(B0_BUILD) -p1 --no-backup-if-mismatch --batch < eco/b0/rtl.patch
	touch $@

# Run the base bench's runs on the B0 RTL
b0-bench-base: $(B0_RTL)/patched
	$(MAKE) bench-local RTL_FILES="$(B0_RTL_FILES)" BENCH_DIR=$(B0_BUILD)/bench_base

# Synthesize the B0 lane with the base lane's settings
B0_SYNTH = $(B0_BUILD)/synth
B0_NETLIST = $(B0_SYNTH)/results/asap7/spmm_lane/base/1_2_yosys.v

b0-synth: $(B0_NETLIST)

$(B0_NETLIST): $(B0_RTL)/patched flow/spmm_lane/config.mk flow/scripts/synth.tcl constraints/spmm_lane.flow.sdc
	rm -rf $(B0_SYNTH)
	$(ORFS) DESIGN_CONFIG=flow/spmm_lane/config.mk WORK_HOME=$(B0_SYNTH) \
	  VERILOG_FILES="$(B0_LANE_SOURCES)" $@

# Patch the routed lane: compare the netlists, edit the database, route the
# changed nets, then write the final views
B0_BASE ?= build/spmm_lane/results/asap7/spmm_lane/base
B0_LANE = $(B0_BUILD)/spmm_lane
B0_RESULTS = $(B0_LANE)/results/asap7/spmm_lane/base
B0_VIEWS = $(B0_LANE)/abstract
B0_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  *_RVT_SS_nldm_* *_LVT_SS_nldm_* fakeram_32x46.lib fakeram_256x64.lib fakeram_256x128.lib)
B0_ORFS = $(ORFS) DESIGN_CONFIG=flow/spmm_lane/config.mk WORK_HOME=$(B0_LANE)
# Passes of the detailed router with the base lane's wires kept: the merger's
# routed repair reached 0 violations in five (run release-2)
B0_DRT_KEPT_ITERATIONS ?= 5
b0_run = B0_BASE=$(B0_BASE) B0_DRT_KEPT_ITERATIONS=$(B0_DRT_KEPT_ITERATIONS) $(B0_ORFS) run RUN_SCRIPT=$(1) \
  RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))$(2)

.PHONY: lane-b0

lane-b0: $(B0_VIEWS)/spmm_lane_slow.lib

$(B0_RESULTS)/b0_nets.tsv: $(B0_BASE)/6_final.odb eco/scripts/database_nets.tcl
	B0_NETS=$@ $(call b0_run,eco/scripts/database_nets.tcl)

$(B0_RESULTS)/b0_plan.tcl: $(B0_NETLIST) $(B0_BASE)/1_2_yosys.v $(B0_RESULTS)/b0_nets.tsv eco/scripts/cone_patch.py
	$(PYTHON) eco/scripts/cone_patch.py --base $(B0_BASE)/1_2_yosys.v --new $(B0_NETLIST) \
	  --liberty $(B0_LIBERTY) --database-nets $(B0_RESULTS)/b0_nets.tsv --plan $@

# The patch routes the changed nets with the other wires kept. Where that
# leaves violations, it writes a global route of the whole patched lane
# instead, and the flow's own detailed route and fill steps take it.
$(B0_RESULTS)/5_3_fillcell.odb: $(B0_RESULTS)/b0_plan.tcl eco/scripts/lane_b0.tcl flow/scripts/drc_count.tcl \
  flow/scripts/route_again.tcl flow/scripts/legalize.tcl
	rm -f $(B0_RESULTS)/5_1_grt.odb $(B0_RESULTS)/5_2_route.odb $@
	B0_PLAN=$< $(call b0_run,eco/scripts/lane_b0.tcl)
	if [ -f $(B0_RESULTS)/5_1_grt.odb ]; then \
	  cp $(B0_BASE)/6_final.sdc $(B0_RESULTS)/5_1_grt.sdc && \
	  $(B0_ORFS) do-5_2_route do-5_3_fillcell; \
	fi
	test -f $@

# Count the changes against the base lane and write the filled database
$(B0_RESULTS)/6_1_fill.odb: $(B0_RESULTS)/5_3_fillcell.odb eco/scripts/lane_b0_report.tcl
	$(call b0_run,eco/scripts/lane_b0_report.tcl)
	cp $(B0_BASE)/6_final.sdc $(B0_RESULTS)/6_1_fill.sdc

# Write netlist, parasitics and GDS with the flow's own final steps
$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_1_fill.odb
	$(B0_ORFS) do-6_report
	$(B0_ORFS) do-gds

$(B0_VIEWS)/spmm_lane_slow.lib: $(B0_RESULTS)/6_final.gds flow/scripts/abstract.tcl flow/scripts/view_arcs.tcl
	ABSTRACT_VIEWS=$(B0_VIEWS) ABSTRACT_ODB=$(B0_RESULTS)/6_final.odb ABSTRACT_SPEF=$(B0_RESULTS)/6_final.spef \
	  ABSTRACT_CORNER=fast $(call b0_run,flow/scripts/abstract.tcl,_fast)
	ABSTRACT_VIEWS=$(B0_VIEWS) ABSTRACT_ODB=$(B0_RESULTS)/6_final.odb ABSTRACT_SPEF=$(B0_RESULTS)/6_final.spef \
	  ABSTRACT_CORNER=typical $(call b0_run,flow/scripts/abstract.tcl,_typical)
	ABSTRACT_VIEWS=$(B0_VIEWS) ABSTRACT_ODB=$(B0_RESULTS)/6_final.odb ABSTRACT_SPEF=$(B0_RESULTS)/6_final.spef \
	  ABSTRACT_CORNER=slow $(call b0_run,flow/scripts/abstract.tcl,_slow)

# Merge the frozen top's layout with the B0 lane's, for the top's sign-off
B0_TILE_BASE ?= build/spmm_tile/results/asap7/spmm_tile/base
B0_MERGER_GDS ?= build/spmm_merger/results/asap7/spmm_merger/base/6_final.gds
B0_TILE = $(B0_BUILD)/spmm_tile
B0_TILE_RESULTS = $(B0_TILE)/results/asap7/spmm_tile/base

.PHONY: tile-b0

tile-b0: $(B0_TILE_RESULTS)/6_final.gds

$(B0_TILE_RESULTS)/6_final.gds: $(B0_RESULTS)/6_final.gds $(B0_TILE_BASE)/6_final.def
	mkdir -p $(B0_TILE_RESULTS) $(B0_TILE)/logs/asap7/spmm_tile/base
	cp $(B0_TILE_BASE)/6_final.def $(B0_TILE_BASE)/6_final.odb $(B0_TILE_RESULTS)/
	$(ORFS) DESIGN_CONFIG=flow/spmm_tile/config.mk WORK_HOME=$(B0_TILE) \
	  ADDITIONAL_GDS="$(B0_RESULTS)/6_final.gds $(B0_MERGER_GDS)" do-gds

# Sign the B0 lane and the top with it off after the base levels
.PHONY: signoff-b0 signoff-spmm_lane_b0 signoff-spmm_tile_b0

signoff-levels: signoff-b0

signoff-b0: signoff-spmm_lane_b0 signoff-spmm_tile_b0

signoff-spmm_lane_b0: partitions
	$(MAKE) lane-b0 b0-sources
	signoff run signoff/spmm_lane_b0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-spmm_tile_b0: top signoff-spmm_lane_b0
	$(MAKE) tile-b0
	signoff run signoff/spmm_tile_b0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_JOBS)

# Measure the idle power of the tile with the B0 lane
# The frozen top and merger keep their final netlists and parasitics. The
# workload runs on the B0 bench with the B0 generator's cases.
B0_POWER_DIR ?= $(B0_BUILD)/power

.PHONY: idle-power-b0

idle-power-b0: b0-sources
	@test -f $(B0_RESULTS)/6_final.v || { echo "idle-power-b0: FAIL, no B0 lane netlist $(B0_RESULTS)/6_final.v (make lane-b0)"; exit 1; }
	$(MAKE) --no-print-directory idle-power POWER_DIR=$(B0_POWER_DIR) POWER_BENCH=$(B0_BUILD)/tb/spmm_tile_tb.sv POWER_RUN_DIR=$(B0_BUILD) \
	  POWER_NETLISTS="$(call power_result,spmm_tile).v $(B0_RESULTS)/6_final.v $(call power_result,spmm_merger).v" \
	  POWER_SPEFS=".=$(call power_result,spmm_tile).spef $(foreach lane,0 1 2 3,u_lane$(lane)=$(B0_RESULTS)/6_final.spef) u_merger=$(call power_result,spmm_merger).spef"

# Flat timing of the tile with the B0 lane
# The frozen top and merger keep their final netlists and parasitics, and each
# lane instance takes the B0 lane's.
.PHONY: flat-timing-b0

flat-timing-b0:
	@test -f $(B0_RESULTS)/6_final.v || { echo "flat-timing-b0: FAIL, no B0 lane netlist $(B0_RESULTS)/6_final.v (make lane-b0)"; exit 1; }
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(B0_BUILD)/checks \
	  CHECKS_LANE_NETLIST=$(B0_RESULTS)/6_final.v CHECKS_LANE_SPEF=$(B0_RESULTS)/6_final.spef

# Flush every scan chain of the B0 lane and of the tile with it
# The frozen top and merger keep their final netlists. The script names its
# folders by level only, so the B0 runs write under a folder of their own.
SCAN_B0_DIR ?= $(SCAN_DIR)/b0
SCAN_B0_LANE_NETLIST ?= $(B0_RESULTS)/6_final.v
SCAN_B0_TILE_NETLIST ?= $(B0_TILE_BASE)/6_final.v
SCAN_B0_ARGS = --out $(SCAN_B0_DIR) --netlist spmm_lane=$(SCAN_B0_LANE_NETLIST) \
  --netlist spmm_merger=$(SCAN_MERGER_NETLIST) --netlist spmm_tile=$(SCAN_B0_TILE_NETLIST)

.PHONY: scan-shift-b0 scan-shift-spmm_lane_b0 scan-shift-spmm_tile_b0 scan-shift-fault-b0

scan-shift-b0: scan-shift-spmm_lane_b0 scan-shift-spmm_tile_b0

scan-shift-spmm_lane_b0 scan-shift-spmm_tile_b0: scan-shift-%_b0:
	scripts/scan_shift $* $(SCAN_B0_ARGS)

# Put the three faults in a copy of the B0 lane
# Kept out of make check, as CI builds no B0 lane.
scan-shift-fault-b0:
	scripts/scan_shift --expect-fault si_tied $(SCAN_B0_ARGS)
	scripts/scan_shift --expect-fault se_tied $(SCAN_B0_ARGS)
	scripts/scan_shift --expect-fault si_swapped $(SCAN_B0_ARGS)
