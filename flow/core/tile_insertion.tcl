# TILE VIEW INSERTION
# The tile's flops clock later than its pin by the clock tree delay that its
# timing view holds as min_clock_tree_path and max_clock_tree_path of the
# clock pin. Those tables are read from the view's own file and looked up at
# the pin's rising slew.
proc view_tables { file pin_name } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
    utl::error FLW 1107 "$file does not give times in ps."
  }
  set pattern [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin_name]
  if { ![regexp -indices $pattern $text match] } {
    utl::error FLW 1108 "$file has no pin $pin_name."
  }
  set depth 0
  for { set end [lindex $match 1] } { $end < [string length $text] } { incr end } {
    set character [string index $text $end]
    if { $character == "\{" } {
      incr depth
    } elseif { $character == "\}" && [incr depth -1] == 0 } {
      break
    }
  }
  set body [string range $text [lindex $match 1] $end]
  set tables {}
  foreach group [lrange [split [regsub -all {timing\s*\(\s*\)} $body "\x01"] "\x01"] 1 end] {
    if { ![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $group -> side] } {
      continue
    }
    if { ![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $group -> template table] } {
      utl::error FLW 1109 "$file: the $side clock tree path of $pin_name has no cell_rise table."
    }
    regexp {values\s*\(\s*"([^"]*)"} $table -> values
    if { ![regexp {index_1\s*\(\s*"([^"]*)"} $table -> index] } {
      if { $template == "scalar" } {
        set index 0
      } elseif { ![regexp [format {lu_table_template\s*\(\s*%s\s*\)\s*\{([^\}]*)\}} $template] $text -> form]
                 || ![regexp {variable_1\s*:\s*input_net_transition} $form] || ![regexp {index_1\s*\(\s*"([^"]*)"} $form -> index] } {
        utl::error FLW 1110 "$file: template $template is not a table of input slew."
      }
    }
    set index [lmap value [split $index ,] { string trim $value }]
    set values [lmap value [split $values ,] { string trim $value }]
    if { [llength $index] != [llength $values] } {
      utl::error FLW 1111 "$file: the $side clock tree path of $pin_name has [llength $values] values for [llength $index] slews."
    }
    dict set tables $side [list $index $values]
  }
  foreach side {min max} {
    if { ![dict exists $tables $side] } {
      utl::error FLW 1112 "$file: pin $pin_name has no ${side}_clock_tree_path, so the tile's insertion is unknown."
    }
  }
  return $tables
}

# Linear in slew, and straight on past either end of the table.
proc look_up { table slew } {
  lassign $table index values
  if { [llength $index] == 1 } {
    return [lindex $values 0]
  }
  set last [expr { [llength $index] - 2 }]
  for { set at 0 } { $at < $last && $slew > [lindex $index [expr { $at + 1 }]] } { incr at } {}
  lassign [lrange $index $at [expr { $at + 1 }]] s0 s1
  lassign [lrange $values $at [expr { $at + 1 }]] v0 v1
  return [expr { $v0 + ($slew - $s0) * ($v1 - $v0) / ($s1 - $s0) }]
}
