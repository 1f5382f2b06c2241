# DESIGN REPORTS ON THE TOP
# Neither target builds its database: each reads the one named, and fails
# if it is missing.
.PHONY: core-boundaries core-clock-report

# BOUNDARY USE
# Nets that cross each edge of the loop region and each channel end,
# against the free tracks there.
BOUNDARY_DB          ?= $(CORE_BUILD)/placed.odb
BOUNDARY_LIMIT_PCT   ?= 70
BOUNDARY_REPORT_ONLY ?= 0
BOUNDARY_OUT         ?= $(CORE_BUILD)/reports/boundaries.txt

core-boundaries:
	@test -f $(BOUNDARY_DB) || { echo "$@: no database $(BOUNDARY_DB)"; exit 1; }
	@mkdir -p $(dir $(BOUNDARY_OUT))
	DB=$(abspath $(BOUNDARY_DB)) BOUNDARY_REPORT=$(abspath $(BOUNDARY_OUT)) \
	  BOUNDARY_LIMIT_PCT=$(BOUNDARY_LIMIT_PCT) BOUNDARY_REPORT_ONLY=$(BOUNDARY_REPORT_ONLY) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call pnr_script,flow/core/boundaries.tcl) > $(basename $(BOUNDARY_OUT)).log 2>&1 \
	  || { tail -3 $(basename $(BOUNDARY_OUT)).log; echo "$@: FAIL, table $(BOUNDARY_OUT)"; exit 1; }
	@echo "$@: $(if $(filter 1,$(BOUNDARY_REPORT_ONLY)),REPORTED (limit not applied),PASS), table $(BOUNDARY_OUT)"

# CLOCK TREE
# One session per corner and mode, each with its own corner's cell
# libraries and tile view. Latency and spreads are judged at the slow and
# fast corners, the clock pin slew at the typical one.
CLOCK_DB           ?= $(CORE_RESULTS)/4_cts.odb
CLOCK_OUT          ?= $(CORE_BUILD)/reports/clock
CLOCK_MODES        ?= func shift capture
CLOCK_CORNERS      ?= SS FF
CLOCK_SLEW_CORNER  ?= TT
CLOCK_TAP_PATTERN  ?= *clk_tap*
CLOCK_REPORT_ONLY  ?= 0
TILE_LIB_TYPICAL   ?= $(TILE_VIEWS)/xbar_tile_typical.lib

CLOCK_VIEW_SS = $(TILE_LIB_SLOW)
CLOCK_VIEW_FF = $(TILE_LIB_FAST)
CLOCK_VIEW_TT = $(TILE_LIB_TYPICAL)

# $(call clock_session,CORNER,MODE,CHECKS)
define clock_session
DB=$(abspath $(CLOCK_DB)) LIBS="$(call CORE_CELL_LIBS,$(1)) $(abspath $(CLOCK_VIEW_$(1)))" CORNER=$(1) MODE=$(2) \
  SDC=$(ROOT)/constraints/xbar_core_$(2).sdc SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  CLOCK_REPORT=$(abspath $(CLOCK_OUT))/$(1)_$(2).txt CLOCK_CHECKS="$(3)" \
  CLOCK_TAP_PATTERN='$(CLOCK_TAP_PATTERN)' CLOCK_REPORT_ONLY=$(CLOCK_REPORT_ONLY) \
  $(call pnr_script,flow/core/clock_report.tcl) > $(CLOCK_OUT)/$(1)_$(2).log 2>&1 \
  || { code=$$?; status=1; echo "$(1) $(2): exit $$code, log $(CLOCK_OUT)/$(1)_$(2).log"; grep -E '^\[ERROR|^Error' $(CLOCK_OUT)/$(1)_$(2).log | head -3; }; \
cat $(CLOCK_OUT)/$(1)_$(2).txt >> $(CLOCK_OUT)/summary.txt 2>/dev/null \
  || { status=1; echo "$(1) $(2): no report" | tee -a $(CLOCK_OUT)/summary.txt; }; \
echo >> $(CLOCK_OUT)/summary.txt;
endef

core-clock-report:
	@test -f $(CLOCK_DB) || { echo "$@: no database $(CLOCK_DB)"; exit 1; }
	@rm -rf $(CLOCK_OUT)
	@mkdir -p $(CLOCK_OUT)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	  $(call clock_session,$(corner),$(mode),taps spread$(if $(filter func,$(mode)),, phase)))) \
	$(foreach mode,$(CLOCK_MODES),$(call clock_session,$(CLOCK_SLEW_CORNER),$(mode),slew)) \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, tables $(CLOCK_OUT)/summary.txt"; exit 1; fi; \
	echo "$@: $(if $(filter 1,$(CLOCK_REPORT_ONLY)),REPORTED (limits not applied),PASS), tables $(CLOCK_OUT)/summary.txt"
