# SCAN STITCH
# The top's ten chains follow the tiles' 96 on the scan ports. A chain
# must not end on a synchroniser's first stage, which would make scan_out
# a crossing.
set ::scan_chain_count 10
set ::scan_chain_first 96
set ::scan_max_length 400
set ::scan_balance_pct 10
set ::scan_axis x
set ::scan_not_last {*.first_stage*}
set ::scan_chain_file $::env(SCAN_CHAINS_FILE)
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

source [file join [file dirname [info script]] release_regions.tcl]
