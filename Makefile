# Glenelg-SPMM

LEVELS = spmm_lane spmm_merger spmm_tile
SIGNOFF_JOBS ?= 3
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

include tests/tests.mk
include flow/flow.mk

.PHONY: check function $(addprefix function-,$(LEVELS)) early-lane early-merger early-tile

# Run what CI runs; make -j runs the levels side by side
check: function lane-gpl early-lane early-merger early-tile check-floorplan-test trace-compare-fault xcheck-fault
	@echo "check: every step passed"

# Check the design, run the bench and draw mutants at every level
function: $(addprefix function-,$(LEVELS))

$(addprefix function-,$(LEVELS)): function-%:
	@echo "function: $*"
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

# The floorplan check's failing case reads the lane's placed database
check-floorplan-test: lane-gpl

# Judge constraints and taps before routing
early-lane: lane-gpl
	signoff run signoff/spmm_lane.toml --early build/spmm_lane/placed.odb -j $(SIGNOFF_JOBS)

early-merger: merger-synth
	signoff run signoff/spmm_merger.toml --early build/spmm_merger/results/asap7/spmm_merger/base/1_2_yosys.v -j $(SIGNOFF_JOBS)

early-tile: tile-synth
	signoff run signoff/spmm_tile.toml --early build/spmm_tile/results/asap7/spmm_tile/base/1_2_yosys.v -j $(SIGNOFF_JOBS)
