# Metope-XBAR build

ROOT    := $(abspath .)
BUILD   := build
SHELL   := /bin/bash

RTL_FILES := rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all test model lint signoff clean
all: tile core

# CONTENT STAMPS
# $(call content_stamp,NAME,FILES) names build/stamps/NAME.sha, which is rewritten
# only when the checksum of FILES changes, so a stage reruns when its inputs'
# content changes and not when only their dates do.
define content_stamp
$(shell mkdir -p $(BUILD)/stamps; \
  new=$$(cat $(2) /dev/null | sha256sum | cut -d' ' -f1); \
  old=$$(cat $(BUILD)/stamps/$(1).sha 2>/dev/null); \
  [ "$$new" = "$$old" ] || echo $$new > $(BUILD)/stamps/$(1).sha)$(BUILD)/stamps/$(1).sha
endef

include tools/tools.mk
# Before the core's rules, whose stamps name the ECO hooks.
include tools/eco.mk
include flow/tile/tile.mk
-include flow/core/core.mk
-include flow/core/reports.mk
include tools/equiv.mk
include tools/sim.mk
include tools/ir.mk
include tools/checks.mk

# LANDING CHECKS
test:
	scripts/run_tests.sh

# PROTOCOL MODELS
# Outside CI: each model runs at both skid depths and both credit sizes.
model:
	model/murphi/run_models.sh
	python3 model/served_bits/bound.py --groups 3

# VIEWS
# The hand-off views, outside CI, in build/views: the tile's, the top's from
# its final layout, and the scan chain definitions.
VIEWS := $(BUILD)/views
CORE_VIEW_FILES := $(CORE_FINAL)/xbar_core.odb $(CORE_FINAL)/xbar_core.def $(CORE_FINAL)/xbar_core.gds \
  $(CORE_FINAL)/xbar_core.v $(CORE_FINAL)/xbar_core.spef $(CORE_VIEWS)/xbar_core.lef $(CORE_VIEWS)/xbar_core_pins.txt \
  $(CORE_VIEWS)/xbar_core_slow.lib $(CORE_VIEWS)/xbar_core_fast.lib

.PHONY: views
views: tile tile-views core-final core-views
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/xbar_tile $(VIEWS)/xbar_core
	cp $(TILE_VIEWS)/xbar_tile.lef $(TILE_VIEWS)/xbar_tile_pins.txt $(foreach corner,slow typical fast,$(TILE_VIEWS)/xbar_tile_$(corner).lib) \
	  $(TILE_FINAL)/xbar_tile.v $(TILE_FINAL)/xbar_tile.spef $(TILE_FINAL)/xbar_tile.gds \
	  $(foreach mode,func shift capture,constraints/xbar_tile_$(mode).sdc) $(VIEWS)/xbar_tile/
	cp $(CORE_VIEW_FILES) $(foreach mode,func shift capture,constraints/xbar_core_$(mode).sdc) $(VIEWS)/xbar_core/
	python3 scripts/write_chain_definitions.py --tile-chains $(BUILD)/xbar_tile/scan_chains.json \
	  --core-chains $(CORE_BUILD)/scan_chains.json --output $(VIEWS)/scan_chains.txt

# SIGN-OFF
# Every level from a clean build, each run whole and one at a time, then
# every own check of both levels; fails if any of them fails. Outside CI.
# CORE_SIGNOFF_ONLY=CHECKS runs only those checks of the top.
signoff: tile tile-views core
	CORE_SIGNOFF_ONLY="$(CORE_SIGNOFF_ONLY)" scripts/signoff.sh

# IR MAPS
# Drawn from the tile sign-off's ir tables at the typical corner's supply.
tile-ir-maps:
	python3 scripts/ir_map.py --voltages $(BUILD)/signoff/xbar_tile/ir/VDD.voltage.csv --supply 0.7 \
	  --limit-pct 0.48 --output doc/images/xbar_tile_ir_vdd.png
	python3 scripts/ir_map.py --voltages $(BUILD)/signoff/xbar_tile/ir/VSS.voltage.csv --supply 0.7 \
	  --ground --limit-pct 0.48 --output doc/images/xbar_tile_ir_vss.png

# The top's full-load maps from its sign-off's ir tables, against its 1.92%.
core-ir-maps:
	python3 scripts/ir_map.py --voltages $(BUILD)/signoff/xbar_core/ir/VDD.voltage.csv --supply 0.7 \
	  --limit-pct 1.92 --output doc/images/xbar_core_ir_vdd.png
	python3 scripts/ir_map.py --voltages $(BUILD)/signoff/xbar_core/ir/VSS.voltage.csv --supply 0.7 \
	  --ground --limit-pct 1.92 --output doc/images/xbar_core_ir_vss.png

