# CROSSBAR TILE
TILE_BUILD       := $(BUILD)/xbar_tile
TILE_WORK        := $(abspath $(TILE_BUILD))/orfs
TILE_RESULTS     := $(TILE_WORK)/results/asap7/xbar_tile/base
TILE_FINAL       := $(TILE_BUILD)/final
TILE_VIEWS       := $(TILE_BUILD)/views
TILE_CONFIG      := flow/tile/config.mk
TILE_RTL         := rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_tile.sv
TILE_SDC         := constraints/xbar_tile_func.sdc
TILE_SHIFT_SDC   := constraints/xbar_tile_shift.sdc
TILE_CAPTURE_SDC := constraints/xbar_tile_capture.sdc
TILE_NETLIST     := $(TILE_BUILD)/synth/xbar_tile.v
TILE_PLATFORM     = $(FLOW_HOME)/platforms/asap7

# Flops without a scan twin stay barred in repair too; the platform sets
# this list, so it is given on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_WORK) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"

TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-antenna \
  tile-fill tile-final tile-gds tile-views tile-picture tile-signoff
tile: tile-final tile-views tile-picture
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/floorplan.def
tile-place: $(TILE_BUILD)/placed.def $(TILE_BUILD)/placed.png
tile-cts: $(TILE_BUILD)/cts_report.txt
tile-grt: $(TILE_BUILD)/grt_report.txt $(TILE_BUILD)/grt.png
tile-route: $(TILE_RESULTS)/5_2_route.odb
tile-antenna: $(TILE_BUILD)/antenna.txt
tile-fill: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_FINAL)/xbar_tile.def $(TILE_FINAL)/xbar_tile.gds $(TILE_FINAL)/xbar_tile.v $(TILE_BUILD)/final_report.txt
tile-gds: $(TILE_FINAL)/xbar_tile.gds
tile-picture: $(TILE_BUILD)/final.png

# SETTINGS BY STAGE
# $(call tile_settings,NAME,SECTIONS) copies those sections of the tile's
# configuration to a file for the stage's content stamp, so that a change to
# one stage's settings reruns that stage and the ones after it.
tile_settings = $(shell mkdir -p $(TILE_BUILD)/settings; \
  awk '/^\# [A-Z ]+$$/ { keep = index("|$(2)|", "|" substr($$0, 3) "|") > 0 } keep' \
  $(TILE_CONFIG) > $(TILE_BUILD)/settings/$(1).mk)$(TILE_BUILD)/settings/$(1).mk

TILE_LIBS = SLOW_LIBS="$$($(TILE_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
  FAST_LIBS="$$($(TILE_FLOW) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"

# $(call tile_report,ODB,PARASITICS,MODE,SDC,REPORT) times a saved stage in one mode.
tile_report = PLATFORM_DIR=$(TILE_PLATFORM) ODB=$(1) PARASITICS=$(2) MODE=$(3) SDC=$(4) REPORT=$(5) $(TILE_LIBS) \
  $(call pnr_script,flow/common/report_stage.tcl) > $(5:.txt=.log) 2>&1 || { tail -20 $(5:.txt=.log); exit 1; }

# SYNTHESIS
$(TILE_NETLIST): $(call content_stamp,tile-synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl)
	mkdir -p $(TILE_BUILD)/synth
	$(call synthesize,xbar_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_BUILD)/synth,) \
	  > $(TILE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TILE_BUILD)/synth/synth.log; exit 1; }

# FLOORPLAN
# Outline, pins, scan swap, taps and power grid.
TILE_FLOORPLAN_INPUTS := $(call tile_settings,floorplan,DESIGN|CORNERS|TIMING REPAIR|FLOORPLAN) $(TILE_SDC) flow/tile/floorplan.tcl flow/tile/pins.tcl \
  flow/tile/post_floorplan.tcl flow/tile/tapcell.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_NETLIST) $(call content_stamp,tile-floorplan,$(TILE_FLOORPLAN_INPUTS))
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan

$(TILE_BUILD)/floorplan.def: $(TILE_RESULTS)/2_floorplan.odb
	ODB=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl)

# PLACEMENT
# Global placement, scan stitch, repair and detailed placement.
TILE_PLACE_INPUTS := $(call tile_settings,place,PLACEMENT) flow/tile/post_global_place.tcl flow/common/scan_stitch.tcl

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(call content_stamp,tile-place,$(TILE_PLACE_INPUTS))
	$(TILE_FLOW) do-place

