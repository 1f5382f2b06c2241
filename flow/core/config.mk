export DESIGN_NAME     = xbar_core
export DESIGN_NICKNAME = xbar_core
export PLATFORM        = asap7

CORE_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
CORE_ROOT     := $(abspath $(CORE_FLOW_DIR)/../..)

# SYNTHESIS
# The netlist comes from the team's synthesis with xbar_tile as a black box;
# core.mk passes its path.
export SYNTH_NETLIST_FILES = $(CORE_NETLIST)
export SDC_FILE            = $(CORE_ROOT)/constraints/xbar_core_func.sdc
export ASAP7_USE_VT       ?= RVT LVT SLVT
export CORNER              = WC

# TILE VIEWS
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# FLOORPLAN
# Channel widths are upper bounds; the scripts round them down to the
# track and row grids.
export CHANNEL_WEST_UM   = 12.0
export CHANNEL_CENTRE_UM = 12.0
export CHANNEL_INNER_UM  = 12.0
export CHANNEL_NORTH_UM  = 12.0
export CHANNEL_SOUTH_UM  = 12.0
export TILE_GAP_UM       = 0.0
export PRE_FLOORPLAN_TCL    = $(CORE_FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL   = $(CORE_FLOW_DIR)scan.tcl
export MACRO_PLACEMENT_TCL  = $(CORE_FLOW_DIR)macros.tcl
export POST_MACRO_PLACE_TCL = $(CORE_FLOW_DIR)pins.tcl
export CONTROL_PIN_LAYERS   = M3 M5
export CONTROL_PIN_TRACKS   = 2
export WEST_PIN_LAYER       = M4
export WEST_PIN_TRACKS      = 2
export MACRO_PLACE_HALO     = 0.5 0.5
export ROW_HALO_X_UM        = 0.216
export ROW_HALO_Y_UM        = 0.27
export MACRO_ROWS_HALO_X    = $(ROW_HALO_X_UM)
export MACRO_ROWS_HALO_Y    = $(ROW_HALO_Y_UM)
export TAPCELL_TCL          = $(CORE_FLOW_DIR)taps.tcl
export PDN_TCL              = $(CORE_FLOW_DIR)pdn.tcl
export POST_PDN_TCL         = $(CORE_FLOW_DIR)bumps.tcl
export BUMP_PITCH_UM        = 50.0
export BUMP_PAD_UM          = 16.0
export POWER_SOURCES_FILE   = $(CORE_BUILD)/power_sources.toml

# PLACEMENT
# The loop region is sized for the loop's synthesized cells at LOOP_DENSITY,
# so that the cells that repair adds still leave room for the loop's wires.
# With the regions released after global placement, 0.68 left the south
# channel near the centre 80 to 95% full after the trees, and 0.60 cut the
# global route's overflow after the trees from 2,603 to 1,919 tracks.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CORE_FLOW_DIR)regions.tcl
export LOOP_DENSITY           = 0.60
# The APB region's read logic gathers the credit snapshots and the
# configuration at the loop region's west edge. At 0.60 it packed into 18 um
# of channel there, and the channels west of u_tile3 overflowed global route
# by 9.4k tracks before repair; at 0.45 it takes 24 um and they overflow by
# 2.5k.
export CONTROL_DENSITY        = 0.45
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(CORE_FLOW_DIR)pre_global_place.tcl
export PORT_BUFFER_CELL       = BUFx2_ASAP7_75t_R
export CONTROL_PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export PORT_BUFFER_ROWS       = 6
# Free sites beside each control port buffer. Packed edge to edge, they left
# 687 of 1,512 router markers at the centre channel's south mouth.
export CONTROL_PORT_BUFFER_GAP = 3
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(CORE_FLOW_DIR)stitch.tcl
export SCAN_CHAINS_FILE       = $(CORE_BUILD)/scan_chains.json

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL     = $(CORE_FLOW_DIR)fastroute.tcl

export SKIP_REPORT_METRICS = 1
export HOLD_SLACK_MARGIN   = 5

# CLOCK TREE
# The clock structure (flow/core/clock_structure.tcl) is built before global
# placement: trunks from the west pins to the root, one branch of equal
# stages and length for each clock mux, and taps at the tiles' clock pins and
# for the top's registers. The tree builder makes only the leaf trees below
# the taps of the top's registers. A segment of 60 um keeps each stage's wire delay
# small against its cell delay, so the branches' stages match across
# corners. Below the root the clock cells are RVT, as in the tiles' own
# trees, so that the top's registers and the tiles' flops move alike from
# corner to corner: with LVT there, the first tree stage of this structure
# put the top's registers with the tiles' flops at SS and 56 ps after them
# at FF. The trunks are common to every sink and stay LVT.
export CLOCK_TRUNK_CELL   = BUFx16f_ASAP7_75t_L
export CLOCK_BRANCH_CELL  = BUFx12f_ASAP7_75t_R
export CLOCK_TAP_CELL     = BUFx12f_ASAP7_75t_R
# Delay chains, longer than the tuning needs: on the tree stage of the
# ninth placement the core bins kept 3 to 7 buffers of 12, the APB tap 10
# of 18 and each retiming flop 6 of 12.
export CLOCK_DELAY_CELL   = BUFx4_ASAP7_75t_R
export CLOCK_CORE_DELAYS  = 9
export CLOCK_APB_DELAYS   = 18
export CLOCK_RETIME_DELAYS = 12
export CLOCK_SEGMENT_UM   = 60
export SKIP_CTS_REPAIR_TIMING = 1
export CORE_CTS_MAX_SKEW      = 20
export CORE_CTS_MAX_SLEW      = 60
# The tree builder's -clk_nets, the taps of the core bins and the APB tap,
# are added by flow/core/pre_cts.tcl once it has built them.
export CLOCK_BIN_UM       = 40
export CLOCK_BIN_SITE_UM  = 3.5
export CLOCK_BIN_REGISTERS = 240
export CORE_CTS_BUFFERS       = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CTS_ARGS               = -repair_clock_nets -may_skew 0 \
  -buf_list {$(CORE_CTS_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_R -max_slew $(CORE_CTS_MAX_SLEW) \
  $(if $(PNR_CTS_SKEW_OPTION),$(PNR_CTS_SKEW_OPTION) $(CORE_CTS_MAX_SKEW))
export PRE_CTS_TCL            = $(CORE_FLOW_DIR)pre_cts.tcl
export CORE_HOLD_MARGIN       = 5
# test_mode is cut into one buffered segment for each pair of tiles
# (flow/core/test_mode_tree.tcl).
export CORE_FLOW_DIR
export TEST_MODE_SEGMENTS     = 4
export TEST_MODE_BUFFER       = BUFx4_ASAP7_75t_R
# Hold repair may add buffers up to this share of the cells in each call.
# Beyond it the buffers crowd the loop's channels and cost more setup than
# the hold that they mend.
export CORE_HOLD_BUFFER_PCT   = 5
export CORE_FUNC_SDC          = $(CORE_ROOT)/constraints/xbar_core_func.sdc
export CORE_SHIFT_SDC         = $(CORE_ROOT)/constraints/xbar_core_shift.sdc
export CORE_CAPTURE_SDC       = $(CORE_ROOT)/constraints/xbar_core_capture.sdc

# GLOBAL AND DETAILED ROUTE
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 50 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(CORE_FLOW_DIR)post_global_route.tcl
export OR_SEED                 = 1
# The router's own options for the detailed route (tools/tools.mk) join the
# stock step's; these arguments take the place of its defaults.
export DETAILED_ROUTE_ARGS     = -or_seed $(OR_SEED) $(PNR_ROUTE_OPTIONS) -drc_report_iter_step 5 -verbose 1
# Router calls in all where markers are left (flow/core/post_detail_route.tcl).
export DETAILED_ROUTE_CALLS    = 3

# FINAL
# The tiles' layouts are merged into the top's GDS.
export ADDITIONAL_GDS = $(TILE_GDS)
