# spmm_tile top level

export PLATFORM = asap7
export DESIGN_NAME = spmm_tile
export DESIGN_NICKNAME = spmm_tile
export FLOW_SCRIPTS = flow/scripts

# Sources and constraints
# The partitions are hardened, so synthesis keeps them as black boxes. The
# front end still resolves the modules inside them, so their sources are read.
include flow/sources.mk
export VERILOG_FILES = $(sort $(TILE_SOURCES) $(LANE_SOURCES) $(MERGER_SOURCES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = spmm_lane spmm_merger
export SDC_FILE = constraints/spmm_tile.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Libraries and corners
# The partitions' views are estimates from their placed databases.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = build/spmm_lane/abstract/spmm_lane.lef \
  build/spmm_merger/abstract/spmm_merger.lef
# The memories' views let synthesis resolve the macros inside the partitions.
export ADDITIONAL_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/, fakeram_32x46.lib \
  fakeram_256x64.lib fakeram_256x128.lib fakeregfile_64x64.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) build/spmm_lane/abstract/spmm_lane_slow.lib \
  build/spmm_merger/abstract/spmm_merger_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) build/spmm_lane/abstract/spmm_lane_fast.lib \
  build/spmm_merger/abstract/spmm_merger_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/tile_rc.tcl

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_MIN_BITS = 4

# Floorplan
# An outline of about 2:1 around the row of lanes, with a north strip for
# the input stream, the register file and the load bus, the merger strip
# under the lanes, and room on either side of the merger for the output
# buffer and the top's clock root. Channels are at most 12 um. The die grew
# by the lanes' 3.51 um when their cores were sized to 54% of the routed
# lane, to 96,606 um2 (2.00:1). The lanes' second resize (2.7 um taller) is
# taken from the strip under the merger, which holds the clock trunk and is
# 11.7 um tall, so the outline stays.
export DIE_AREA = 0 0 440.1 219.51
export CORE_AREA = 1.08 1.08 439.02 218.43
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/tile_floorplan.tcl
export TILE_CHANNEL = 12
export TILE_NORTH_STRIP = 16
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_EXCLUDE = _sync.
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_tile.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# The top's routing demand is low, and the routability passes spent most of
# their time spreading the channels' lend staging.
export GPL_ROUTABILITY_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 2
export SCAN_SPLICE_PORTS = 6 7
export SCAN_STRIP_HEIGHT = 2.7
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# A partition pin that connects to a port's buffer further away than this
# (um) gets a buffer beside it: the lanes' scan pins reach the scan ports on
# the south edge round the merger
export PORT_FEED_BUFFER = BUFx6f_ASAP7_75t_L
export PORT_FEED_DISTANCE = 40

# Timing repair
export SETUP_SLACK_MARGIN = 0
export PLACE_SETUP_SLACK_MARGIN = $(SETUP_SLACK_MARGIN)
# Flat timing of run release-3 read hold 14 ps worse at the partitions'
# pins than the top's sign-off on the partitions' views (-9.6 ps against
# +4.2 ps at the fast corner, u_lend_stage1 into lane 2's lend port). A
# margin of 25 ps (run release-4) added 1,900 hold buffers at global route,
# most of them on the input stream's ports in the 6.5 um strip west of
# lane 0, and the route then went round lane 0 for a net beside them
# (-1,008 ps on u_stream_in.ld_data[0]). The margin stays at 10 ps.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
# The hooks build the partitions' trunk and the designed structure, and
# repair after the tree, with the port budgets counted from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_SDC_FILE = constraints/spmm_tile.flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Ungated registers get a buffer for each region of this size (um)
export CTS_REGION_SIZE = 40
export CTS_REPAIR_DESIGN = 1
export CTS_MAX_WIRE_LENGTH = 120
# The divider's gate goes to the clock pin, so that axil_clk starts at the
# root: left on a leaf of the core tree, its registers came about 300 ps
# after the top's others in a trial tree.
export ROOT_GATE = *u_axil_gate*
# A clock gate further than this (um) from its clock net's driver gets a
# buffer beside it, for a sharp edge at its clock pin
export CTS_GATE_FEED_DISTANCE = 40
# The trunk and the branches are lined up at the mean of the slow and fast
# corners. The top's tree is mostly long wires, whose delay scales less with
# the corner than the partitions' insertion, which is mostly cells. Lined up
# at either corner alone, the other one was off by up to 100 ps.
export CTS_BALANCE_CORNER = mean
# Hold repair may use the HB delay cells, which DONT_USE bars with every *xp* cell
export CTS_HOLD_CELLS = */HB*xp67_ASAP7_75t_R

# Routing and final views
# The memories' abstracts have no layout, so the merge leaves them empty.
export ADDITIONAL_GDS = build/spmm_lane/results/asap7/spmm_lane/base/6_final.gds \
  build/spmm_merger/results/asap7/spmm_merger/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
# The flow's own repair at global route is replaced by the hook after it,
# which first balances the clock branches and the partitions' trunk on the
# routes' parasitics, and then repairs slew, setup and hold on them.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
# Layer parasitics for the estimates on the global routes, fitted to the
# extraction of a routed top (make tile-rc-fit writes the file)
export GRT_RC_FIT = flow/spmm_tile/rc_fit.tcl
export GRT_SLEW_MARGIN = 20
# The platform gives M8 and M9 no resistance, which stops the final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/tile_rc.tcl

