read_db $::env(DB)
source $::env(FASTROUTE_TCL)

# The placed cells are routed once, with congestion allowed, so that the
# overflow and its places can be read off before the clock tree.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/placed_congestion.rpt
