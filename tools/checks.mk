# FLAT TIMING AND PHASE SKEW
# The top and all eight tiles timed as one design in the router, from the
# final netlists and SPEF files and the cell Liberty of one corner, one
# session per mode and corner.
FLAT_BUILD    ?= $(BUILD)/flat
FLAT_TIMEOUT  ?= 900
FLAT_SESSIONS := 2

FLAT_CORE_NETLIST ?= $(BUILD)/xbar_core/final/xbar_core.v
FLAT_CORE_SPEF    ?= $(BUILD)/xbar_core/final/xbar_core.spef
FLAT_TILE_NETLIST ?= $(BUILD)/xbar_tile/final/xbar_tile.v
FLAT_TILE_SPEF    ?= $(BUILD)/xbar_tile/final/xbar_tile.spef
FLAT_TILES        ?= u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
FLAT_SDC_func     ?= constraints/xbar_core_func.sdc
FLAT_SDC_shift    ?= constraints/xbar_core_shift.sdc
FLAT_SDC_capture  ?= constraints/xbar_core_capture.sdc
FLAT_SKEW_LIMIT   ?= 100
FLAT_PHASES       := shift_phase0 shift_phase1 shift_phase2 shift_phase3

FLAT_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach file,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(file)))
FLAT_LIBS_SS ?= $(call FLAT_CELL_LIBS,SS)
FLAT_LIBS_FF ?= $(call FLAT_CELL_LIBS,FF)

# DEVELOPMENT ONLY
# FLAT_CORE_ESTIMATE=DATABASE times the top with parasitics estimated from
# the placement in that database (the router's own format), in place of
# FLAT_CORE_SPEF. Every row then reads "estimated", and no such run counts
# as a result of the check.
FLAT_CORE_ESTIMATE ?=
FLAT_ESTIMATE_SPEF := $(FLAT_BUILD)/estimate/xbar_core.spef
FLAT_PARASITICS     = $(if $(FLAT_CORE_ESTIMATE),estimated,extracted)
FLAT_TOP_SPEF       = $(if $(FLAT_CORE_ESTIMATE),$(FLAT_ESTIMATE_SPEF),$(FLAT_CORE_SPEF))

# The estimate reads the slow corner's Liberty only for its units. The
# platform's wire values are the same at both corners.
define flat_estimate
mkdir -p $(dir $(FLAT_ESTIMATE_SPEF)); \
CHECK=estimate REPORT_DIR=$(abspath $(dir $(FLAT_ESTIMATE_SPEF))) LIBS="$(FLAT_LIBS_SS)" \
  DB=$(abspath $(FLAT_CORE_ESTIMATE)) SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  SPEF_OUT=$(abspath $(FLAT_ESTIMATE_SPEF)) \
  timeout $(FLAT_TIMEOUT) $(call pnr_script,scripts/flat_timing.tcl) > $(dir $(FLAT_ESTIMATE_SPEF))estimate.log 2>&1 \
  || { tail -5 $(dir $(FLAT_ESTIMATE_SPEF))estimate.log; echo "$@: FAIL, no estimated parasitics"; exit 1; }; \
echo "$@: top parasitics ESTIMATED from the placement in $(FLAT_CORE_ESTIMATE), for development only"
endef

