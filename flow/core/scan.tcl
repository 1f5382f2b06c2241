# SCAN SWAP
# The shift-clock generator runs the phases, so its flops stay out of the
# chains. Reset synchronisers have asynchronous clears and no scan twin.
# The top's flops shift on phase 0, so they take the enable retimed to
# phase 0, the one that u_tile0 and u_tile1 take (design review DR-5).
set ::scan_enable_port scan_en
set ::scan_enable_pin {u_tile0 scan_en}
set ::scan_nonscan {u_shift_clk_gen.*}
set ::scan_swap_report $::env(CORE_BUILD)/scan_swap.txt
source [file join [file dirname [info script]] .. common scan_swap.tcl]
