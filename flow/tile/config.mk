TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)

# DESIGN
export DESIGN_NAME         = xbar_tile
export DESIGN_NICKNAME     = xbar_tile
export PLATFORM            = asap7
export ASAP7_USE_VT        = RVT LVT SLVT
export TILE_BUILD_DIR      = $(PROJECT_DIR)/build/xbar_tile
export FLOW_COMMON_DIR     = $(PROJECT_DIR)/flow/common
export SYNTH_NETLIST_FILES = $(TILE_BUILD_DIR)/synth/xbar_tile.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/xbar_tile_func.sdc

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Only the top's typical timing view reads this list.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# TIMING REPAIR
# Every repair from the floorplan on keeps these margins. The hold margin
# covers the few ps that hold inside a tile loses in flat timing at the top.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10

# FLOORPLAN
# A tile spans the strip between the port rows, 296 rows high.
export TILE_HEIGHT        = 79.92
export TILE_UTILIZATION   = 50
export TILE_MARGIN_X      = 1.08
export TILE_MARGIN_ROWS   = 4
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/post_floorplan.tcl
export TAPCELL_TCL        = $(TILE_FLOW_DIR)/tapcell.tcl
export TILE_TAP_DISTANCE  = 25
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl
# Signals stay on M2 to M5 and M6 holds only the straps, so that the top can
# run its east-west wires over the tiles between them.
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5

# PLACEMENT
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW_DIR)/post_global_place.tcl
export SKIP_REPORT_METRICS    = 1
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_R

# CLOCK TREE
# Port budgets follow the tree, so timing is repaired in the hook once the
# constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_CTS_MAX_SKEW      = 20
export CTS_ARGS               = -repair_clock_nets \
  $(if $(PNR_CTS_SKEW_OPTION),$(PNR_CTS_SKEW_OPTION) $(TILE_CTS_MAX_SKEW))
export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl
export TILE_FLIT_DELAY_CELL   = HB4xp67_ASAP7_75t_R
export TILE_FUNC_SDC          = $(PROJECT_DIR)/constraints/xbar_tile_func.sdc
export TILE_SHIFT_SDC         = $(PROJECT_DIR)/constraints/xbar_tile_shift.sdc
export TILE_CAPTURE_SDC       = $(PROJECT_DIR)/constraints/xbar_tile_capture.sdc

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/post_global_route.tcl
export OR_SEED               = 1

# FILL
export POST_FILLCELL_TCL = $(TILE_FLOW_DIR)/post_fill.tcl
