source [file join [file dirname [info script]] geometry.tcl]

set geometry [core_geometry]
set dbu [dict get $geometry dbu]
set tile_y [expr { [dict get $geometry tile_y] / double($dbu) }]
set block [ord::get_db_block]

# TILES WEST TO EAST
set k 0
foreach origin [dict get $geometry origins] {
  set name u_tile$k
  if { [$block findInst $name] == "NULL" } {
    utl::error FLW 902 "Instance $name is missing."
  }
  place_macro -macro_name $name -location [list [expr { $origin / double($dbu) }] $tile_y] -orientation R0
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if { $x != $origin } {
    utl::error FLW 903 "$name moved off its track grid to [expr { $x / double($dbu) }]."
  }
  $inst setPlacementStatus FIRM
  incr k
}

# CHANNELS
set tiles [lmap k {0 1 2 3 4 5 6 7} { [$block findInst u_tile$k] getBBox }]
set die [$block getDieArea]
set west [[lindex $tiles 0] xMin]
set centre [expr { [[lindex $tiles 4] xMin] - [[lindex $tiles 3] xMax] }]
set south [[lindex $tiles 0] yMin]
set north [expr { [$die yMax] - [[lindex $tiles 0] yMax] }]
set inner_west [expr { [[lindex $tiles 3] xMin] - [[lindex $tiles 2] xMax] }]
set inner_east [expr { [[lindex $tiles 5] xMin] - [[lindex $tiles 4] xMax] }]
set gap [expr { [[lindex $tiles 1] xMin] - [[lindex $tiles 0] xMax] }]
foreach {label value} [list west $west inner_west $inner_west centre $centre inner_east $inner_east \
    north $north south $south gap $gap] {
  puts "Channel $label [format %.3f [expr { $value / double($dbu) }]] um"
}