# $(call flat_sessions,CHECK,FOLDER,MODE_CORNER ...) runs the script once for
# each mode and corner, at most FLAT_SESSIONS at once, each under a time
# limit. A session leaves its log, its exit status and, once finished, its
# rows in summary.txt.
define flat_sessions
sdc_func=$(abspath $(FLAT_SDC_func)); sdc_shift=$(abspath $(FLAT_SDC_shift)); sdc_capture=$(abspath $(FLAT_SDC_capture)); \
libs_SS="$(FLAT_LIBS_SS)"; libs_FF="$(FLAT_LIBS_FF)"; \
for session in $(3); do \
  while [ $$(jobs -rp | wc -l) -ge $(FLAT_SESSIONS) ]; do wait -n; done; \
  mode=$${session%_*}; corner=$${session#*_}; dir=$(2)/$$session; \
  sdc=sdc_$$mode; libs=libs_$$corner; \
  mkdir -p $$dir; \
  echo "$$session: started"; \
  ( CHECK=$(1) MODE=$$mode CORNER=$$corner SDC=$${!sdc} LIBS="$${!libs}" REPORT_DIR=$(abspath $(2))/$$session \
      CORE_NETLIST=$(abspath $(FLAT_CORE_NETLIST)) CORE_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
      CORE_PARASITICS=$(FLAT_PARASITICS) TILE_NETLIST=$(abspath $(FLAT_TILE_NETLIST)) \
      TILE_SPEF=$(abspath $(FLAT_TILE_SPEF)) TILE_INSTANCES="$(FLAT_TILES)" \
      PHASE_CLOCKS="$(FLAT_PHASES)" SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
      timeout $(FLAT_TIMEOUT) $(call pnr_script,scripts/flat_timing.tcl) > $$dir/session.log 2>&1; \
    code=$$?; echo $$code > $$dir/exit; echo "$$session: exit $$code" ) & \
done; \
wait
endef

# $(call flat_table,FOLDER,MODE_CORNER ...,HEADER) gathers the sessions' rows
# under HEADER and fails on a failed check or on a session that did not
# finish: a time-out, a crash or an input that could not be read.
define flat_table
status=0; \
{ echo "top parasitics: $(FLAT_PARASITICS), from $(if $(FLAT_CORE_ESTIMATE),the placement in $(FLAT_CORE_ESTIMATE) (development only),$(FLAT_CORE_SPEF))"; \
  echo "$(3)"; } > $(1)/summary.txt; \
for session in $(2); do \
  code=$$(cat $(1)/$$session/exit 2>/dev/null); \
  if [ -s $(1)/$$session/summary.txt ] && { [ "$$code" = 0 ] || [ "$$code" = 2 ]; }; then \
    cat $(1)/$$session/summary.txt >> $(1)/summary.txt; [ "$$code" = 0 ] || status=1; \
  else \
    echo "$$session did not finish: exit $${code:-none}, log $(1)/$$session/session.log" >> $(1)/summary.txt; \
    grep -E '^Error|^\[ERROR' $(1)/$$session/session.log | head -3 >> $(1)/summary.txt; \
    status=1; \
  fi; \
done; \
cat $(1)/summary.txt; \
if [ $$status -ne 0 ]; then echo "$@: FAIL, table $(1)/summary.txt"; exit 1; fi; \
echo "$@: PASS, table $(1)/summary.txt"
endef

.PHONY: core-flat-timing core-phase-skew core-constraint-check

# SETUP AND HOLD, EVERY MODE
# Times in ps; WNS is the worst slack, positive where every check is met.
FLAT_TIMING_SESSIONS := func_SS func_FF shift_SS shift_FF capture_SS capture_FF
FLAT_TIMING_HEADER := $(shell printf '%-8s %-6s %-10s %9s %11s %10s %9s %11s %9s %-6s %7s' mode corner parasitics \
  setup_wns setup_tns setup_fail hold_wns hold_tns hold_fail status seconds)

core-flat-timing: scripts/flat_timing.tcl
	rm -rf $(FLAT_BUILD)/timing
	mkdir -p $(FLAT_BUILD)/timing
	@$(if $(FLAT_CORE_ESTIMATE),$(flat_estimate))
	@$(call flat_sessions,timing,$(FLAT_BUILD)/timing,$(FLAT_TIMING_SESSIONS))
	@$(call flat_table,$(FLAT_BUILD)/timing,$(FLAT_TIMING_SESSIONS),$(FLAT_TIMING_HEADER))

# SKEW WITHIN EACH SHIFT PHASE
# The spread of clock arrival over every register clock pin of a phase, the
# tiles' flops included, in ps after the phase's own edge.
FLAT_SKEW_SESSIONS := shift_SS shift_FF
FLAT_SKEW_HEADER := $(shell printf '%-13s %-6s %-10s %9s %11s %9s %9s %8s %-6s %7s  %s  %s' phase corner parasitics \
  registers earliest latest spread limit status seconds earliest_pin latest_pin)

core-phase-skew: scripts/flat_timing.tcl
	rm -rf $(FLAT_BUILD)/skew
	mkdir -p $(FLAT_BUILD)/skew
	@$(if $(FLAT_CORE_ESTIMATE),$(flat_estimate))
	@$(call flat_sessions,skew,$(FLAT_BUILD)/skew,$(FLAT_SKEW_SESSIONS))
	@$(call flat_table,$(FLAT_BUILD)/skew,$(FLAT_SKEW_SESSIONS),$(FLAT_SKEW_HEADER))

# CONSTRAINTS ON THE LAYOUT, EVERY MODE
# Each mode's constraints read on the final layout without a warning, and
# the timer's setup checks: counts of report lines for unconstrained
# endpoints, clock pins without a clock or with several, loops and
# generated clocks. It stands in for the sign-off's constraint audit of the
# top, which does not finish within its time-out.
FLAT_CONSTRAINT_SESSIONS := func_SS shift_SS capture_SS
FLAT_CONSTRAINT_HEADER := $(shell printf '%-8s %-6s %-10s %13s %8s %8s %6s %9s %-6s %7s' mode corner parasitics \
  unconstrained no_clock multiple loops generated status seconds)

core-constraint-check: scripts/flat_timing.tcl
	rm -rf $(FLAT_BUILD)/constraints
	mkdir -p $(FLAT_BUILD)/constraints
	@$(call flat_sessions,constraints,$(FLAT_BUILD)/constraints,$(FLAT_CONSTRAINT_SESSIONS))
	@$(call flat_table,$(FLAT_BUILD)/constraints,$(FLAT_CONSTRAINT_SESSIONS),$(FLAT_CONSTRAINT_HEADER))
