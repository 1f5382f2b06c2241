# SIMULATION
RESET_X_BUILD   := $(BUILD)/reset_x
RESET_X_TB      := tests/reset_x/xbar_core_reset_x_tb.sv
RESET_X_SEED    := 1
RESET_X_TIMEOUT := 900

TILE_NETLIST ?= $(BUILD)/xbar_tile/synth/xbar_tile.v
CORE_NETLIST ?= $(BUILD)/xbar_core/synth/xbar_core.v

# Netlists can be set on the command line, for a run on a changed copy.
RESET_X_CORE_NETLIST ?= $(CORE_NETLIST)
RESET_X_TILE_NETLIST ?= $(TILE_NETLIST)
RESET_X_WORK         ?= $(RESET_X_BUILD)/run

# CELL MODELS
# The kit models only the RVT cells. The LVT and SLVT cells share their
# function, so their models are copies with the cell names changed, kept in
# the build folder. The copies leave out the primitives, which the RVT
# models already define.
RESET_X_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_RVT    := $(wildcard $(RESET_X_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)

$(RESET_X_BUILD)/cells/%.stamp: $(RESET_X_RVT)
	mkdir -p $(dir $@)
	for model in $(RESET_X_RVT); do \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^primitive/,/^endprimitive/d' $$model \
	    > $(dir $@)$*_$$(basename $$model) || exit 1; \
	done
	touch $@

.PHONY: core-reset-x

# FOUR-STATE RESET TEST
# The netlists start from X, without delays, and must give known control
# outputs once the core leaves reset.
core-reset-x: $(RESET_X_CORE_NETLIST) $(RESET_X_TILE_NETLIST) $(RESET_X_TB) \
  $(RESET_X_BUILD)/cells/L.stamp $(RESET_X_BUILD)/cells/SL.stamp
	rm -rf $(RESET_X_WORK)
	mkdir -p $(RESET_X_WORK)
	{ echo rtl/xbar_pkg.sv; \
	  for model in $(RESET_X_RVT) $(RESET_X_MODELS)/empty.v $(RESET_X_BUILD)/cells/L_*.v $(RESET_X_BUILD)/cells/SL_*.v; do \
	    echo "-v $$model"; done; \
	  echo "-v $(RESET_X_TILE_NETLIST)"; \
	  echo $(RESET_X_CORE_NETLIST); \
	  echo $(RESET_X_TB); } > $(RESET_X_WORK)/files.f
	timeout $(RESET_X_TIMEOUT) $(SIM) sim -f $(RESET_X_WORK)/files.f --top xbar_core_reset_x_tb \
	  --seed $(RESET_X_SEED) -nospecify > $(RESET_X_WORK)/sim.log 2>&1; \
	  status=$$?; grep 'xbar_core_reset_x_tb:' $(RESET_X_WORK)/sim.log | head -30; \
	  if [ $$status -ne 0 ] || ! grep -q 'xbar_core_reset_x_tb: PASS' $(RESET_X_WORK)/sim.log; then \
	    grep -i -E 'error|fatal' $(RESET_X_WORK)/sim.log | head -10; echo "core-reset-x: FAIL, simulator exit $$status, log $(RESET_X_WORK)/sim.log"; exit 1; fi

# TILE SCAN SHIFT TEST
# The routed tile shifts two patterns through all twelve chains, captures
# once and shifts the result out, from X and without delays.
SCAN_SHIFT_BUILD   := $(BUILD)/scan_shift
SCAN_SHIFT_TB      := tests/scan_shift/xbar_tile_scan_tb.sv
SCAN_SHIFT_TABLE   := tests/scan_shift/write_chain_table.py
SCAN_SHIFT_SEED    := 1
SCAN_SHIFT_THREADS := 2
SCAN_SHIFT_TIMEOUT := 900

# The netlist, chain file and work folder can be set on the command line,
# for a run on a changed copy.
SCAN_SHIFT_NETLIST ?= $(BUILD)/xbar_tile/final/xbar_tile.v
SCAN_SHIFT_CHAINS  ?= $(BUILD)/xbar_tile/scan_chains.json
SCAN_SHIFT_WORK    ?= $(SCAN_SHIFT_BUILD)/run

.PHONY: tile-scan-shift

# The netlist and chain file are checked for, not made, so that the test
# never starts the layout flow.
tile-scan-shift: $(SCAN_SHIFT_TB) $(SCAN_SHIFT_TABLE) $(RESET_X_BUILD)/cells/L.stamp $(RESET_X_BUILD)/cells/SL.stamp
	@for input in $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS); do \
	  [ -f $$input ] || { echo "tile-scan-shift: FAIL, no $$input"; exit 1; }; done
	rm -rf $(SCAN_SHIFT_WORK)
	mkdir -p $(SCAN_SHIFT_WORK)
	python3 $(SCAN_SHIFT_TABLE) $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_WORK)/xbar_tile_scan_chains.svh
	{ echo rtl/xbar_pkg.sv; \
	  for model in $(RESET_X_RVT) $(RESET_X_MODELS)/empty.v $(RESET_X_BUILD)/cells/L_*.v $(RESET_X_BUILD)/cells/SL_*.v; do \
	    echo "-v $$model"; done; \
	  echo $(SCAN_SHIFT_NETLIST); \
	  echo "+incdir+$(SCAN_SHIFT_WORK)"; \
	  echo $(SCAN_SHIFT_TB); } > $(SCAN_SHIFT_WORK)/files.f
	start=$$(date +%s); \
	  timeout $(SCAN_SHIFT_TIMEOUT) $(SIM) sim -f $(SCAN_SHIFT_WORK)/files.f --top xbar_tile_scan_tb \
	  --seed $(SCAN_SHIFT_SEED) --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) -nospecify \
	  > $(SCAN_SHIFT_WORK)/sim.log 2>&1; \
	  status=$$?; grep 'xbar_tile_scan_tb:' $(SCAN_SHIFT_WORK)/sim.log | head -20; \
	  echo "tile-scan-shift: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q 'xbar_tile_scan_tb: PASS' $(SCAN_SHIFT_WORK)/sim.log; then \
	    grep -i -E 'error|fatal' $(SCAN_SHIFT_WORK)/sim.log | head -10; \
	    echo "tile-scan-shift: FAIL, simulator exit $$status, log $(SCAN_SHIFT_WORK)/sim.log"; exit 1; fi

