# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL GRID
# Most of the drop lies below M7, where a cluster's current runs along its
# rail and up a via stack and an M5 strap. M5 is therefore at 2.7 um, half
# the tile's pitch, so that no point of a rail is more than 1.35 um from a
# strap of its net. M6 keeps 5.4 um, offset so that each long channel has
# two pairs about 3 um from its edges.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.613

# TOP STRAPS AND MESH
# M7 also crosses every tile and joins its M6 pins. M7 is the only vertical
# layer open over the tiles, so every top net that goes up over a tile or
# down from it crosses the tile's edge on M7, and the loop's nets cross
# there by the hundred near the centre. The straps are therefore the
# narrowest width of the layer's table that keeps the drop within budget
# (at 0.544 um they took the tracks that the router lacked over u_tile4),
# and one pair every 21.6 um: at 10.8 um the global route after the trees
# of 480a1c8 overflowed by 418 tracks, 124 of them on M7 at the tiles'
# edges, and the router kept 71 markers, 44 of them at u_tile4's south
# edge (36 M7 shorts); at 21.6 um it overflowed by 165 tracks, 18 of them
# on M7 at the tiles' edges. The estimate before routing (make core-ir) rose from 0.78% to
# 1.06% of the supply, against 1.92%. M8 and M9 carry no signals, so they
# are wide and dense to spread each bump's current.
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 4.984 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than pdngen's own keep V6 and V8 arrays within the
# deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' grid repeats their M6 supply pins as straps, which makes pdngen
# stop the top's M6 at the tiles. Over a tile the top's M6 would only run
# beside M8 and take M6 tracks that the top's east-west wires use there. The
# pattern is read off the tile's pins, so the straps fall on them and add no
# wires.
set pin_boxes {}
foreach net_name {VDD VSS} {
  foreach mpin [[[[ord::get_db] findMaster xbar_tile] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "M6" } {
        lappend pin_boxes [list [$box yMin] [$box yMax] $net_name]
      }
    }
  }
}
lassign [lsort -integer -index 0 $pin_boxes] first second third
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_width [expr { ([lindex $first 1] - [lindex $first 0]) / double($dbu) }]
set pin_spacing [expr { ([lindex $second 0] - [lindex $first 1]) / double($dbu) }]
set pin_pitch [expr { ([lindex $third 0] - [lindex $first 0]) / double($dbu) }]
set pin_offset [expr { ([lindex $first 0] + [lindex $first 1]) / 2.0 / $dbu }]
set first_net [expr { [lindex $first 2] eq "VDD" ? "POWER" : "GROUND" }]

define_pdn_grid -macro -name tiles -cells xbar_tile -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid tiles -layer M6 -width $pin_width -spacing $pin_spacing -pitch $pin_pitch \
  -offset $pin_offset -starts_with $first_net
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
