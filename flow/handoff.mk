# Hand-off views of the tile by revision

HANDOFF_DIR ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_RUN ?=
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
HANDOFF_RCX_RULES ?= $(HANDOFF_FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_STA = nice -n 10 sta -no_init -no_splash -exit -threads 1
HANDOFF_OPENROAD = nice -n 10 openroad -no_init -no_splash -exit -threads 1
HANDOFF_KLAYOUT = nice -n 10 $(HANDOFF_PYTHON)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Inputs of the base revision
# Every input is named by its absolute path, so that the flow's own rules for
# the same files never run: the hand-off takes the final views as they are.
handoff_results = $(abspath $(HANDOFF_BUILD))/spmm_$(1)/results/asap7/spmm_$(1)/base
HANDOFF_TILE_ODB ?= $(call handoff_results,tile)/6_final.odb
HANDOFF_TILE_GDS ?= $(call handoff_results,tile)/6_final.gds
HANDOFF_TILE_NETLIST ?= $(call handoff_results,tile)/6_final.v
HANDOFF_TILE_SPEF ?= $(call handoff_results,tile)/6_final.spef
HANDOFF_LANE_NETLIST ?= $(call handoff_results,lane)/6_final.v
HANDOFF_LANE_SPEF ?= $(call handoff_results,lane)/6_final.spef
HANDOFF_LANE_VIEWS ?= $(abspath $(HANDOFF_BUILD))/spmm_lane/abstract
HANDOFF_MERGER_NETLIST ?= $(call handoff_results,merger)/6_final.v
HANDOFF_MERGER_SPEF ?= $(call handoff_results,merger)/6_final.spef
HANDOFF_MERGER_VIEWS ?= $(abspath $(HANDOFF_BUILD))/spmm_merger/abstract
HANDOFF_MERGER_GDS ?= $(call handoff_results,merger)/6_final.gds

# Inputs of the B0 lane
HANDOFF_B0_LANE ?= $(abspath $(HANDOFF_BUILD))/b0/spmm_lane
HANDOFF_B0_LANE_GDS ?= $(HANDOFF_B0_LANE)/results/asap7/spmm_lane/base/6_final.gds
HANDOFF_B0_LANE_NETLIST ?= $(HANDOFF_B0_LANE)/results/asap7/spmm_lane/base/6_final.v
HANDOFF_B0_LANE_SPEF ?= $(HANDOFF_B0_LANE)/results/asap7/spmm_lane/base/6_final.spef
HANDOFF_B0_LANE_VIEWS ?= $(HANDOFF_B0_LANE)/abstract

# Liberty by corner, as flat timing reads it
HANDOFF_LIBERTY_slow = $(CHECKS_LIBERTY_slow)
HANDOFF_LIBERTY_typical = $(call checks_cell_libs,TT) $(CHECKS_MEMORY_LIBS)
HANDOFF_LIBERTY_fast = $(CHECKS_LIBERTY_fast)

# Commits of the checkout that built the databases and of the hand-off scripts
HANDOFF_SOURCE_TREE ?= $(patsubst %/,%,$(dir $(abspath $(HANDOFF_BUILD))))
handoff_git = git --no-optional-locks -C $(1)
handoff_changes = $(if $(shell $(call handoff_git,$(1)) status --porcelain --untracked-files=all -- $(2) | head -1), with local changes)
handoff_commit = $(or $(shell $(call handoff_git,$(1)) rev-parse --short HEAD 2>/dev/null),unknown)$(call handoff_changes,$(1),$(2))
HANDOFF_SCRIPTS = flow/handoff.mk flow/scripts/handoff_gds.py flow/scripts/handoff_lef.tcl \
  flow/scripts/handoff_liberty.tcl flow/scripts/handoff_manifest.py flow/scripts/handoff_sdc.tcl \
  flow/scripts/view_arcs.tcl \
  scripts/pin_table.tcl

# Run a session into its log, and show the log's end if it fails
handoff_session = mkdir -p $(dir $(1)) $(dir $(2)); echo "handoff: writing $(1)"; \
  rm -f $(1); { $(3); } > $(2) 2>&1 || { tail -n 20 $(2); echo "handoff: FAIL, see $(2)"; exit 1; }; \
  test -s $(1) || { echo "handoff: FAIL, $(1) was not written, see $(2)"; exit 1; }
handoff_copy = mkdir -p $(dir $(1)); echo "handoff: copying $(2) to $(1)"; cp $(2) $(1)

# The kit's extraction rules hold one RC corner, so each level has one SPEF
# for every corner. Rules with more corners need an extraction per corner.
handoff_one_rc_corner = test "$$(grep -c '^DensityModel' $(1))" = 1 \
  || { echo "handoff: FAIL, $(1) holds other than one RC corner"; exit 1; }

HANDOFF_NOTES = \
  --note "GDS: the memories (fakeram_*, fakeregfile_64x64) are abstracts without layout in the kit and stay empty." \
  --note "SPEF: one per level, extracted by the flow with $(HANDOFF_RCX_RULES), the kit's only extraction rules, which hold one RC corner. Each file serves the slow, typical and fast corners." \
  --note "Liberty of the tile: flat from every level's netlist and SPEF, one corner a session. Every arc is related to core_clk, traced through the divider's gate, because a view can relate no arc to axil_clk, which is generated inside. The views hold no driving cell, port delay or load. They hold the tile's derates (5% on cells and nets), so the chip derates the tile by 1.0; the slow and typical views give each output its latest arrival (for setup), the fast view its earliest (for hold)." \
  --note "Liberty and LEF of the partitions: the views that the top was built with." \
  --note "SDC: each level's mode constraints, read on its final netlist and SPEF at the slow corner and written out flat. The port budgets refer to the registers nearest the mean clock arrival."

# Views of one revision: name, lane netlist, lane SPEF, lane views, and the
# lane GDS that replaces the tile's own (empty for the base)
define handoff_revision
handoff_$(1)_dir := $(HANDOFF_DIR)/$(1)
handoff_$(1)_logs := $(HANDOFF_DIR)/logs/$(1)
handoff_$(1)_tile := $(abspath $(HANDOFF_TILE_ODB) $(HANDOFF_TILE_GDS) $(HANDOFF_TILE_NETLIST) $(HANDOFF_TILE_SPEF))
handoff_$(1)_lane := $(abspath $(2) $(3)) $(addprefix $(abspath $(4))/spmm_lane,.lef $(HANDOFF_CORNERS:%=_%.lib))
handoff_$(1)_merger := $(abspath $(HANDOFF_MERGER_NETLIST) $(HANDOFF_MERGER_SPEF)) \
  $(addprefix $(abspath $(HANDOFF_MERGER_VIEWS))/spmm_merger,.lef $(HANDOFF_CORNERS:%=_%.lib))
handoff_$(1)_gds := $(if $(5),$(abspath $(5)))
handoff_$(1)_inputs := $$(handoff_$(1)_tile) $$(handoff_$(1)_lane) $$(handoff_$(1)_merger) $$(handoff_$(1)_gds)

handoff_$(1)_views := gds/spmm_tile.gds pins.rst \
  $(foreach level,tile lane merger,lef/spmm_$(level).lef netlist/spmm_$(level).v spef/spmm_$(level).spef \
    $(HANDOFF_CORNERS:%=lib/spmm_$(level)_%.lib) $(HANDOFF_MODES:%=sdc/spmm_$(level).%.sdc))

.PHONY: handoff-$(1)
handoff-$(1): $$(handoff_$(1)_dir)/MANIFEST
	@echo "handoff-$(1): every view is in $$(handoff_$(1)_dir) and listed in its MANIFEST"

# Tile GDS with the partitions' layout
$$(handoff_$(1)_dir)/gds/spmm_tile.gds: $(abspath $(HANDOFF_TILE_GDS)) $$(handoff_$(1)_gds) flow/scripts/handoff_gds.py
	@$$(call handoff_session,$$@,$$(handoff_$(1)_logs)/gds.log,\
	  $(HANDOFF_KLAYOUT) flow/scripts/handoff_gds.py $(abspath $(HANDOFF_TILE_GDS)) $$@ \
	  $(if $(5),--replace spmm_lane=$(abspath $(5))))

# Abstract and pin table of the tile
$$(handoff_$(1)_dir)/lef/spmm_tile.lef: $(abspath $(HANDOFF_TILE_ODB)) flow/scripts/handoff_lef.tcl
	@$$(call handoff_session,$$@,$$(handoff_$(1)_logs)/lef.log,\
	  TILE_ODB=$(abspath $(HANDOFF_TILE_ODB)) OUTPUT=$$@ $(HANDOFF_OPENROAD) flow/scripts/handoff_lef.tcl)

$$(handoff_$(1)_dir)/pins.rst: $(abspath $(HANDOFF_TILE_ODB)) scripts/pin_table.tcl
	@$$(call handoff_session,$$@,$$(handoff_$(1)_logs)/pins.log,\
	  DATABASE=$(abspath $(HANDOFF_TILE_ODB)) OUTPUT=$$@ $(HANDOFF_OPENROAD) scripts/pin_table.tcl)

# Timing views of the tile, flat, one corner a session
$$(handoff_$(1)_dir)/lib/spmm_tile_%.lib: $(abspath $(HANDOFF_TILE_NETLIST) $(HANDOFF_TILE_SPEF) $(2) $(3) \
  $(HANDOFF_MERGER_NETLIST) $(HANDOFF_MERGER_SPEF)) flow/scripts/handoff_liberty.tcl \
  flow/scripts/view_arcs.tcl
	@$$(call handoff_session,$$@,$$(handoff_$(1)_logs)/liberty_$$*.log,\
	  CORNER=$$* OUTPUT=$$@ LIBERTY="$$(HANDOFF_LIBERTY_$$*)" \
	  TOP_NETLIST=$(abspath $(HANDOFF_TILE_NETLIST)) TOP_SPEF=$(abspath $(HANDOFF_TILE_SPEF)) \
	  LANE_NETLIST=$(abspath $(2)) LANE_SPEF=$(abspath $(3)) \
	  MERGER_NETLIST=$(abspath $(HANDOFF_MERGER_NETLIST)) MERGER_SPEF=$(abspath $(HANDOFF_MERGER_SPEF)) \
	  $(HANDOFF_STA) flow/scripts/handoff_liberty.tcl)

# Partitions' views
$$(handoff_$(1)_dir)/lef/spmm_lane.lef: $(abspath $(4))/spmm_lane.lef
	@$$(call handoff_copy,$$@,$$<)

$$(handoff_$(1)_dir)/lib/spmm_lane_%.lib: $(abspath $(4))/spmm_lane_%.lib
	@$$(call handoff_copy,$$@,$$<)

$$(handoff_$(1)_dir)/lef/spmm_merger.lef: $(abspath $(HANDOFF_MERGER_VIEWS))/spmm_merger.lef
	@$$(call handoff_copy,$$@,$$<)

$$(handoff_$(1)_dir)/lib/spmm_merger_%.lib: $(abspath $(HANDOFF_MERGER_VIEWS))/spmm_merger_%.lib
	@$$(call handoff_copy,$$@,$$<)

# Netlists and parasitics
$$(handoff_$(1)_dir)/netlist/spmm_tile.v: $(abspath $(HANDOFF_TILE_NETLIST))
	@$$(call handoff_copy,$$@,$$<)

$$(handoff_$(1)_dir)/netlist/spmm_lane.v: $(abspath $(2))
	@$$(call handoff_copy,$$@,$$<)

$$(handoff_$(1)_dir)/netlist/spmm_merger.v: $(abspath $(HANDOFF_MERGER_NETLIST))
	@$$(call handoff_copy,$$@,$$<)

$$(handoff_$(1)_dir)/spef/spmm_tile.spef: $(abspath $(HANDOFF_TILE_SPEF))
	@$$(call handoff_one_rc_corner,$(HANDOFF_RCX_RULES))
	@$$(call handoff_copy,$$@,$$<)

$$(handoff_$(1)_dir)/spef/spmm_lane.spef: $(abspath $(3))
	@$$(call handoff_one_rc_corner,$(HANDOFF_RCX_RULES))
	@$$(call handoff_copy,$$@,$$<)

$$(handoff_$(1)_dir)/spef/spmm_merger.spef: $(abspath $(HANDOFF_MERGER_SPEF))
	@$$(call handoff_one_rc_corner,$(HANDOFF_RCX_RULES))
	@$$(call handoff_copy,$$@,$$<)

# Constraints by level and mode, the top with its partitions' views
$$(handoff_$(1)_dir)/sdc/spmm_tile.%.sdc: $(abspath $(HANDOFF_TILE_NETLIST) $(HANDOFF_TILE_SPEF)) \
  $(abspath $(4))/spmm_lane_slow.lib $(abspath $(HANDOFF_MERGER_VIEWS))/spmm_merger_slow.lib \
  constraints/spmm_tile.%.sdc constraints/spmm_tile.sdc flow/scripts/handoff_sdc.tcl
	@$$(call handoff_session,$$@,$$(handoff_$(1)_logs)/sdc_tile_$$*.log,\
	  LEVEL=spmm_tile MODE=$$* OUTPUT=$$@ NETLIST=$(abspath $(HANDOFF_TILE_NETLIST)) \
	  SPEF=$(abspath $(HANDOFF_TILE_SPEF)) LIBERTY="$$(HANDOFF_LIBERTY_slow) \
	  $(abspath $(4))/spmm_lane_slow.lib $(abspath $(HANDOFF_MERGER_VIEWS))/spmm_merger_slow.lib" \
	  $(HANDOFF_STA) flow/scripts/handoff_sdc.tcl)

$$(handoff_$(1)_dir)/sdc/spmm_lane.%.sdc: $(abspath $(2) $(3)) constraints/spmm_lane.%.sdc \
  constraints/spmm_lane.sdc flow/scripts/handoff_sdc.tcl
	@$$(call handoff_session,$$@,$$(handoff_$(1)_logs)/sdc_lane_$$*.log,\
	  LEVEL=spmm_lane MODE=$$* OUTPUT=$$@ NETLIST=$(abspath $(2)) SPEF=$(abspath $(3)) \
	  LIBERTY="$$(HANDOFF_LIBERTY_slow)" $(HANDOFF_STA) flow/scripts/handoff_sdc.tcl)

$$(handoff_$(1)_dir)/sdc/spmm_merger.%.sdc: $(abspath $(HANDOFF_MERGER_NETLIST) $(HANDOFF_MERGER_SPEF)) \
  constraints/spmm_merger.%.sdc constraints/spmm_merger.sdc flow/scripts/handoff_sdc.tcl
	@$$(call handoff_session,$$@,$$(handoff_$(1)_logs)/sdc_merger_$$*.log,\
	  LEVEL=spmm_merger MODE=$$* OUTPUT=$$@ NETLIST=$(abspath $(HANDOFF_MERGER_NETLIST)) \
	  SPEF=$(abspath $(HANDOFF_MERGER_SPEF)) LIBERTY="$$(HANDOFF_LIBERTY_slow)" \
	  $(HANDOFF_STA) flow/scripts/handoff_sdc.tcl)

# Manifest: every view with its size, checksum, sources and commit
handoff_$(1)_sources = \
  "gds/spmm_tile.gds|$(abspath $(HANDOFF_TILE_GDS))$(if $(5),|$(abspath $(5)))" \
  "pins.rst|$(abspath $(HANDOFF_TILE_ODB))" "lef/spmm_tile.lef|$(abspath $(HANDOFF_TILE_ODB))" \
  $(foreach corner,$(HANDOFF_CORNERS),"lib/spmm_tile_$(corner).lib|$(abspath $(HANDOFF_TILE_NETLIST))|$(abspath \
    $(HANDOFF_TILE_SPEF))|$(abspath $(2))|$(abspath $(3))|$(abspath $(HANDOFF_MERGER_NETLIST))|$(abspath \
    $(HANDOFF_MERGER_SPEF))" "lib/spmm_lane_$(corner).lib|$(abspath $(4))/spmm_lane_$(corner).lib" \
    "lib/spmm_merger_$(corner).lib|$(abspath $(HANDOFF_MERGER_VIEWS))/spmm_merger_$(corner).lib") \
  "lef/spmm_lane.lef|$(abspath $(4))/spmm_lane.lef" \
  "lef/spmm_merger.lef|$(abspath $(HANDOFF_MERGER_VIEWS))/spmm_merger.lef" \
  "netlist/spmm_tile.v|$(abspath $(HANDOFF_TILE_NETLIST))" "netlist/spmm_lane.v|$(abspath $(2))" \
  "netlist/spmm_merger.v|$(abspath $(HANDOFF_MERGER_NETLIST))" \
  "spef/spmm_tile.spef|$(abspath $(HANDOFF_TILE_SPEF))" "spef/spmm_lane.spef|$(abspath $(3))" \
  "spef/spmm_merger.spef|$(abspath $(HANDOFF_MERGER_SPEF))" \
  $(foreach mode,$(HANDOFF_MODES),"sdc/spmm_tile.$(mode).sdc|constraints/spmm_tile.$(mode).sdc|$(abspath \
    $(HANDOFF_TILE_NETLIST))|$(abspath $(HANDOFF_TILE_SPEF))|$(abspath $(4))/spmm_lane_slow.lib|$(abspath \
    $(HANDOFF_MERGER_VIEWS))/spmm_merger_slow.lib" \
    "sdc/spmm_lane.$(mode).sdc|constraints/spmm_lane.$(mode).sdc|$(abspath $(2))|$(abspath $(3))" \
    "sdc/spmm_merger.$(mode).sdc|constraints/spmm_merger.$(mode).sdc|$(abspath \
    $(HANDOFF_MERGER_NETLIST))|$(abspath $(HANDOFF_MERGER_SPEF))")

$$(handoff_$(1)_dir)/MANIFEST: $$(addprefix $$(handoff_$(1)_dir)/,$$(handoff_$(1)_views)) flow/scripts/handoff_manifest.py
	@echo "handoff: writing $$@"
	@$(HANDOFF_PYTHON) flow/scripts/handoff_manifest.py --folder $$(handoff_$(1)_dir) --revision $(1) \
	  --run "$(HANDOFF_RUN)" --checkout $(HANDOFF_SOURCE_TREE) \
	  --checkout-commit "$$(call handoff_commit,$(HANDOFF_SOURCE_TREE),.)" \
	  --scripts-commit "$$(call handoff_commit,.,$(HANDOFF_SCRIPTS))" \
	  $$(HANDOFF_NOTES) $$(handoff_$(1)_sources)
endef

$(eval $(call handoff_revision,a0,$(HANDOFF_LANE_NETLIST),$(HANDOFF_LANE_SPEF),$(HANDOFF_LANE_VIEWS),))
$(eval $(call handoff_revision,b0,$(HANDOFF_B0_LANE_NETLIST),$(HANDOFF_B0_LANE_SPEF),$(HANDOFF_B0_LANE_VIEWS),$(HANDOFF_B0_LANE_GDS)))

.PHONY: handoff
handoff: handoff-a0 handoff-b0

# Stop on a missing input and name it
handoff_b0_lane = $(filter-out $(handoff_a0_inputs),$(handoff_b0_inputs))

$(handoff_a0_inputs):
	@echo "handoff: FAIL, missing input $@"; exit 1

$(handoff_b0_lane):
	@echo "handoff-b0: FAIL, missing input $@ of the B0 lane (make lane-b0 builds it)"; exit 1

# Bad inputs, each of which must be refused for its own reason
HANDOFF_FAULT_DIR ?= $(HANDOFF_DIR)/fault
handoff_refused = if ( $(2) ) > $(HANDOFF_FAULT_DIR)/$(1).log 2>&1; then \
    echo "handoff-fault: FAIL, $(1) was accepted"; failed=1; \
  elif grep -q '$(3)' $(HANDOFF_FAULT_DIR)/$(1).log; then \
    grep -m1 '$(3)' $(HANDOFF_FAULT_DIR)/$(1).log; echo "handoff-fault: $(1) was refused, as it must be"; \
  else echo "handoff-fault: FAIL, $(1) was refused for another reason, see $(HANDOFF_FAULT_DIR)/$(1).log"; failed=1; fi

.PHONY: handoff-fault
handoff-fault: $(abspath $(HANDOFF_TILE_GDS) $(HANDOFF_MERGER_GDS))
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@echo "handoff-fault: the merger's GDS as the lane, and extraction rules with two RC corners"
	@{ cat $(HANDOFF_RCX_RULES); echo "DensityModel 1"; } > $(HANDOFF_FAULT_DIR)/two_rc_corners.rules
	@failed=0; \
	$(call handoff_refused,lane_is_merger,$(HANDOFF_KLAYOUT) flow/scripts/handoff_gds.py \
	  $(abspath $(HANDOFF_TILE_GDS)) $(HANDOFF_FAULT_DIR)/lane_is_merger.gds \
	  --replace spmm_lane=$(abspath $(HANDOFF_MERGER_GDS)),^FAIL .* not spmm_lane$$); \
	$(call handoff_refused,two_rc_corners,$(call handoff_one_rc_corner,$(HANDOFF_FAULT_DIR)/two_rc_corners.rules),holds other than one RC corner); \
	test $$failed -eq 0