$(TILE_BUILD)/placed.def: $(TILE_RESULTS)/3_place.odb flow/common/report_placed.tcl $(TILE_SDC)
	PLATFORM_DIR=$(TILE_PLATFORM) ODB=$< DEF=$@ LEF=$(TILE_BUILD)/xbar_tile.lef SDC=$(TILE_SDC) REPORT=$(TILE_BUILD)/placed_report.txt \
	  SLOW_LIBS="$$($(TILE_FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  FAST_LIBS="$$($(TILE_FLOW) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	  $(call pnr_script,flow/common/report_placed.tcl) > $(TILE_BUILD)/placed_report.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/placed_report.log; exit 1; }

$(TILE_BUILD)/placed.png: $(TILE_BUILD)/placed.def flow/common/save_picture.tcl
	LEFS="$(TILE_LEFS)" DEF=$(abspath $<) PNG=$(abspath $@) $(VIEWER) flow/common/save_picture.tcl > $(TILE_BUILD)/placed_picture.log 2>&1

# CLOCK TREE
# The tree, then setup and hold repair in the functional mode, hold repair in
# shift, and slew and hold repair on the scan enable in capture, all in the hook.
TILE_CTS_INPUTS := $(call tile_settings,cts,CLOCK TREE) tools/tools.mk flow/tile/pre_cts.tcl flow/tile/post_cts.tcl \
  $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_CAPTURE_SDC)

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(call content_stamp,tile-cts,$(TILE_CTS_INPUTS))
	$(TILE_FLOW) do-cts

$(TILE_BUILD)/cts_report.txt: $(TILE_RESULTS)/4_cts.odb flow/common/report_stage.tcl $(TILE_CAPTURE_SDC)
	$(call tile_report,$<,placement,shift,$(TILE_SHIFT_SDC),$(TILE_BUILD)/cts_shift.txt)
	$(call tile_report,$<,placement,func,$(TILE_SDC),$(TILE_BUILD)/cts_func.txt)
	$(call tile_report,$<,placement,capture,$(TILE_CAPTURE_SDC),$(TILE_BUILD)/cts_capture.txt)
	cat $(TILE_BUILD)/cts_func.txt $(TILE_BUILD)/cts_shift.txt $(TILE_BUILD)/cts_capture.txt > $@

# GLOBAL ROUTE
# The flow repairs slew, load and timing again on the global routes, and the
# hook repairs the scan enable tree in capture.
TILE_GRT_INPUTS := $(call tile_settings,grt,ROUTING) flow/tile/post_global_route.tcl $(TILE_SDC) $(TILE_CAPTURE_SDC)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(call content_stamp,tile-grt,$(TILE_GRT_INPUTS))
	$(TILE_FLOW) do-5_1_grt

$(TILE_BUILD)/grt_report.txt: $(TILE_RESULTS)/5_1_grt.odb flow/common/report_stage.tcl $(TILE_CAPTURE_SDC)
	$(call tile_report,$<,global_routing,shift,$(TILE_SHIFT_SDC),$(TILE_BUILD)/grt_shift.txt)
	$(call tile_report,$<,global_routing,func,$(TILE_SDC),$(TILE_BUILD)/grt_func.txt)
	$(call tile_report,$<,global_routing,capture,$(TILE_CAPTURE_SDC),$(TILE_BUILD)/grt_capture.txt)
	cat $(TILE_BUILD)/grt_func.txt $(TILE_BUILD)/grt_shift.txt $(TILE_BUILD)/grt_capture.txt > $@

$(TILE_BUILD)/grt.def: $(TILE_RESULTS)/5_1_grt.odb
	ODB=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl) > $(@:.def=_def.log) 2>&1

$(TILE_BUILD)/grt.png: $(TILE_BUILD)/grt.def flow/common/save_picture.tcl
	LEFS="$(TILE_LEFS)" DEF=$(abspath $<) PNG=$(abspath $@) $(VIEWER) flow/common/save_picture.tcl > $(@:.png=_picture.log) 2>&1

# DETAILED ROUTE
$(TILE_RESULTS)/5_2_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_FLOW) do-5_2_route

# ANTENNAS
$(TILE_BUILD)/antenna.txt: $(TILE_RESULTS)/5_2_route.odb flow/common/check_antennas.tcl
	ODB=$< REPORT=$@ $(call pnr_script,flow/common/check_antennas.tcl) > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); exit 1; }

# FILL
# Filler and decap cells in every free site; the hook checks the rows and taps.
TILE_FILL_INPUTS := $(call tile_settings,fill,FILL) flow/tile/post_fill.tcl

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_2_route.odb $(TILE_BUILD)/antenna.txt \
  $(call content_stamp,tile-fill,$(TILE_FILL_INPUTS))
	$(TILE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE
# The stock final step writes the database, DEF, netlist and extracted SPEF.
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_FLOW) do-gds

