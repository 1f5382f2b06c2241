# XBAR_CORE
CORE_BUILD    := $(BUILD)/xbar_core
CORE_RESULTS  := $(CORE_BUILD)/orfs/results/asap7/xbar_core/base
CORE_NETLIST  := $(CORE_BUILD)/synth/xbar_core.v
CORE_SDC_FILES := constraints/xbar_core_func.sdc constraints/xbar_core_shift.sdc constraints/xbar_core_capture.sdc

# The tile's abstract and timing views are targets of the tile flow, so a
# clean checkout builds the tile first. A copy made elsewhere can be given on
# the command line.
TILE_LEF      ?= $(TILE_VIEWS)/xbar_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/xbar_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/xbar_tile_fast.lib
TILE_GDS      ?= $(TILE_FINAL)/xbar_tile.gds

CORE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/core/config.mk \
  WORK_HOME=$(ROOT)/$(CORE_BUILD)/orfs \
  CORE_BUILD=$(ROOT)/$(CORE_BUILD) \
  CORE_NETLIST=$(ROOT)/$(CORE_NETLIST) \
  TILE_LEF=$(abspath $(TILE_LEF)) \
  TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) \
  TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) \
  TILE_GDS=$(abspath $(TILE_GDS))

CORE_FLOORPLAN_INPUTS := flow/core/config.mk flow/core/geometry.tcl flow/core/floorplan.tcl \
  flow/core/macros.tcl flow/core/pins.tcl flow/core/taps.tcl flow/core/pdn.tcl flow/core/bumps.tcl \
  flow/core/fastroute.tcl flow/core/scan.tcl flow/common/scan_swap.tcl $(CORE_SDC_FILES)
CORE_TILE_VIEWS := $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
CORE_PLACE_INPUTS := flow/core/regions.tcl flow/core/pre_global_place.tcl flow/core/port_buffers.tcl flow/core/clock_cells.tcl \
  flow/core/clock_structure.tcl flow/core/clock_bins.tcl flow/core/legal_sites.tcl flow/core/stitch.tcl flow/common/scan_stitch.tcl \
  flow/core/release_regions.tcl flow/core/repair.tcl flow/core/long_nets.tcl $(PNR_HOOKS)
# The platform's barred cells and the flops without a scan twin. Scan flops
# stay free, so that repair can size them.
CORE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*
CORE_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(file)))

.PHONY: core core-synth core-floorplan core-place
core: core-final

# SYNTHESIS
core-synth: $(CORE_NETLIST)

# The synthesis-only allowance for the loop's wires comes after the
# functional constraints, at high effort.
CORE_SYNTH_SDC := constraints/xbar_core_func.sdc constraints/xbar_core_synth.sdc

$(CORE_NETLIST): $(call content_stamp,xbar_core-synth,$(RTL_FILES) $(CORE_SYNTH_SDC) tools/synth.tcl tools/tools.mk)
	$(call synthesize,xbar_core,$(RTL_FILES),$(CORE_SYNTH_SDC),$(CORE_BUILD)/synth,xbar_tile,high)

# FLOORPLAN
# The flow starts from our netlist, so its synthesis results are put in place
# and only the steps from the database on are run.
core-floorplan: $(CORE_BUILD)/floorplan.odb

$(CORE_BUILD)/floorplan.odb: $(CORE_NETLIST) $(CORE_TILE_VIEWS) \
  $(call content_stamp,xbar_core-floorplan,$(CORE_FLOORPLAN_INPUTS) $(CORE_TILE_VIEWS))
	mkdir -p $(CORE_RESULTS)
	cp $(CORE_NETLIST) $(CORE_RESULTS)/1_2_yosys.v
	cp constraints/xbar_core_func.sdc $(CORE_RESULTS)/1_2_yosys.sdc
	$(CORE_FLOW) do-1_synth do-floorplan
	cp $(CORE_RESULTS)/2_floorplan.odb $@
	DB=$(ROOT)/$@ DEF=$(ROOT)/$(CORE_BUILD)/floorplan.def $(call pnr_script,flow/core/write_def.tcl)

# PLACEMENT
# Global placement, scan stitch and detailed placement in the flow, then
# timing repair on the placed cells in a session of our own. The flow's own
# repair step reads the design without the platform's barred cells, and on
# this top it took its whole repair back, even with those cells barred,
# where the same repair in a session of our own keeps it. A global route of
# the placed cells gives the congestion that placement is judged by.
# doc/images/xbar_core_placed.png is a copy of the placed picture.
core-place: $(CORE_BUILD)/placed.odb

