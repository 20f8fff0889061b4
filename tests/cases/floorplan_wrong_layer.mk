# spmm_lane settings with the routing layer one too high, which check_floorplan must reject

export PLATFORM = asap7
export DESIGN_NAME = spmm_lane
export DESIGN_NICKNAME = spmm_lane
export FLOW_SCRIPTS = flow/scripts

# Sources and constraints
export VERILOG_FILES = $(addprefix rtl/, spmm_pkg.sv spmm_lane.sv \
  spmm_fetch.sv spmm_group_build.sv spmm_group_queue.sv spmm_lend_port.sv \
  spmm_lend_rule.sv spmm_stage.sv spmm_columns.sv spmm_array.sv spmm_pe.sv \
  spmm_partial_out.sv spmm_clock_gate.sv spmm_sram_ptr.sv spmm_sram_entry.sv \
  spmm_sram_aop.sv spmm_check_arm.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/spmm_lane.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/, \
  fakeram_32x46.lef fakeram_256x64.lef fakeram_256x128.lef)
export ADDITIONAL_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
  fakeram_32x46.lib fakeram_256x64.lib fakeram_256x128.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_MIN_BITS = 4

# Floorplan
# The core holds the scan netlist's cells grown by 12% for the tree and the
# repairs, the taps and the memories at 54%. Its height leaves 33 um of each
# side edge between the memories for the 338 lend pins at 0.096 um.
export DIE_AREA = 0 0 71.766 166.32
export CORE_AREA = 1.08 1.08 70.686 165.24
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/lane_floorplan.tcl
export FETCH_REGION_DENSITY = 35
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_STRIP_HEIGHT = 2.7
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
