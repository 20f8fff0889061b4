# Glenelg-SPMM scan shift runs on the final netlists

SCAN_DIR ?= build/scan_dev
SCAN_LEVELS = spmm_lane spmm_merger spmm_tile
SCAN_LANE_NETLIST ?= build/spmm_lane/results/asap7/spmm_lane/base/6_final.v
SCAN_MERGER_NETLIST ?= build/spmm_merger/results/asap7/spmm_merger/base/6_final.v
SCAN_TILE_NETLIST ?= build/spmm_tile/results/asap7/spmm_tile/base/6_final.v
SCAN_ARGS = --out $(SCAN_DIR) --netlist spmm_lane=$(SCAN_LANE_NETLIST) \
  --netlist spmm_merger=$(SCAN_MERGER_NETLIST) --netlist spmm_tile=$(SCAN_TILE_NETLIST)

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-fault

# Each level is one single-threaded Icarus run, so make -j3 runs all three side by side
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	scripts/scan_shift $* $(SCAN_ARGS)

# Pass only if each fault in a copy of the lane is caught on its own chain: a
# tied SI breaks the chain, a tied SE makes it unknown, and two swapped SIs
# shorten it
scan-shift-fault:
	scripts/scan_shift --expect-fault si_tied $(SCAN_ARGS)
	scripts/scan_shift --expect-fault se_tied $(SCAN_ARGS)
	scripts/scan_shift --expect-fault si_swapped $(SCAN_ARGS)
