# CLOCK ROOT
# The clock muxes, u_pclk_mux and the shift-clock generator sit together in
# the south channel at the middle of the strip, the root of the clock
# structure (flow/core/clock_structure.tcl). Every branch then starts from
# the same point, and the clk, pclk and test_clk trunks end there. The cells
# are fixed before global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set tile3 [[$block findInst u_tile3] getBBox]
set tile4 [[$block findInst u_tile4] getBBox]
set centre_x [expr { ([$tile3 xMax] + [$tile4 xMin]) / 2 }]
set core [$block getCoreArea]
set clock_row_y [expr { [$core yMin] + ($::env(PORT_BUFFER_ROWS) + 2) * $row_height }]

# Root cells, west to east: each phase buffer beside its mux, then the pclk
# mux, then the generator's phase flops and reset synchroniser.
set names {}
for { set group 0 } { $group < 4 } { incr group } {
  lappend names "u_shift_clk_gen.g_phase\\\[$group\\\].u_phase_buf.u_buf" \
    u_clk_mux$group.u_select_inv u_clk_mux$group.u_select_ao
}
lappend names u_pclk_mux.u_select_inv u_pclk_mux.u_select_ao
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 960 "No clock cell $name."
  }
  lappend cells $inst
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [string match u_shift_clk_gen.phase_source* $name] || [string match u_shift_clk_gen.u_test_rst_sync.* $name] } {
    if { [string match *DFF* [[$inst getMaster] getName]] } {
      lappend cells $inst
    }
  }
}
if { [llength $cells] < [llength $names] + 6 } {
  utl::error FLW 962 "The shift-clock generator's phase flops and reset synchroniser were not found."
}

# Spans already taken in the row, such as taps
set blocked {}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] || [$inst isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] == $clock_row_y } {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}

set width 0
foreach inst $cells {
  incr width [[$inst getMaster] getWidth]
}
set cursor [expr { ($centre_x - $width / 2) / $site_width * $site_width }]
set first $cursor
foreach inst $cells {
  set cell_width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if { $cursor < $high && $cursor + $cell_width > $low } {
      set cursor [expr { ($high + $site_width - 1) / $site_width * $site_width }]
    }
  }
  $inst setOrient R0
  $inst setLocation $cursor $clock_row_y
  $inst setPlacementStatus FIRM
  lappend blocked [list $cursor [expr { $cursor + $cell_width }]]
  set cursor [expr { $cursor + $cell_width }]
}
puts [format "Clock root: %d cells at x %.2f to %.2f um, y %.2f um" [llength $cells] \
  [expr { double($first) / $dbu }] [expr { double($cursor) / $dbu }] [expr { double($clock_row_y) / $dbu }]]
