# CLOCK MUXES
# Each clock mux sits in the south channel where its clock is used: the
# first, which feeds the top's flops and u_tile0/u_tile1, at the middle of
# the strip below the centre channel, and each other one midway between
# the clock pins of its two tiles, so that the tree builder, which leaves a
# net of a few sinks without a tree, sees two short stubs. Each phase buffer
# sits beside its mux. The cells are fixed before global placement.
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

proc clock_pin_x { block tile } {
  set iterm [[$block findInst $tile] findITerm clk]
  if { $iterm == "NULL" } {
    utl::error FLW 961 "No clock pin on $tile."
  }
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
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

for { set group 0 } { $group < 4 } { incr group } {
  if { $group == 0 } {
    set anchor $centre_x
  } else {
    set anchor [expr { ([clock_pin_x $block u_tile[expr { 2 * $group }]] + [clock_pin_x $block u_tile[expr { 2 * $group + 1 }]]) / 2 }]
  }
  set cells [list "u_shift_clk_gen.g_phase\\\[$group\\\].u_phase_buf.u_buf" \
    u_clk_mux$group.u_select_inv u_clk_mux$group.u_select_ao]
  set width 0
  foreach name $cells {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 960 "No clock cell $name."
    }
    incr width [[$inst getMaster] getWidth]
  }
  set cursor [expr { ($anchor - $width / 2) / $site_width * $site_width }]
  set first $cursor
  foreach name $cells {
    set inst [$block findInst $name]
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
  puts [format "Clock cells of group %d: x %.2f to %.2f um at y %.2f um" $group \
    [expr { double($first) / $dbu }] [expr { double($cursor) / $dbu }] [expr { double($clock_row_y) / $dbu }]]
}
