# ON THE GLOBAL ROUTES
# No repair here. The flow's own repair remaps logic and, on this top, took
# its repair back, so it is skipped. An electrical repair (repair_design)
# here put 9,011 buffers on the tenth placement's tree stage, most of them
# against switching neighbours, which no sign-off limit asks for, and took
# setup from -376.0 to -720.1 ps; without those, its 4,030 buffers moved the
# wires by 23% of their length and setup to -3.85 ns, because the cells are
# fixed and new buffers stand in far gaps. The routes are only timed here,
# and the nets over their slew and load limits are listed.
set ::clock_tree_built 1
source $::env(CORE_FUNC_SDC)
estimate_parasitics -global_routing
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $::env(REPORTS_DIR)/grt_electrical.rpt
puts "Electrical violators on the global routes: $::env(REPORTS_DIR)/grt_electrical.rpt"