# Repair on the routed database
# The top's misses of run release-4 were a few ps of hold and setup. The
# whole top is routed again after the repair: with the other wires kept, the
# router's first pass alone took 20 minutes.
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_SLACK_MARGIN = 3
export ECO_HOLD_SLACK_MARGIN = 3
export ECO_DRT_KEPT_ITERATIONS = 1
export ECO_DRT_ACCESS_RETRIES = 0
export ECO_ROUTE_ALL = 1

# Hold and slew on the routed database, one corner and one mode at a time
# (eco_hold.tcl): the flow's constraints leave hold from core_clk to
# axil_clk to this stage, and shift's budgets of the AXI4-Lite inputs are
# seen only here. Margins in ps at each corner; each delay cell with its
# least delay (ps) at the slow and the fast corner.
export ECO_HOLD_SDC = constraints/spmm_tile.%s.sdc
export ECO_HOLD_MODES = func shift
# The whole route after the stage moved hold at the fast corner by 9.5 ps and
# setup by 15.7 ps (trial top-5), and left 2.0 ps of the fast corner's 12 ps
# in run release-11, so the fast margin is 16 ps
export ECO_HOLD_MARGIN = slow 12 fast 16
export ECO_HOLD_SETUP_REPAIR_MARGIN = 20
export ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_R 22 12 HB2xp67_ASAP7_75t_R 34 18 \
  HB3xp67_ASAP7_75t_R 48 25 HB4xp67_ASAP7_75t_R 63 33
export ECO_HOLD_SETUP_WINDOW = 150
export ECO_HOLD_SETUP_MARGIN = 10
export ECO_HOLD_ROUNDS = 3
# The constraints' set_max_transition (ps), and the margin kept under it
export ECO_HOLD_MAX_SLEW = 320
export ECO_HOLD_SLEW_MARGIN = 15
# A partition's input with setup slack under the window (ps) and slew over
# the limit (ps) at the slow corner gets this buffer beside it
export ECO_PIN_SETUP_WINDOW = 60
export ECO_PIN_SLEW = 120
export ECO_PIN_BUFFER = BUFx4f_ASAP7_75t_L
# A signal net with pins over the slew limit less this margin (%) after the
# repair, routed further than this (um) from its driver, gets this buffer
# halfway along its route
export ECO_SLEW_REPEAT_MARGIN = 40
export ECO_SLEW_REPEAT_DISTANCE = 100
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
# An input port whose buffer stands further than this (um) from its pin, on a
# path under the same setup window, gets that buffer beside the pin as well
export ECO_PORT_BUFFER_DISTANCE = 40
# The whole top is routed again after the stage: with the other wires kept,
# the router's first pass took 11 minutes to 70% and then stopped on a pin
# without access (DRT-1231, run top-5), where a full route takes about 21
export ECO_HOLD_ROUTE_ALL = 1
export ECO_HOLD_DRT_ITERATIONS = 20
export ECO_HOLD_ACCESS_RETRIES = 0

# The last hold repair (eco_fix.tcl), after the threshold swaps: margins in
# ps at each corner (its judges read the routed extraction as sign-off did:
# -0.9 ps where sign-off read -0.94 ps in run release-12), rounds of judges,
# and the kept wires' route
export ECO_FIX_HOLD_MARGIN = slow 2 fast 2
# Judge with flat timing too (scripts/flat_timing.tcl, whose port budgets
# count from every register of the tile)
export ECO_FIX_FLAT_JUDGE = 1
export ECO_FIX_ROUNDS = 2
export ECO_FIX_DRT_ITERATIONS = 20
export ECO_FIX_ACCESS_RETRIES = 3
# Signal nets of the cells this near a new cell (rows, um) lose their wires
export ECO_FIX_FREE_ROWS = 1
export ECO_FIX_FREE_REACH = 2
# Cells whose nets lose their wires before the route: both routes of run
# release-12 stopped on DRT-1231 at this flop's SE pin (each ? stands for an
# escape, a bracket or the $ of the name)
export ECO_FIX_FREE_CELLS = u_regfile.scratch_q??13???_SDFFE_PN0P_

# Port registers' clock arrival (eco_clk.tcl): sign-off's limit from the
# mean (ps, 5% of the period), the margin under it at which a late register's
# clock gate becomes LVT, and the inputs whose registers don't count
export ECO_PORT_SKEW_LIMIT = 47.15
export ECO_PORT_SKEW_MARGIN = 3
export ECO_PORT_SKEW_SKIP = scan_en core_rst_n axil_rst_n

# Cells moved on the routed top (eco_move.tcl): name, x and y (um)
# The OR3 that joins u_out_buffer.out_valid_q into m_axis_tvalid, with the
# buffer and the inverter after it, stood at x = 259 um, 66 um west of the
# register's buffer at (325, 139) and 93 um west of the next buffer at
# (353, 205), so the path ran 530 um for a register 112 um from its port
# (run release-12). Placement estimates of the three cells at (330, 190)
# gave the register's input +55 ps and the OR3's other two inputs, which
# come from x = 211 to 221 um, -24 and -27 ps of their 81 and 93 ps; at
# (300, 200), +31 ps and -4 and -3 ps. The cells go between the two.
export ECO_MOVE_CELLS = _14826_ 325.0 195.0 place3805 325.4 195.0 _14827_ 326.0 195.0
# Signal nets of the cells this near a moved cell (um) lose their wires
export ECO_MOVE_FREE_REACH = 2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Threshold swaps on the routed top after the hold stage (eco_vt.tcl): RVT
# cells on setup paths under the margin (ps), and RVT drivers of nets over
# the slew limit less the margin (%), become LVT
export ECO_VT_SETUP_MARGIN = 10
export ECO_VT_SLEW_MARGIN = 5
export ECO_VT_ROUNDS = 3
