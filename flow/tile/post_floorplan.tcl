# SCAN SWAP
# The tile has no synchronisers, so every flop is scanned.
set ::scan_enable_port scan_en
set ::scan_nonscan {}
set ::scan_swap_report $::env(REPORTS_DIR)/scan_swap.txt
source $::env(FLOW_COMMON_DIR)/scan_swap.tcl