# CORE SCAN SHIFT TEST
# The top and its eight tiles leave rst_n in test mode on the shift phases of
# the top's own generator. All 106 chains shift together, capture once and
# shift the result out, from X.
SCAN_CORE_BUILD   := $(BUILD)/scan_core
SCAN_CORE_TB      := tests/scan_shift/xbar_core_scan_tb.sv
SCAN_CORE_TABLE   := tests/scan_shift/write_core_chain_table.py
SCAN_CORE_SEED    := 1
SCAN_CORE_THREADS := 4
SCAN_CORE_TIMEOUT := 1800

# Netlists, chain files and the work folder can be set on the command line,
# for a run on a snapshot or a changed copy.
SCAN_CORE_NETLIST      ?= $(BUILD)/xbar_core/final/xbar_core.v
SCAN_CORE_TILE_NETLIST ?= $(BUILD)/xbar_tile/final/xbar_tile.v
SCAN_CORE_CHAINS       ?= $(BUILD)/xbar_core/scan_chains.json
SCAN_CORE_TILE_CHAINS  ?= $(BUILD)/xbar_tile/scan_chains.json
SCAN_CORE_WORK         ?= $(SCAN_CORE_BUILD)/run

# CELL MODELS
# Copies of the kit models for all three Vts, with a clock-to-output delay
# (ns) on every flop and latch output, so that a flop whose zero-delay clock
# passes fewer buffers cannot hand its new value to a flop of the same edge.
# The clock gates get none, so gated clocks stay on their edge.
SCAN_CORE_CLOCK_TO_Q := 0.01

.PHONY: core-scan-shift

# The netlists and chain files are checked for, not made, so that the test
# never starts the layout flow.
core-scan-shift: $(SCAN_CORE_TB) $(SCAN_CORE_TABLE) $(SCAN_SHIFT_TABLE) $(RESET_X_RVT)
	@for input in $(SCAN_CORE_NETLIST) $(SCAN_CORE_TILE_NETLIST) $(SCAN_CORE_CHAINS) $(SCAN_CORE_TILE_CHAINS); do \
	  [ -f $$input ] || { echo "core-scan-shift: FAIL, no $$input"; exit 1; }; done
	rm -rf $(SCAN_CORE_WORK)
	mkdir -p $(SCAN_CORE_WORK)/cells
	for vt in R L SL; do \
	  for model in $(RESET_X_RVT); do \
	    if [ $$vt = R ]; then keep=; else keep='/^primitive/,/^endprimitive/d'; fi; \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "$$keep" \
	      -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #($(SCAN_CORE_CLOCK_TO_Q)) (\2, \3);/' $$model \
	      > $(SCAN_CORE_WORK)/cells/$${vt}_$$(basename $$model) || exit 1; \
	  done; \
	done
	[ $$(grep -c 'buf #($(SCAN_CORE_CLOCK_TO_Q))' $(SCAN_CORE_WORK)/cells/R_*SEQ*.v) -gt 0 ] \
	  || { echo "core-scan-shift: FAIL, no flop output delayed in the cell models"; exit 1; }
	python3 $(SCAN_CORE_TABLE) $(SCAN_CORE_TILE_CHAINS) $(SCAN_CORE_CHAINS) $(SCAN_CORE_WORK)/xbar_core_scan_chains.svh \
	  --tile-netlist $(SCAN_CORE_TILE_NETLIST) --core-netlist $(SCAN_CORE_NETLIST) \
	  || { echo "core-scan-shift: FAIL, chain table"; exit 1; }
	{ echo rtl/xbar_pkg.sv; \
	  for model in $(SCAN_CORE_WORK)/cells/R_*.v $(RESET_X_MODELS)/empty.v $(SCAN_CORE_WORK)/cells/L_*.v $(SCAN_CORE_WORK)/cells/SL_*.v; do \
	    echo "-v $$model"; done; \
	  echo "-v $(SCAN_CORE_TILE_NETLIST)"; \
	  echo $(SCAN_CORE_NETLIST); \
	  echo "+incdir+$(SCAN_CORE_WORK)"; \
	  echo $(SCAN_CORE_TB); } > $(SCAN_CORE_WORK)/files.f
	start=$$(date +%s); \
	  timeout $(SCAN_CORE_TIMEOUT) $(SIM) sim -f $(SCAN_CORE_WORK)/files.f --top xbar_core_scan_tb \
	  --seed $(SCAN_CORE_SEED) --threads $(SCAN_CORE_THREADS) --build-threads $(SCAN_CORE_THREADS) -nospecify \
	  > $(SCAN_CORE_WORK)/sim.log 2>&1; \
	  status=$$?; grep 'xbar_core_scan_tb:' $(SCAN_CORE_WORK)/sim.log | head -30; \
	  echo "core-scan-shift: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q 'xbar_core_scan_tb: PASS capture' $(SCAN_CORE_WORK)/sim.log; then \
	    grep -i -E 'error|fatal' $(SCAN_CORE_WORK)/sim.log | head -10; \
	    echo "core-scan-shift: FAIL, simulator exit $$status, log $(SCAN_CORE_WORK)/sim.log"; exit 1; fi
