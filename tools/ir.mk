# STATIC IR DROP IN SHIFT
# Each 2.5 ns shift window is charged with the switching of the phase that
# fires in it, at the typical corner. The tile is checked on its own with
# its M6 pins as ideal sources, the top from the bump feed points to the
# tiles' pins. The limit is shared out as 0.6% in the tile and 2.4% at the
# top, with no load factor in shift.
SHIFT_IR_BUILD     ?= $(BUILD)/shift_ir
SHIFT_IR_IMAGES    ?= doc/images
SHIFT_IR_WINDOW_PS := 2500
SHIFT_IR_SUPPLY    := 0.7
SHIFT_IR_PLATFORM  := $(FLOW_HOME)/platforms/asap7

SHIFT_IR_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(SHIFT_IR_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
SHIFT_IR_LEFS := $(SHIFT_IR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(SHIFT_IR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# Resistance per micron at minimum width, from the kit's extraction rules
SHIFT_IR_LAYER_RESISTANCE := M8 8.447e-3 M9 8.895e-3

# Layouts are odb or DEF; each path can be set on the command line.
TILE_SHIFT_IR_LAYOUT    ?= $(BUILD)/xbar_tile/final/xbar_tile.odb
TILE_SHIFT_IR_SPEF      ?= $(BUILD)/xbar_tile/final/xbar_tile.spef
TILE_SHIFT_IR_LIMIT_PCT ?= 0.6

# The top takes its final layout and SPEF once they exist, and the
# snapshot after its clock tree with placement estimates until then.
CORE_SHIFT_IR_FINAL     := $(BUILD)/xbar_core/final
CORE_SHIFT_IR_LAYOUT    ?= $(or $(wildcard $(CORE_SHIFT_IR_FINAL)/xbar_core.odb),$(BUILD)/snap/xbar_core_cts.odb)
CORE_SHIFT_IR_SPEF      ?= $(if $(filter $(CORE_SHIFT_IR_FINAL)/%,$(CORE_SHIFT_IR_LAYOUT)),$(CORE_SHIFT_IR_FINAL)/xbar_core.spef)
CORE_SHIFT_IR_SOURCES   ?= $(BUILD)/xbar_core/power_sources.toml
CORE_SHIFT_IR_TILE_LIB  ?= $(BUILD)/xbar_tile/views/xbar_tile_typical.lib
CORE_SHIFT_IR_TILE_LEF  ?= $(BUILD)/xbar_tile/views/xbar_tile.lef
CORE_SHIFT_IR_LIMIT_PCT ?= 2.4
# Each feed point stands for 2 um of M9 strap under its pad.
CORE_SHIFT_IR_SOURCE_UM := 2.0

SHIFT_IR_SESSION = WINDOW_PS=$(SHIFT_IR_WINDOW_PS) SUPPLY=$(SHIFT_IR_SUPPLY) \
  SET_RC=$(SHIFT_IR_PLATFORM)/setRC.tcl LAYER_RESISTANCE="$(SHIFT_IR_LAYER_RESISTANCE)" \
  POWER_NET=VDD GROUND_NET=VSS CONSTANT_ONE="test_mode scan_en" CLOCK_PORT=clk SCAN_INPUTS='scan_in*'

.PHONY: tile-shift-ir-cases tile-shift-ir core-shift-ir

# TILE CASES
# The tile's power for its own edge, with and without the top's command
# inputs, for those inputs alone and for leakage. The tile check reads the
# first two, the top all four.
tile-shift-ir-cases:
	@for input in $(TILE_SHIFT_IR_LAYOUT) $(TILE_SHIFT_IR_SPEF); do \
	  [ -f $$input ] || { echo "tile-shift-ir: FAIL, no $$input"; exit 1; }; done
	rm -rf $(SHIFT_IR_BUILD)/tile
	mkdir -p $(SHIFT_IR_BUILD)/tile
	for case in edge_commands edge commands leakage; do \
	  $(SHIFT_IR_SESSION) LEVEL=tile CASE=$$case OUT_DIR=$(SHIFT_IR_BUILD)/tile \
	    LIBS="$(SHIFT_IR_LIBS)" LEFS="$(SHIFT_IR_LEFS)" \
	    LAYOUT=$(TILE_SHIFT_IR_LAYOUT) SPEF=$(TILE_SHIFT_IR_SPEF) OUTPUT_LOAD_FF=5 COMMAND_INPUTS='ctl_*' \
	    $(call pnr_script,scripts/shift_ir.tcl) > $(SHIFT_IR_BUILD)/tile/$$case.log 2>&1 || { \
	    tail -20 $(SHIFT_IR_BUILD)/tile/$$case.log; \
	    echo "tile-shift-ir: FAIL, case $$case, log $(SHIFT_IR_BUILD)/tile/$$case.log"; exit 1; }; \
	done

# TILE
# Window 0 also carries the command inputs, so it gets its own row and maps.
tile-shift-ir: tile-shift-ir-cases
	python3 scripts/shift_ir.py report --level tile --limit-pct $(TILE_SHIFT_IR_LIMIT_PCT) \
	  --run 0 $(SHIFT_IR_BUILD)/tile/tile_edge_commands.json $(SHIFT_IR_IMAGES)/xbar_tile_shift_ir_w0 \
	  --run 1,2,3 $(SHIFT_IR_BUILD)/tile/tile_edge.json $(SHIFT_IR_IMAGES)/xbar_tile_shift_ir_w123 \
	  --table $(SHIFT_IR_BUILD)/tile/table.txt

# TOP
core-shift-ir: tile-shift-ir-cases
	@for input in $(CORE_SHIFT_IR_LAYOUT) $(CORE_SHIFT_IR_SPEF) $(CORE_SHIFT_IR_SOURCES) \
	  $(CORE_SHIFT_IR_TILE_LIB) $(CORE_SHIFT_IR_TILE_LEF); do \
	  [ -f $$input ] || { echo "core-shift-ir: FAIL, no $$input"; exit 1; }; done
	rm -rf $(SHIFT_IR_BUILD)/core
	mkdir -p $(SHIFT_IR_BUILD)/core
	python3 scripts/shift_ir.py sources --toml $(CORE_SHIFT_IR_SOURCES) --net VDD --voltage $(SHIFT_IR_SUPPLY) \
	  --layer M9 --size-um $(CORE_SHIFT_IR_SOURCE_UM) --output $(SHIFT_IR_BUILD)/core/VDD.vsrc
	python3 scripts/shift_ir.py sources --toml $(CORE_SHIFT_IR_SOURCES) --net VSS --voltage 0.0 \
	  --layer M9 --size-um $(CORE_SHIFT_IR_SOURCE_UM) --output $(SHIFT_IR_BUILD)/core/VSS.vsrc
	for window in 0 1 2 3; do \
	  $(SHIFT_IR_SESSION) LEVEL=core WINDOW=$$window OUT_DIR=$(SHIFT_IR_BUILD)/core \
	    LIBS="$(SHIFT_IR_LIBS) $(CORE_SHIFT_IR_TILE_LIB)" LEFS="$(SHIFT_IR_LEFS) $(CORE_SHIFT_IR_TILE_LEF)" \
	    LAYOUT=$(CORE_SHIFT_IR_LAYOUT) SPEF=$(CORE_SHIFT_IR_SPEF) OUTPUT_LOAD_FF=10 \
	    TEST_CLOCK_PORT=test_clk PHASES=4 PHASE_PIN='u_shift_clk_gen.g_phase\[%d\].u_phase_buf.u_buf/Y' \
	    TILE_MASTER=xbar_tile TILE_RESULTS=$(SHIFT_IR_BUILD)/tile \
	    POWER_SOURCES=$(SHIFT_IR_BUILD)/core/VDD.vsrc GROUND_SOURCES=$(SHIFT_IR_BUILD)/core/VSS.vsrc SOURCE_LAYER=M9 \
	    $(call pnr_script,scripts/shift_ir.tcl) > $(SHIFT_IR_BUILD)/core/window$$window.log 2>&1 || { \
	    tail -20 $(SHIFT_IR_BUILD)/core/window$$window.log; \
	    echo "core-shift-ir: FAIL, window $$window, log $(SHIFT_IR_BUILD)/core/window$$window.log"; exit 1; }; \
	done
	python3 scripts/shift_ir.py report --level core --limit-pct $(CORE_SHIFT_IR_LIMIT_PCT) \
	  $(foreach window,0 1 2 3,--run $(window) $(SHIFT_IR_BUILD)/core/core_window$(window).json \
	    $(SHIFT_IR_IMAGES)/xbar_core_shift_ir_w$(window)) \
	  --table $(SHIFT_IR_BUILD)/core/table.txt

# STATIC IR AT FULL LOAD, BEFORE ROUTING
# An estimate for the top's grid on a placed or tree-stage layout, with
# parasitics estimated from placement. Every input and register output of
# the top toggles at one rate, scaled until the top's cells draw their share
# of the full-load power. That share is the sign-off's 99.96 mW
# (runs/core-signoff-3.rst) less the tiles' 8 x 8.24 mW
# (runs/tile-signoff-3.rst), and each tile draws its own 8.24 mW. The bump
# feed points are the sources.
CORE_IR_BUILD        ?= $(BUILD)/core_ir
CORE_IR_LAYOUT       ?= $(BUILD)/xbar_core/placed.odb
CORE_IR_SOURCES      ?= $(BUILD)/xbar_core/power_sources.toml
CORE_IR_TOP_POWER_W  ?= 0.03404
CORE_IR_TILE_POWER_W ?= 0.00824
CORE_IR_LIMIT_PCT    ?= 1.92
CORE_IR_LIBS := $(SHIFT_IR_LIBS) $(CORE_SHIFT_IR_TILE_LIB)

.PHONY: core-ir
core-ir:
	@for input in $(CORE_IR_LAYOUT) $(CORE_IR_SOURCES) $(CORE_SHIFT_IR_TILE_LIB); do \
	  [ -f $$input ] || { echo "core-ir: FAIL, no $$input"; exit 1; }; done
	rm -rf $(CORE_IR_BUILD)
	mkdir -p $(CORE_IR_BUILD)
	python3 scripts/shift_ir.py sources --toml $(CORE_IR_SOURCES) --net VDD --voltage $(SHIFT_IR_SUPPLY) \
	  --layer M9 --size-um $(CORE_SHIFT_IR_SOURCE_UM) --output $(CORE_IR_BUILD)/VDD.vsrc
	python3 scripts/shift_ir.py sources --toml $(CORE_IR_SOURCES) --net VSS --voltage 0.0 \
	  --layer M9 --size-um $(CORE_SHIFT_IR_SOURCE_UM) --output $(CORE_IR_BUILD)/VSS.vsrc
	LAYOUT=$(CORE_IR_LAYOUT) LIBS="$(CORE_IR_LIBS)" LEFS="$(SHIFT_IR_LEFS) $(CORE_SHIFT_IR_TILE_LEF)" \
	  SDC=constraints/xbar_core_func.sdc SET_RC=$(SHIFT_IR_PLATFORM)/setRC.tcl \
	  LAYER_RESISTANCE="$(SHIFT_IR_LAYER_RESISTANCE)" SUPPLY=$(SHIFT_IR_SUPPLY) OUT_DIR=$(CORE_IR_BUILD) \
	  TOP_POWER_W=$(CORE_IR_TOP_POWER_W) TILE_POWER_W=$(CORE_IR_TILE_POWER_W) TILE_MASTER=xbar_tile \
	  POWER_NET=VDD GROUND_NET=VSS POWER_SOURCES=$(CORE_IR_BUILD)/VDD.vsrc GROUND_SOURCES=$(CORE_IR_BUILD)/VSS.vsrc \
	  SOURCE_LAYER=M9 $(call pnr_script,scripts/core_ir.tcl) > $(CORE_IR_BUILD)/core_ir.log 2>&1 || { \
	  tail -20 $(CORE_IR_BUILD)/core_ir.log; echo "core-ir: FAIL, log $(CORE_IR_BUILD)/core_ir.log"; exit 1; }
	python3 scripts/core_ir.py --summary $(CORE_IR_BUILD)/summary.json --limit-pct $(CORE_IR_LIMIT_PCT) \
	  --image $(CORE_IR_BUILD)/xbar_core_ir --table $(CORE_IR_BUILD)/table.txt