$(CORE_BUILD)/placed.odb: $(CORE_BUILD)/floorplan.odb $(call content_stamp,xbar_core-place,$(CORE_PLACE_INPUTS))
	$(CORE_FLOW) do-place
	mkdir -p $(CORE_BUILD)/reports
	DB_IN=$(ROOT)/$(CORE_RESULTS)/3_place.odb DB_OUT=$(ROOT)/$@ SDC=$(ROOT)/constraints/xbar_core_func.sdc \
	  SLOW_LIBS="$(call CORE_CELL_LIBS,SS) $(abspath $(TILE_LIB_SLOW))" \
	  FAST_LIBS="$(call CORE_CELL_LIBS,FF) $(abspath $(TILE_LIB_FAST))" \
	  SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl DONT_USE_CELLS="$(CORE_DONT_USE)" \
	  LONG_NETS_TCL=$(ROOT)/flow/core/long_nets.tcl PNR_HOOKS=$(ROOT)/$(PNR_HOOKS) \
	  $(call pnr_script,flow/core/repair.tcl) > $(CORE_BUILD)/reports/repair.log
	DB=$(ROOT)/$@ DEF=$(ROOT)/$(CORE_BUILD)/placed.def $(call pnr_script,flow/core/write_def.tcl)
	DEF=$(ROOT)/$(CORE_BUILD)/placed.def IMAGE=$(ROOT)/$(CORE_BUILD)/placed.png IMAGE_RESOLUTION=0.25 \
	  LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TILE_LEF))" \
	  $(VIEWER) flow/core/picture.tcl
	DB=$(ROOT)/$@ SDC=$(ROOT)/constraints/xbar_core_func.sdc REPORT_DIR=$(ROOT)/$(CORE_BUILD)/reports \
	  SLOW_LIBS="$(call CORE_CELL_LIBS,SS) $(abspath $(TILE_LIB_SLOW))" \
	  FAST_LIBS="$(call CORE_CELL_LIBS,FF) $(abspath $(TILE_LIB_FAST))" \
	  SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  $(call pnr_script,flow/core/report_timing.tcl) > $(CORE_BUILD)/reports/placed_timing.log
	DB=$(ROOT)/$@ REPORT_DIR=$(ROOT)/$(CORE_BUILD)/reports FASTROUTE_TCL=$(ROOT)/flow/core/fastroute.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(call pnr_script,flow/core/route_check.tcl) > $(CORE_BUILD)/reports/placed_route.log

# TEST MODES AT PLACEMENT
# Shift and capture timed on the placed top with ideal clocks, one report
# folder per mode.
.PHONY: core-place-modes
core-place-modes: $(CORE_BUILD)/placed.odb
	for mode in shift capture; do \
	  mkdir -p $(CORE_BUILD)/reports_$$mode; \
	  DB=$(ROOT)/$< SDC=$(ROOT)/constraints/xbar_core_$$mode.sdc REPORT_DIR=$(ROOT)/$(CORE_BUILD)/reports_$$mode \
	    SLOW_LIBS="$(call CORE_CELL_LIBS,SS) $(abspath $(TILE_LIB_SLOW))" \
	    FAST_LIBS="$(call CORE_CELL_LIBS,FF) $(abspath $(TILE_LIB_FAST))" \
	    SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    $(call pnr_script,flow/core/report_timing.tcl) > $(CORE_BUILD)/reports_$$mode/placed_timing.log || exit 1; \
	done

# CLOCK TREE
# The flow's tree step builds the leaf trees below the register taps. Then,
# each in a session of its own: the taps' delays are set at the slow corner
# and reported at the fast one, and setup is repaired at the slow corner.
# The merged implementation constraints are then compared with each mode's
# on sampled endpoints, hold is repaired once for all modes with both
# corners loaded, and each mode is timed again for the record.
CORE_CTS_INPUTS := flow/core/pre_cts.tcl flow/core/clock_bins.tcl flow/core/legal_sites.tcl flow/core/clock_leaves.tcl flow/core/clock_tune.tcl flow/core/tile_insertion.tcl flow/core/repair_setup.tcl \
  flow/core/check_merged.tcl flow/core/repair_hold.tcl flow/core/lock_clock_cells.tcl flow/core/test_mode_tree.tcl \
  $(CORE_SDC_FILES) constraints/xbar_core_impl.sdc flow/core/core.mk
