# Glenelg-SPMM

LEVELS = spmm_lane spmm_merger spmm_tile
SIGNOFF_JOBS ?= 3
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

include tests/tests.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include tests/power.mk
include tests/scan.mk
-include $(sort $(wildcard eco/*.mk))

.PHONY: check function $(addprefix function-,$(LEVELS)) early-lane early-merger early-tile

# Run what CI runs; make -j runs the levels side by side
check: function lane-gpl early-lane early-merger early-tile check-floorplan-test trace-compare-fault xcheck-fault \
  reset-paths-synth reset-paths-fault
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

# Sign-off: every level to GDS, the command at each level with its figures
# recorded in runs/signoff.csv, then the project's own checks. Every step
# runs; the target fails if any failed.
# Under make -j 3 the partitions are built side by side, and their sign-off
# runs while the top is built. The top's run takes the most jobs, for DRC.
OWN_CHECKS = flat-timing flat-timing-b0 check-utilization check-slvt idle-power idle-power-b0 scan-shift scan-shift-b0 xcheck trace-compare \
  lane-clock-report merger-clock-report tile-clock-report reset-paths
SIGNOFF_TOP_JOBS ?= 8
# Flags of each level's sign-off run (--release for a release run, which
# can't also record)
SIGNOFF_FLAGS ?= --record

.PHONY: signoff layout partitions top signoff-levels $(addprefix signoff-,$(LEVELS)) own-checks

partitions:
	$(MAKE) -f flow/flow.mk lane-final merger-final
	$(MAKE) -f flow/flow.mk lane-abstract merger-abstract

top: partitions
	$(MAKE) -f flow/flow.mk tile-final

layout: top

signoff-spmm_lane signoff-spmm_merger: partitions
signoff-spmm_tile: top

$(addprefix signoff-,$(LEVELS)): signoff-%:
	@echo "signoff: $*"
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(if $(filter spmm_tile,$*),$(SIGNOFF_TOP_JOBS),$(SIGNOFF_JOBS))

signoff-levels: $(addprefix signoff-,$(LEVELS))

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "own check: $$target"; \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: every check passed"

signoff:
	@status=0; \
	$(MAKE) -k signoff-levels || status=1; \
	$(MAKE) own-checks || status=1; \
	test $$status -eq 0
