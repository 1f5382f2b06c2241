source [file join [file dirname [info script]] geometry.tcl]

set geometry [core_geometry]
set dbu [dict get $geometry dbu]
set width [expr { [dict get $geometry die_width] / double($dbu) }]
set height [expr { [dict get $geometry die_height] / double($dbu) }]

# The core stops one row short of the north and south edges, so that the
# channel straps on M3 and M5 end clear of the die pins there.
set margin [expr { [dict get $geometry row] / double($dbu) }]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 $margin $width [expr { $height - $margin }]]
puts "Die [format %.3f $width] x [format %.3f $height] um, aspect [format %.2f [expr { $width / $height }]]"
