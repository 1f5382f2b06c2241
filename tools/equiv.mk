# EQUIVALENCE
EQUIV_BUILD   := $(BUILD)/equiv
EQUIV_WALL_S  := 1800
EQUIV_THREADS := 4

TILE_RESULTS ?= $(abspath $(BUILD))/xbar_tile/orfs/results/asap7/xbar_tile/base
TILE_NETLIST ?= $(BUILD)/xbar_tile/synth/xbar_tile.v
TILE_RTL     ?= rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_tile.sv
CORE_NETLIST ?= $(BUILD)/xbar_core/synth/xbar_core.v

# Slow-corner libraries of every Vt, the same set that synthesis reads.
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# $(call equiv_check,TOP,RTL FILES,NETLIST,STAGES,WORK,OPTIONS)
equiv_check = python3 tools/equiv/equiv.py --equiv $(EQUIV) --synth $(SYNTH) \
  --top $(1) --rtl $(2) --netlist $(3) --stages $(4) --work $(5) \
  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) $(6)

# Netlists and work folders can be set on the command line, for a run on a
# changed copy. The hints stay those of the source's synthesis, and the
# checker believes none of them.
TILE_EQUIV_SYNTH_NETLIST ?= $(TILE_NETLIST)
TILE_EQUIV_NETLIST       ?= $(EQUIV_BUILD)/xbar_tile_placed.v
CORE_EQUIV_SYNTH_NETLIST ?= $(CORE_NETLIST)
TILE_EQUIV_STAGES        ?= $(dir $(TILE_NETLIST))stages
CORE_EQUIV_STAGES        ?= $(dir $(CORE_NETLIST))stages
TILE_EQUIV_SYNTH_WORK    ?= $(EQUIV_BUILD)/tile_synth
TILE_EQUIV_WORK          ?= $(EQUIV_BUILD)/tile_placed
CORE_EQUIV_SYNTH_WORK    ?= $(EQUIV_BUILD)/core_synth

.PHONY: tile-equiv tile-equiv-synth core-equiv-synth

# TILE, SYNTHESIZED
tile-equiv-synth: $(TILE_EQUIV_SYNTH_NETLIST)
	$(call equiv_check,xbar_tile,$(TILE_RTL),$<,$(TILE_EQUIV_STAGES),$(TILE_EQUIV_SYNTH_WORK), \
	  --clock clk)

# TILE, PLACED
# The tap and end cells hold no logic and are left out of the netlist, so
# that the checker drops nothing of its own accord. The scan chains are
# compared with scan_en held low, and scan_out, which the source ties low,
# is taken off both sides.
$(EQUIV_BUILD)/xbar_tile_placed.v: $(TILE_RESULTS)/3_place.odb tools/equiv/write_netlist.tcl
	mkdir -p $(EQUIV_BUILD)
	ODB=$< NETLIST=$(abspath $@) $(call pnr_script,tools/equiv/write_netlist.tcl) \
	  > $(EQUIV_BUILD)/xbar_tile_placed.log 2>&1 || { tail -20 $(EQUIV_BUILD)/xbar_tile_placed.log; exit 1; }

tile-equiv: $(TILE_EQUIV_NETLIST)
	$(call equiv_check,xbar_tile,$(TILE_RTL),$<,$(TILE_EQUIV_STAGES),$(TILE_EQUIV_WORK), \
	  --clock clk --constant scan_en=0 --remove-port scan_out)

# TOP, SYNTHESIZED
# The tiles are black boxes, compared at their pins. The three clocks are
# asynchronous, so the checker's guard against pulses on clocks and clears
# is off and crossings are left to the crossing check.
core-equiv-synth: $(CORE_EQUIV_SYNTH_NETLIST)
	$(call equiv_check,xbar_core,$(RTL_FILES),$<,$(CORE_EQUIV_STAGES),$(CORE_EQUIV_SYNTH_WORK), \
	  --blackbox xbar_tile --clock clk --clock pclk --clock test_clk --several-clocks)

# TOP, PLACED
# The placed top, with its scan chains, port buffers and repair, against the
# RTL. The tiles stay black boxes, scan_en is held low and scan_out is taken
# off both sides, as for the tile. test_mode is held low too: the scan
# enable retiming flops clear only with the core reset, which the check
# does not apply, so with test_mode free the scan flops could take SI from
# the first frame (NOT-EQUIVALENT at apb_pready on the ninth placement).
CORE_PLACED_ODB        ?= $(BUILD)/xbar_core/placed.odb
CORE_EQUIV_NETLIST     ?= $(EQUIV_BUILD)/xbar_core_placed.v
CORE_EQUIV_WORK        ?= $(EQUIV_BUILD)/core_placed

.PHONY: core-equiv
$(EQUIV_BUILD)/xbar_core_placed.v: $(CORE_PLACED_ODB) tools/equiv/write_netlist.tcl
	mkdir -p $(EQUIV_BUILD)
	ODB=$(abspath $<) NETLIST=$(abspath $@) $(call pnr_script,tools/equiv/write_netlist.tcl) \
	  > $(EQUIV_BUILD)/xbar_core_placed.log 2>&1 || { tail -20 $(EQUIV_BUILD)/xbar_core_placed.log; exit 1; }

core-equiv: $(CORE_EQUIV_NETLIST)
	$(call equiv_check,xbar_core,$(RTL_FILES),$<,$(CORE_EQUIV_STAGES),$(CORE_EQUIV_WORK), \
	  --blackbox xbar_tile --clock clk --clock pclk --clock test_clk --several-clocks \
	  --constant scan_en=0 --constant test_mode=0 --remove-port scan_out)

# SCHEDULER AGAINST ITS ONE-CYCLE FORM
# The scheduler applies its last match to its pointers and weighted round
# robin one cycle late. It is proved equal at its ports to the form that
# applied it at once (model/sched_one_cycle), synthesized, from a reset of
# core_rst_n held for two clk ticks: their registers hold different things,
# so each power-up can't be compared. The RTL can be set on the command
# line, for a run on a changed copy.
SCHED_EQUIV_RTL  ?= rtl/xbar_pkg.sv rtl/xbar_rr_first.sv rtl/xbar_out_sched.sv
SCHED_REF_RTL    := rtl/xbar_pkg.sv rtl/xbar_rr_pick.sv model/sched_one_cycle/xbar_out_sched.sv
SCHED_REF_BUILD  := $(EQUIV_BUILD)/sched_one_cycle
SCHED_EQUIV_WORK ?= $(EQUIV_BUILD)/sched

$(SCHED_REF_BUILD)/xbar_out_sched.v: $(SCHED_REF_RTL) constraints/xbar_out_sched_equiv.sdc tools/synth.tcl
	$(call synthesize,xbar_out_sched,$(SCHED_REF_RTL),constraints/xbar_out_sched_equiv.sdc,$(SCHED_REF_BUILD),) \
	  > $(EQUIV_BUILD)/sched_one_cycle.log 2>&1 || { tail -20 $(EQUIV_BUILD)/sched_one_cycle.log; exit 1; }

.PHONY: sched-equiv
sched-equiv: $(SCHED_REF_BUILD)/xbar_out_sched.v
	$(call equiv_check,xbar_out_sched,$(SCHED_EQUIV_RTL),$<,$(SCHED_REF_BUILD)/stages,$(SCHED_EQUIV_WORK), \
	  --clock clk --reset core_rst_n=0 --reset-cycles 2)