CORE_CHECK = DB_IN=$(ROOT)/$@ SLOW_LIBS="$(call CORE_CELL_LIBS,SS) $(abspath $(TILE_LIB_SLOW))" \
  FAST_LIBS="$(call CORE_CELL_LIBS,FF) $(abspath $(TILE_LIB_FAST))" SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl
# Once a bin's chain is shortened, its last two delay buffers may each take
# another of these cells, whose delays differ by a few picoseconds; one no
# wider than the buffer it replaces, since the chains are fixed in place.
CORE_TRIM_CELLS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
CORE_TUNE = DB_IN=$(ROOT)/$@ DB_OUT=$(ROOT)/$@ FUNC_SDC=$(ROOT)/constraints/xbar_core_func.sdc \
  SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TOLERANCE=8 CLOCK_TRIM_CELLS="$(CORE_TRIM_CELLS)"

.PHONY: core-cts core-grt core-route core-final
core-cts: $(CORE_RESULTS)/4_cts.odb

$(CORE_RESULTS)/4_cts.odb: $(CORE_BUILD)/placed.odb $(call content_stamp,xbar_core-cts,$(CORE_CTS_INPUTS) flow/core/config.mk)
	cp $(CORE_BUILD)/placed.odb $(CORE_RESULTS)/3_place.odb
	cp constraints/xbar_core_func.sdc $(CORE_RESULTS)/3_place.sdc
	$(CORE_FLOW) do-cts POST_CTS_TCL=$(ROOT)/flow/core/clock_leaves.tcl
	mkdir -p $(CORE_BUILD)/reports
	$(CORE_TUNE) APPLY=1 LIBS="$(call CORE_CELL_LIBS,SS) $(abspath $(TILE_LIB_SLOW))" \
	  $(call pnr_script,flow/core/clock_tune.tcl) > $(CORE_BUILD)/reports/cts_tune_slow.log
	$(CORE_TUNE) APPLY=0 LIBS="$(call CORE_CELL_LIBS,FF) $(abspath $(TILE_LIB_FAST))" \
	  $(call pnr_script,flow/core/clock_tune.tcl) > $(CORE_BUILD)/reports/cts_tune_fast.log
	DB_IN=$(ROOT)/$@ DB_OUT=$(ROOT)/$@ LIBS="$(call CORE_CELL_LIBS,SS) $(abspath $(TILE_LIB_SLOW))" \
	  FUNC_SDC=$(ROOT)/constraints/xbar_core_func.sdc LOCK_CLOCK_CELLS_TCL=$(ROOT)/flow/core/lock_clock_cells.tcl \
	  TEST_MODE_TREE_TCL=$(ROOT)/flow/core/test_mode_tree.tcl TEST_MODE_SEGMENTS=4 TEST_MODE_BUFFER=BUFx4_ASAP7_75t_R \
	  SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl DONT_USE_CELLS="$(CORE_DONT_USE)" \
	  $(call pnr_script,flow/core/repair_setup.tcl) > $(CORE_BUILD)/reports/cts_setup.log
	for mode in func shift capture; do \
	  $(CORE_CHECK) SDC=$(ROOT)/constraints/xbar_core_$$mode.sdc SLACK_TABLE=$(ROOT)/$(CORE_BUILD)/reports/slacks_$$mode.tcl \
	    $(call pnr_script,flow/core/check_merged.tcl) > $(CORE_BUILD)/reports/cts_check_$$mode.log || exit 1; \
	done
	$(CORE_CHECK) SDC=$(ROOT)/constraints/xbar_core_impl.sdc SLACK_TABLE=$(ROOT)/$(CORE_BUILD)/reports/slacks_merged.tcl \
	  MODE_TABLES="$(foreach mode,func shift capture,$(mode) $(ROOT)/$(CORE_BUILD)/reports/slacks_$(mode).tcl)" PESSIMISM_PS=2 \
	  $(call pnr_script,flow/core/check_merged.tcl) > $(CORE_BUILD)/reports/cts_check_merged.log
	DB_IN=$(ROOT)/$@ DB_OUT=$(ROOT)/$@ SLOW_LIBS="$(call CORE_CELL_LIBS,SS) $(abspath $(TILE_LIB_SLOW))" \
	  FAST_LIBS="$(call CORE_CELL_LIBS,FF) $(abspath $(TILE_LIB_FAST))" IMPL_SDC=$(ROOT)/constraints/xbar_core_impl.sdc \
	  LOCK_CLOCK_CELLS_TCL=$(ROOT)/flow/core/lock_clock_cells.tcl SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  DONT_USE_CELLS="$(CORE_DONT_USE)" HOLD_MARGIN=5 HOLD_BUFFER_PCT=5 \
	  PORT_DELAY_CELL=HB4xp67_ASAP7_75t_R PORT_DELAY_SETUP=150 \
	  $(call pnr_script,flow/core/repair_hold.tcl) > $(CORE_BUILD)/reports/cts_hold.log
	for mode in func shift capture; do \
	  $(CORE_CHECK) SDC=$(ROOT)/constraints/xbar_core_$$mode.sdc SLACK_TABLE=$(ROOT)/$(CORE_BUILD)/reports/slacks_after_$$mode.tcl \
	    $(call pnr_script,flow/core/check_merged.tcl) > $(CORE_BUILD)/reports/cts_after_$$mode.log || exit 1; \
	done

