# SCAN STITCH
set ::scan_chain_count 12
set ::scan_max_length 400
set ::scan_balance_pct 10
set ::scan_axis x
set ::scan_chain_file $::env(TILE_BUILD_DIR)/scan_chains.json
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
