# FUNCTIONAL SETUP AFTER THE TREES
# The port budgets count from the registers' mean clock arrival, which the
# constraints can measure only once the trees stand. The repair keeps the
# settings of the placement's repair: no remapping, and a low price of area.
# The slow corner alone is loaded, as sign-off times setup. No cell is made
# smaller: the repair's sizing of every cell for slack and area shrank the
# allocation loop's buffers on the ninth placement (BUFx6f to BUFx2), and
# the loop stood at -226.7 ps after the trees against -120.4 ps without it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
source $::env(LOCK_CLOCK_CELLS_TCL)
set_opt_config -area_per_period 10

# Ports under case analysis (test_mode, scan_en) keep all their loads in the
# placement's repair, so test_mode crossed the strip unbuffered to every
# tile (2.2 ns of slew at the far tile in the first routed top). They are
# buffered here like any other net.
repair_design -case_ports -slew_margin 10 -cap_margin 10
source $::env(TEST_MODE_TREE_TCL)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_remap -skip_size_down -setup_margin 0
detailed_placement

# The repair above takes itself back on most tree stages: its own rows
# reach met, and the layout timed in full once its buffers and moved cells
# are legal is hundreds of picoseconds worse (RSZ-9930). A round that only
# sizes cells and swaps their pins and threshold voltages needs no room: on
# one tree stage it took the top from -462.0 to -112.1 ps after such a
# take-back.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_remap -skip_size_down -setup_margin 0 -sequence size,swap,vt_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
write_db $::env(DB_OUT)