# GLOBAL ROUTE
core-grt: $(CORE_RESULTS)/5_1_grt.odb

$(CORE_RESULTS)/5_1_grt.odb: $(CORE_RESULTS)/4_cts.odb $(call content_stamp,xbar_core-grt,flow/core/post_global_route.tcl flow/core/fastroute.tcl)
	$(CORE_FLOW) do-5_1_grt

# DETAILED ROUTE, FILL AND FINAL DATABASE
# The stock steps route, fill, extract and write the database, DEF,
# netlist, SPEF and the GDS with the tiles' layouts merged.
core-route: $(CORE_RESULTS)/5_2_detail.odb

# The router runs its full count of passes, on its own thread count: a run
# repeats exactly only at a fixed count. Its layout is kept as 5_2_detail.odb,
# and the ECO below writes 5_2_route.odb, which the stock fill step reads.
CORE_ROUTE_THREADS := 8

$(CORE_RESULTS)/5_2_detail.odb: $(CORE_RESULTS)/5_1_grt.odb \
  $(call content_stamp,xbar_core-route,flow/core/post_detail_route.tcl $(ECO_HOOKS))
	rm -f $@ $(CORE_RESULTS)/5_2_route.odb
	$(CORE_FLOW) NUM_CORES=$(CORE_ROUTE_THREADS) POST_DETAIL_ROUTE_TCL=$(ROOT)/flow/core/post_detail_route.tcl \
	  ECO_HOOKS=$(ROOT)/$(ECO_HOOKS) do-5_2_route \
	  || { test -f $@ && echo "core-route: layout kept with $$(grep -c 'violation type' $(CORE_BUILD)/orfs/reports/asap7/xbar_core/base/5_route_drc.rpt) router markers"; }
	rm -f $(CORE_RESULTS)/5_2_route.odb

# ECO ON THE ROUTES
.PHONY: core-eco
core-eco: $(CORE_RESULTS)/5_2_route.odb

# The repair's rounds are not run. In three ECOs on routes without markers
# most rounds went back, since their buffers did not route; a kept round
# gained 0.1 ps of setup once, and after the slow static nets were mended
# one cost 9.0 ps of setup for the repair's own aims (runs/core-route-7.rst).
CORE_ECO_ROUNDS := 0
# Hold is repaired to this margin in ps, as after the trees.
CORE_ECO_HOLD_MARGIN := 5
# Slow static nets (flow/core/eco_drivers.tcl): a load this far from its
# driver, in um along x and y, gets a repeater half-way for itself and the
# loads of its net within the cluster distance; drivers are sized up to at
# most this drive. The nets are routed again as in the detailed route.
CORE_ECO_DRIVERS = ECO_DRIVERS_TCL=$(ROOT)/flow/core/eco_drivers.tcl ECO_REPEATER_CELL=BUFx4_ASAP7_75t_R \
  ECO_REPEATER_UM=100 ECO_CLUSTER_UM=40 ECO_MAX_DRIVE=12 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=M4 FASTROUTE_TCL=$(ROOT)/flow/core/fastroute.tcl \
  ECO_ROUTE_ARGS="-or_seed 1 $(PNR_ROUTE_OPTIONS) -verbose 1" ECO_ROUTE_CALLS=3 ECO_DRIVER_ROUNDS=3

