# spmm_merger partition

export PLATFORM = asap7
export DESIGN_NAME = spmm_merger
export DESIGN_NICKNAME = spmm_merger
export FLOW_SCRIPTS = flow/scripts

# Sources and constraints
include flow/sources.mk
export VERILOG_FILES = $(MERGER_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/spmm_merger.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view is for the top's sign-off only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_MIN_BITS = 4

# Floorplan
# The core holds the routed cells, taps and files at 53%. The routed merger
# of run release-1 had 3,437 um2 of cells and taps and 1,873 um2 of files,
# 53.5% of a core 213.84 um wide. The strip is 4.32 um wider, which leaves
# room for the repairs' margins. It is 48.6 um tall, so that 16 um of rows
# lie above the files: the files block M1 to M4, and the drain and the
# partials crossing between bands run east and west over them.
export DIE_AREA = 0 0 220.32 48.6
export CORE_AREA = 1.08 1.08 219.24 47.52
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/merger_floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_STRIP_HEIGHT = 2.7
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Timing repair
# Extraction of the routed partitions took 16 to 30 ps of setup slack from
# what global route had left (runs route-1 and release-1), so the repairs
# after placement, after the tree and at global route aim 30 ps high. The
# flow drops SETUP_SLACK_MARGIN at placement, so that repair reads its own
# copy. Hold inside a partition reads up to 6 ps worse in flat timing than
# alone, and the repairs leave that much.
export SETUP_SLACK_MARGIN = 30
export PLACE_SETUP_SLACK_MARGIN = $(SETUP_SLACK_MARGIN)
export HOLD_SLACK_MARGIN = 6
export TNS_END_PERCENT = 100
# The repair on the routed database times the sign-off parasitics
# The repair times the nets that it makes on placement estimates (eco.tcl)
export ECO_REPAIR_ON_ESTIMATES = 1
export ECO_SETUP_SLACK_MARGIN = 5
export ECO_HOLD_SLACK_MARGIN = 6
export ECO_SLEW_MARGIN = 5
export ECO_DRT_KEPT_ITERATIONS = 8
export ECO_DRT_ACCESS_RETRIES = 3

# Clock tree
# The hooks build the designed structure and repair after the tree, with the
# port budgets counted from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_SDC_FILE = constraints/spmm_merger.flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Hold repair may use the HB delay cells, which DONT_USE bars with every *xp* cell
export CTS_HOLD_CELLS = */HB*xp67_ASAP7_75t_R

# Routing and final views
# The memories' abstracts have no layout, so the merge leaves them empty.
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_layers.tcl
export SUPPLY_PIN_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
