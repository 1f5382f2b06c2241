# SCAN SWAP
# The shift-clock generator runs the phases and the retiming flops drive
# the scan enables, so their flops stay out of the chains, as do the reset
# copies, which rst_n high keeps inactive in the test modes, and presetn's
# synchroniser into clk, which presetn high keeps inactive. The other reset
# synchronisers have asynchronous clears and no scan twin.
# The top's flops shift on phase 0, so they take the enable retimed to
# phase 0, the one that u_tile0 and u_tile1 take (design review DR-5).
set ::scan_enable_port scan_en
set ::scan_enable_pin {u_tile0 scan_en}
set ::scan_nonscan {u_shift_clk_gen.* u_rst_copy* u_scan_en_retime* u_apb_regs.u_preset_sync_clk.*}
set ::scan_swap_report $::env(CORE_BUILD)/scan_swap.txt
source [file join [file dirname [info script]] .. common scan_swap.tcl]