$(CORE_RESULTS)/5_2_route.odb: $(CORE_RESULTS)/5_2_detail.odb \
  $(call content_stamp,xbar_core-eco,flow/core/eco.tcl flow/core/eco_drivers.tcl flow/core/fastroute.tcl flow/core/lock_clock_cells.tcl constraints/xbar_core_impl.sdc $(ECO_HOOKS))
	mkdir -p $(CORE_BUILD)/reports
	DB_IN=$(ROOT)/$< DB_OUT=$(ROOT)/$@ SLOW_LIBS="$(call CORE_CELL_LIBS,SS) $(abspath $(TILE_LIB_SLOW))" \
	  FAST_LIBS="$(call CORE_CELL_LIBS,FF) $(abspath $(TILE_LIB_FAST))" IMPL_SDC=$(ROOT)/constraints/xbar_core_impl.sdc \
	  LOCK_CLOCK_CELLS_TCL=$(ROOT)/flow/core/lock_clock_cells.tcl SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules DONT_USE_CELLS="$(CORE_DONT_USE)" \
	  HOLD_MARGIN=$(CORE_ECO_HOLD_MARGIN) ECO_ROUNDS=$(CORE_ECO_ROUNDS) ECO_HOOKS=$(ROOT)/$(ECO_HOOKS) \
	  $(CORE_ECO_DRIVERS) REPORT_DIR=$(ROOT)/$(CORE_BUILD)/reports \
	  $(PNR) -threads $(CORE_ROUTE_THREADS) -no_splash -exit flow/core/eco.tcl > $(CORE_BUILD)/reports/eco.log 2>&1 \
	  || { tail -20 $(CORE_BUILD)/reports/eco.log; exit 1; }

$(CORE_RESULTS)/5_route.odb: $(CORE_RESULTS)/5_2_route.odb
	$(CORE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes the database, DEF and netlist before it extracts.
# On a layout with shorts the extraction keeps no parasitics and the step
# stops; the layout is then kept without its SPEF, and the stop is printed.
# On a layout without shorts it writes the SPEF and then stops in its stock
# drop analysis, for which the platform gives M8 and M9 no resistance; the
# sign-off's ir check and make core-ir judge the drop instead.
$(CORE_RESULTS)/6_final.odb: $(CORE_RESULTS)/5_route.odb
	$(CORE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	rm -f $(CORE_RESULTS)/6_final.spef
	$(CORE_FLOW) do-6_report || { echo "core-final: the final report stopped (6_report.log)"; \
	  test -f $(CORE_RESULTS)/6_final.def -a -f $(CORE_RESULTS)/6_final.v; }

$(CORE_RESULTS)/6_final.gds: $(CORE_RESULTS)/6_final.odb $(TILE_GDS)
	$(CORE_FLOW) do-gds

CORE_FINAL := $(CORE_BUILD)/final
core-final: $(CORE_FINAL)/xbar_core.def $(CORE_FINAL)/xbar_core.gds

$(CORE_FINAL)/xbar_core.def: $(CORE_RESULTS)/6_final.odb
	mkdir -p $(CORE_FINAL)
	cp $(CORE_RESULTS)/6_final.odb $(CORE_FINAL)/xbar_core.odb
	cp $(CORE_RESULTS)/6_final.def $@
	cp $(CORE_RESULTS)/6_final.v $(CORE_FINAL)/xbar_core.v
	rm -f $(CORE_FINAL)/xbar_core.spef.source
	if [ -f $(CORE_RESULTS)/6_final.spef ]; then cp $(CORE_RESULTS)/6_final.spef $(CORE_FINAL)/xbar_core.spef; \
	  else rm -f $(CORE_FINAL)/xbar_core.spef; echo "core-final: no SPEF from the final report"; fi
	$(MAKE) --no-print-directory core-spef

# EXTRACTION WHERE THE FINAL REPORT KEPT NONE
# The router's extraction refuses a layout with shorts. The final DEF is
# then extracted by flow/core/extract.tcl in the stand-in extractor (see
# tools/), and xbar_core.spef.source says so.
CORE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TILE_LEF))

