# CROSSBAR TILE
TILE_BUILD   := $(BUILD)/xbar_tile
TILE_WORK    := $(abspath $(TILE_BUILD))/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/base
TILE_CONFIG  := flow/tile/config.mk
TILE_RTL     := rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_tile.sv
TILE_SDC     := constraints/xbar_tile_func.sdc
TILE_NETLIST := $(TILE_BUILD)/synth/xbar_tile.v
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Flops without a scan twin stay barred in repair too; the platform sets
# this list, so it is given on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_WORK) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"

TILE_LEFS = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: tile tile-synth tile-floorplan tile-place
tile: tile-place
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/floorplan.def
tile-place: $(TILE_BUILD)/placed.def $(TILE_BUILD)/placed.png

# SYNTHESIS
$(TILE_NETLIST): $(call content_stamp,tile-synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl)
	mkdir -p $(TILE_BUILD)/synth
	$(call synthesize,xbar_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_BUILD)/synth,) \
	  > $(TILE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TILE_BUILD)/synth/synth.log; exit 1; }

# FLOORPLAN
# Outline, pins, scan swap, taps and power grid.
TILE_FLOORPLAN_INPUTS := $(TILE_CONFIG) $(TILE_SDC) flow/tile/floorplan.tcl flow/tile/pins.tcl \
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
TILE_PLACE_INPUTS := $(TILE_CONFIG) flow/tile/post_global_place.tcl flow/common/scan_stitch.tcl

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
