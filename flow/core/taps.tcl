set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# STOCK TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# Row pieces shorter than the stock minimum beside a macro, such as those of
# the centre channel, get no tap from tapcell. Give each such piece one tap
# in its middle, which keeps every site within half a channel of it.
set tapped {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if { [dict exists $tapped [$box yMin]] } {
    foreach span [dict get $tapped [$box yMin]] {
      if { [lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax] } {
        set covered 1
      }
    }
  }
  if { $covered } {
    continue
  }
  set sites [expr { ([$box xMax] - [$box xMin]) / $site_width }]
  set x [expr { [$box xMin] + ($sites / 2) * $site_width }]
  set inst [odb::dbInst_create $block $tap_master TAP_short_[incr added]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}
puts "Added $added taps in short row pieces"