$(TILE_FINAL)/xbar_tile.def: $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)/xbar_tile.odb
	cp $(TILE_RESULTS)/6_final.def $@
	cp $(TILE_RESULTS)/6_final.spef $(TILE_FINAL)/xbar_tile.spef

$(TILE_FINAL)/xbar_tile.v: $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.v $@

$(TILE_FINAL)/xbar_tile.gds: $(TILE_RESULTS)/6_final.gds flow/common/gds_pins.py
	mkdir -p $(TILE_FINAL)
	$(PYTHON_EXE) flow/common/gds_pins.py $< $@ > $(TILE_FINAL)/gds_pins.log 2>&1 \
	  || { tail -20 $(TILE_FINAL)/gds_pins.log; exit 1; }

$(TILE_BUILD)/final_report.txt: $(TILE_FINAL)/xbar_tile.def flow/common/report_stage.tcl
	$(call tile_report,$(TILE_FINAL)/xbar_tile.odb,$(TILE_FINAL)/xbar_tile.spef,func,$(TILE_SDC),$(TILE_BUILD)/final_func.txt)
	$(call tile_report,$(TILE_FINAL)/xbar_tile.odb,$(TILE_FINAL)/xbar_tile.spef,shift,$(TILE_SHIFT_SDC),$(TILE_BUILD)/final_shift.txt)
	$(call tile_report,$(TILE_FINAL)/xbar_tile.odb,$(TILE_FINAL)/xbar_tile.spef,capture,$(TILE_CAPTURE_SDC),$(TILE_BUILD)/final_capture.txt)
	cat $(TILE_BUILD)/final_func.txt $(TILE_BUILD)/final_shift.txt $(TILE_BUILD)/final_capture.txt > $@

$(TILE_BUILD)/final.png: $(TILE_FINAL)/xbar_tile.def flow/common/save_routed_picture.tcl
	LEFS="$(TILE_LEFS)" DEF=$(abspath $<) PNG=$(abspath $@) $(VIEWER) flow/common/save_routed_picture.tcl \
	  > $(TILE_BUILD)/final_picture.log 2>&1

# VIEWS FOR THE TOP
# One session per corner, so that each view has its own corner's delays. The
# views' constraints leave out the driving cells, which the timing model would
# otherwise count into every arc.
tile-views: $(TILE_VIEWS)/xbar_tile.lef $(TILE_VIEWS)/xbar_tile_pins.txt \
  $(TILE_VIEWS)/xbar_tile_slow.lib $(TILE_VIEWS)/xbar_tile_typical.lib $(TILE_VIEWS)/xbar_tile_fast.lib

# Liberty list of each view's corner
TILE_VIEW_LIBS_slow    := SLOW_LIB_FILES
TILE_VIEW_LIBS_typical := TYPICAL_LIB_FILES
TILE_VIEW_LIBS_fast    := FAST_LIB_FILES

$(TILE_VIEWS)/xbar_tile.sdc: $(TILE_SDC)
	mkdir -p $(TILE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(TILE_VIEWS)/xbar_tile.lef: $(TILE_FINAL)/xbar_tile.def flow/common/write_abstract.tcl
	mkdir -p $(TILE_VIEWS)
	ODB=$(TILE_FINAL)/xbar_tile.odb LEF=$@ PINS=$(TILE_VIEWS)/xbar_tile_pins.txt OPEN_LAYER=M6 DEF=$(TILE_FINAL)/xbar_tile.def \
	  $(call pnr_script,flow/common/write_abstract.tcl) > $(TILE_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(TILE_VIEWS)/abstract.log; exit 1; }

$(TILE_VIEWS)/xbar_tile_pins.txt: $(TILE_VIEWS)/xbar_tile.lef

$(TILE_VIEWS)/xbar_tile_%.lib: $(TILE_FINAL)/xbar_tile.def $(TILE_VIEWS)/xbar_tile.sdc flow/common/write_timing_view.tcl
	ODB=$(TILE_FINAL)/xbar_tile.odb SPEF=$(TILE_FINAL)/xbar_tile.spef SDC=$(TILE_VIEWS)/xbar_tile.sdc \
	  CORNER=$* LIB=$@ PLATFORM_DIR=$(TILE_PLATFORM) \
	  LIBS="$$($(TILE_FLOW) print-$(TILE_VIEW_LIBS_$*) | sed -n 's/^[A-Z]*_LIB_FILES: //p')" \
	  $(call pnr_script,flow/common/write_timing_view.tcl) > $(TILE_VIEWS)/timing_$*.log 2>&1 \
	  || { tail -20 $(TILE_VIEWS)/timing_$*.log; exit 1; }

# SIGN-OFF
tile-signoff: tile-final
	signoff run signoff/xbar_tile.toml -j 4 --only logic,timing,layout,decks --out $(TILE_BUILD)/signoff_pnr
