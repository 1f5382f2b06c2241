# TILE CLOCK PLACEMENT IN TIME
#
# The flit ports pass straight to the tiles, and both their input and their
# output budgets count from the mean clock arrival at the top's own flops,
# with a minimum delay of 0 outside. A tile's flops must therefore clock
# inside a narrow window around that mean: early enough for the hold of its
# flit inputs, late enough for the hold of its flit outputs. The tree
# builder balances the tiles' clock pins against the insertion delays of
# their views, but the three clock muxes that feed two tiles each drive
# short nets that it does not balance against the top's large tree: after
# the first trees with a 60 ps slew aim, at the fast corner, u_tile6 and
# u_tile7 clocked about 85 ps before u_tile0 to u_tile3, and every tile's
# flit outputs missed hold (by 43 to 142 ps) while its flit inputs had up to
# 72 ps to spare.
#
# Each tile's clock pin gets a chain of buffers, one at a time, until the
# worst hold slack of its flit inputs and that of its flit outputs lie
# within TILE_CLOCK_TOLERANCE of each other. The tree's own buffers are
# left as they are. Run after the tree and the functional constraints are
# read, in a session with the fast corner loaded, before timing repair.

set tile_clock_cell $::env(TILE_CLOCK_BUFFER)
set tolerance $::env(TILE_CLOCK_TOLERANCE)
set max_buffers $::env(TILE_CLOCK_MAX_BUFFERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    utl::error FLW 971 "No hold path for $args."
  }
  return [get_property [lindex $paths 0] slack]
}

proc flit_hold {tile} {
  set inputs [worst_hold -from [get_ports in_flit*] -to [get_pins $tile/in_flit*]]
  set outputs [worst_hold -through [get_pins $tile/out_flit*] -to [get_ports out_flit*]]
  return [list $inputs $outputs]
}

set added 0
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend tiles [$inst getName]
  }
}
foreach tile_inst [lsort $tiles] {
  set iterm [[$block findInst $tile_inst] findITerm clk]
  set pin_box [$iterm getBBox]
  set tile_box [[$block findInst $tile_inst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  # Just outside the tile, in the channel beside its clock pin.
  if {[$pin_box yMin] - [$tile_box yMin] < [$tile_box yMax] - [$pin_box yMax]} {
    set y [expr {[$tile_box yMin] / double($dbu) - 1.5}]
  } else {
    set y [expr {[$tile_box yMax] / double($dbu) + 1.5}]
  }
  lassign [flit_hold $tile_inst] inputs outputs
  puts [format "tile clock %s: flit input hold %.1f, flit output hold %.1f before" $tile_inst $inputs $outputs]
  set count 0
  while {($inputs - $outputs) / 2.0 > $tolerance} {
    if {$count >= $max_buffers} {
      utl::warn FLW 972 "$tile_inst: $max_buffers buffers did not centre its flit hold ($inputs, $outputs)."
      break
    }
    set buffer [insert_buffer -buffer_cell $tile_clock_cell -load_pins [get_pins $tile_inst/clk] \
      -location [list $x $y] -buffer_name ${tile_inst}_clk_delay -net_name ${tile_inst}_clk_delay]
    set_dont_touch [get_cells ${tile_inst}_clk_delay*]
    incr count
    incr added
    estimate_parasitics -placement
    lassign [flit_hold $tile_inst] inputs outputs
  }
  puts [format "tile clock %s: %d buffers, flit input hold %.1f, flit output hold %.1f" $tile_inst $count $inputs $outputs]
}
puts "tile clock: $added buffers in all"
