# SCAN SWAP
# The shift-clock generator runs the phases, so its flops stay out of the
# chains. Reset synchronisers have asynchronous clears and no scan twin.
set ::scan_enable_port scan_en
set ::scan_nonscan {u_shift_clk_gen.*}
set ::scan_swap_report $::env(CORE_BUILD)/scan_swap.txt
source [file join [file dirname [info script]] .. common scan_swap.tcl]