.PHONY: core-spef
core-spef:
	@if [ -f $(CORE_FINAL)/xbar_core.spef ]; then echo "core-spef: SPEF from the final report"; else \
	  mkdir -p $(CORE_BUILD)/reports; \
	  LEFS="$(CORE_LEFS)" DEF=$(ROOT)/$(CORE_FINAL)/xbar_core.def RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    SPEF=$(ROOT)/$(CORE_FINAL)/xbar_core.spef \
	    $(EXTRACTOR) flow/core/extract.tcl > $(CORE_BUILD)/reports/extract.log 2>&1 \
	    || { rm -f $(CORE_FINAL)/xbar_core.spef; tail -5 $(CORE_BUILD)/reports/extract.log; echo "core-spef: FAIL, no SPEF"; exit 1; }; \
	  echo "xbar_core.spef: extracted by flow/core/extract.tcl from xbar_core.def; the final report kept no parasitics" \
	    > $(CORE_FINAL)/xbar_core.spef.source; \
	  echo "core-spef: extracted, log $(CORE_BUILD)/reports/extract.log"; fi

$(CORE_FINAL)/xbar_core.gds: $(CORE_RESULTS)/6_final.gds flow/common/gds_pins.py
	mkdir -p $(CORE_FINAL)
	$(PYTHON_EXE) flow/common/gds_pins.py $< $@ > $(CORE_FINAL)/gds_pins.log 2>&1 \
	  || { tail -20 $(CORE_FINAL)/gds_pins.log; exit 1; }

# PICTURE OF THE ROUTED TOP
# doc/images/xbar_core_final.png is a copy of this picture.
.PHONY: core-picture
core-picture: $(CORE_BUILD)/final.png

$(CORE_BUILD)/final.png: $(CORE_FINAL)/xbar_core.def flow/common/save_routed_picture.tcl
	mkdir -p $(CORE_BUILD)/reports
	LEFS="$(CORE_LEFS)" DEF=$(abspath $<) PNG=$(abspath $@) $(VIEWER) flow/common/save_routed_picture.tcl \
	  > $(CORE_BUILD)/reports/final_picture.log 2>&1

# VIEWS FOR THE CHIP
# From the final layout: the abstract, with its pin order, and a timing
# view at the slow and fast corners, each written in a session of its own
# from the functional constraints without their driving cells.
CORE_VIEWS := $(CORE_BUILD)/views
.PHONY: core-views
core-views: $(CORE_VIEWS)/xbar_core.lef $(CORE_VIEWS)/xbar_core_pins.txt \
  $(CORE_VIEWS)/xbar_core_slow.lib $(CORE_VIEWS)/xbar_core_fast.lib

CORE_VIEW_CORNER_slow := SS
CORE_VIEW_CORNER_fast := FF
CORE_VIEW_TILE_slow   := $(TILE_LIB_SLOW)
CORE_VIEW_TILE_fast   := $(TILE_LIB_FAST)

$(CORE_VIEWS)/xbar_core.sdc: constraints/xbar_core_func.sdc
	mkdir -p $(CORE_VIEWS)
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } { if (skip && !/\\$$/) skip = 0 }' $< > $@

$(CORE_VIEWS)/xbar_core.lef: $(CORE_FINAL)/xbar_core.def flow/common/write_abstract.tcl
	mkdir -p $(CORE_VIEWS)
	ODB=$(CORE_FINAL)/xbar_core.odb LEF=$@ PINS=$(CORE_VIEWS)/xbar_core_pins.txt \
	  $(call pnr_script,flow/common/write_abstract.tcl) > $(CORE_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(CORE_VIEWS)/abstract.log; exit 1; }

$(CORE_VIEWS)/xbar_core_pins.txt: $(CORE_VIEWS)/xbar_core.lef

$(CORE_VIEWS)/xbar_core_%.lib: $(CORE_FINAL)/xbar_core.def $(CORE_VIEWS)/xbar_core.sdc flow/core/write_timing_view.tcl
	test -f $(CORE_FINAL)/xbar_core.spef || { echo "core-views: no SPEF of the final layout"; exit 1; }
	ODB=$(CORE_FINAL)/xbar_core.odb SPEF=$(CORE_FINAL)/xbar_core.spef SDC=$(CORE_VIEWS)/xbar_core.sdc \
	  CORNER=$* LIB=$@ LIBS="$(call CORE_CELL_LIBS,$(CORE_VIEW_CORNER_$*)) $(abspath $(CORE_VIEW_TILE_$*))" \
	  SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  $(call pnr_script,flow/core/write_timing_view.tcl) > $(CORE_VIEWS)/timing_$*.log 2>&1 \
	  || { tail -20 $(CORE_VIEWS)/timing_$*.log; exit 1; }
