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

# FLOORPLAN
# A tile spans the strip between the port rows, 320 rows high.
export TILE_HEIGHT        = 86.4
export TILE_UTILIZATION   = 50
export TILE_MARGIN_X      = 1.08
export TILE_MARGIN_ROWS   = 4
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/post_floorplan.tcl
export TAPCELL_TCL        = $(TILE_FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# PLACEMENT
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW_DIR)/post_global_place.tcl
export SKIP_REPORT_METRICS    = 1
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_R
