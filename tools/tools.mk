# SYNTHESIS
SYNTH         := gatesyn
SYNTH_THREADS := 4

# $(call synthesize,TOP,RTL FILES,SDC FILES,OUTPUT FOLDER,BLACK BOXES[,EFFORT])
synthesize = $(SYNTH) tools/synth.tcl -top $(1) -rtl "$(2)" -sdc "$(3)" -out $(4) \
  -blackbox "$(5)" -threads $(SYNTH_THREADS) $(if $(6),-effort $(6)) \
  $(if $(filter xbar_core,$(1)),-leak_price $(CORE_LEAK_PRICE))

# The top's leakiest threshold (SLVT) is priced at 12% more area than its
# twins, against gatesyn's default of 4%. With the default, the top of
# 508aa97 with the read selection split by half came to 28.8% SLVT cells, over
# the synthesis script's bar at the requirement's 28%; at 0.12 it came to 17.9%
# with 0.4% more cell area than 508aa97's top.
CORE_LEAK_PRICE := 0.12

# PLACE AND ROUTE
PNR         := laypnr
PNR_THREADS := 4

# The router's tree builder trades skew for slack unless this option bounds
# it. A block's configuration gives the bound in ps.
export PNR_CTS_SKEW_OPTION := -max_skew

# $(call pnr_script,SCRIPT) runs an OpenROAD Tcl script in the router.
pnr_script = $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1)

# The stock flow with the router in place of openroad. The flow reads the
# netlist of our own synthesis (SYNTH_NETLIST_FILES) and never runs Yosys.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(PNR_THREADS) PNR_TOOL=$(PNR)

# PICTURES
# The router draws no picture, so layouts go to openroad as DEF.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_splash -exit

# SIMULATION AND EQUIVALENCE
SIM   := poppy
EQUIV := eqcheck

# EXTRACTION STAND-IN
# The router's extraction keeps no parasitics for a layout with shorts; the
# open OpenROAD extracts the top's final DEF in its place (core-spef).
EXTRACTOR = openroad -threads $(PNR_THREADS) -no_splash -exit

# ROUTER HOOKS
# Procs that the layout's scripts call for the router's own commands: a
# list of nets kept to a range of layers, and a higher repair effort.
PNR_HOOKS := tools/pnr_hooks.tcl
