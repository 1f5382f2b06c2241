set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach k {2 3 4 5} {
  set tile$k [[$block findInst u_tile$k] getBBox]
}
set centre_x [expr { ([$tile3 xMax] + [$tile4 xMin]) / 2 }]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc is_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master] }]
}

proc cell_area { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) * [$master getHeight] }]
}

# Walks back from the data pins of the given registers through logic that
# has no name of its own, up to registers, ports and tiles. Returns the
# logic cells and the registers where the walk stopped.
proc fan_in_cone { registers } {
  set logic {}
  set starts {}
  set stack {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] != "NULL" } {
        lappend stack [$iterm getNet]
      }
    }
  }
  set seen {}
  while { [llength $stack] } {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [$driver isBlock] || [$driver isFixed] || [dict exists $logic $driver] } {
        continue
      }
      if { [is_register $driver] } {
        dict set starts $driver 1
        continue
      }
      dict set logic $driver 1
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return [list [dict keys $logic] [dict keys $starts]]
}

# ALLOCATION LOOP
# The schedulers and acceptors, the logic in front of their registers, and
# the registers that this logic reads from the tracker (VC heads), the
# credit counters (stop and low) and the skid control (waiting count). The
# grant enable's copies, one for each scheduler, start the loop too and go
# with it. The other configuration registers are read too but hold still,
# so they stay with the APB registers.
set loop_registers {}
foreach inst [$block getInsts] {
  if { [string match u_allocator.* [plain_name $inst]] && [is_register $inst] } {
    lappend loop_registers $inst
  }
}
lassign [fan_in_cone $loop_registers] loop_logic loop_starts
set loop_members [concat $loop_registers $loop_logic]
set loop_start_patterns {u_requests_*.request* u_tracker_*.vc_* u_credit_*.credit_stop* u_credit_*.credit_low*
  u_flit_ctrl_*.u_skid_ctrl.waiting* u_apb_regs.cfg_grant_en*}
foreach inst $loop_starts {
  set name [regsub -all {\[\d+\]} [plain_name $inst] ""]
  foreach pattern $loop_start_patterns {
    if { [string match [regsub -all {\[\d+\]} $pattern ""] $name] } {
      lappend loop_members $inst
      break
    }
  }
}
set taken {}
foreach inst $loop_members {
  dict set taken $inst loop
}

# UNITS OF EACH HALF
# The credit counters and flit control of ports 0-7 and of ports 8-15, with
# the logic in front of their registers that the loop does not hold. Logic
# that feeds both halves is left to the placer.
set half_members {north {} south {}}
foreach side {north south} {
  set registers {}
  foreach inst [$block getInsts] {
    if { [regexp "^u_(credit|flit_ctrl)_$side\\." [plain_name $inst]] && [is_register $inst] && ![dict exists $taken $inst] } {
      lappend registers $inst
    }
  }
  lassign [fan_in_cone $registers] logic starts
  set members $registers
  foreach inst $logic {
    if { ![dict exists $taken $inst] } {
      lappend members $inst
    }
  }
  dict set half_members $side $members
}
set shared {}
foreach inst [dict get $half_members north] {
  dict set shared $inst 1
}
set overlap {}
foreach inst [dict get $half_members south] {
  if { [dict exists $shared $inst] } {
    dict set overlap $inst 1
  }
}
foreach side {north south} {
  set members {}
  foreach inst [dict get $half_members $side] {
    if { ![dict exists $overlap $inst] } {
      lappend members $inst
      dict set taken $inst $side
    }
  }
  dict set half_members $side $members
}

proc total_area { members } {
  set area 0.0
  foreach inst $members {
    set area [expr { $area + [cell_area $inst] }]
  }
  return $area
}

# APB REGISTERS
# The APB registers, the core's copy of the configuration and the read
# logic in front of them. The read path gathers the configuration copies and
# the snapshots in one core period, so the copies stay with the read logic
# rather than beside the schedulers that read them, which take a full cycle
# for it.
set apb_registers {}
foreach inst [$block getInsts] {
  if { [string match u_apb_regs.* [plain_name $inst]] && [is_register $inst] && ![dict exists $taken $inst] } {
    lappend apb_registers $inst
  }
}
lassign [fan_in_cone $apb_registers] logic starts

# Logic that reaches the given registers' outputs forward, up to registers
# and tiles.
proc fan_out_cone { registers } {
  set logic {}
  set stack {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend stack [$iterm getNet]
      }
    }
  }
  set seen {}
  while { [llength $stack] } {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [$load isBlock] || [$load isFixed] || [dict exists $logic $load] || [is_register $load] } {
        continue
      }
      dict set logic $load 1
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $logic
}

# The read data's selection of the counts and skid states is made for each
# half apart and joined after. Read logic that only one half's counters and
# skid control reach goes with that half, so that it stands beside them and
# one value of each half runs west to the read data, not every count.
set reach {}
foreach side {north south} {
  set registers {}
  foreach inst [$block getInsts] {
    if { [regexp "^u_(credit|flit_ctrl)_$side\\." [plain_name $inst]] && [is_register $inst] } {
      lappend registers $inst
    }
  }
  dict set reach $side [fan_out_cone $registers]
}
set apb_members $apb_registers
set read_halves {north 0 south 0}
foreach inst $logic {
  if { [dict exists $taken $inst] } {
    continue
  }
  set from_north [dict exists [dict get $reach north] $inst]
  set from_south [dict exists [dict get $reach south] $inst]
  if { $from_north != $from_south } {
    set side [expr { $from_north ? "north" : "south" }]
    dict lappend half_members $side $inst
    dict set taken $inst $side
    dict incr read_halves $side
    continue
  }
  lappend apb_members $inst
  dict set taken $inst apb
}
puts [format "Read selection by half: %d cells with the north half, %d with the south half" \
  [dict get $read_halves north] [dict get $read_halves south]]

# ROW SPANS
# Free rows of the north and south channels lie between the tile halo and
# the port buffer rows at the edge.
set north_y0 [expr { [$tile3 yMax] + $row_height }]
set north_y1 [expr { [$core yMax] - $::env(PORT_BUFFER_ROWS) * $row_height }]
set south_y0 [expr { [$core yMin] + $::env(PORT_BUFFER_ROWS) * $row_height }]
set south_y1 [expr { [$tile3 yMin] - $row_height }]
set band [expr { $north_y1 - $north_y0 }]

# Rows of the inner west, centre and inner east channels, between u_tile2
# and u_tile3, u_tile3 and u_tile4, and u_tile4 and u_tile5.
proc channel_box { block west_tile east_tile } {
  set box ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] >= [$west_tile xMax] && [$row_box xMax] <= [$east_tile xMin] } {
      if { $box == "" } {
        set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr { min($x0, [$row_box xMin]) }] [expr { min($y0, [$row_box yMin]) }] \
        [expr { max($x1, [$row_box xMax]) }] [expr { max($y1, [$row_box yMax]) }]]
    }
  }
  if { $box == "" } {
    utl::error FLW 932 "No rows between [[$west_tile getInst] getName] and [[$east_tile getInst] getName]."
  }
  return $box
}

set channel_boxes [list [channel_box $block $tile2 $tile3] [channel_box $block $tile3 $tile4] \
  [channel_box $block $tile4 $tile5]]
set channel_area 0.0
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set channel_area [expr { $channel_area + double($x1 - $x0) * ($y1 - $y0) }]
}

# LOOP REGION
# An H of the three vertical channels and the stretch of the north and
# south channels from u_tile2 to u_tile5 that joins them, one region, so
# that the placer sets the loop's cells where their wires are shortest. The
# stretch grows past u_tile2 and u_tile5 only if the loop needs the room.
# The credit and flit-control halves join it because they drive the command
# bus of all eight tiles from the middle of the strip. So do the request
# banks' decode cones, which the placer spread over the west channel.
foreach side {north south} {
  lappend loop_members {*}[dict get $half_members $side]
}
set bank_registers {}
foreach inst [$block getInsts] {
  if { [string match u_requests_* [plain_name $inst]] && [is_register $inst] } {
    lappend bank_registers $inst
  }
}
lassign [fan_in_cone $bank_registers] logic starts
foreach inst $logic {
  if { ![dict exists $taken $inst] } {
    lappend loop_members $inst
    dict set taken $inst loop
  }
}
set loop_area [total_area $loop_members]
set wanted [expr { $loop_area / $::env(LOOP_DENSITY) }]
set half_length [expr { max(0.0, ($wanted - $channel_area) / (2.0 * $band)) / 2 }]
set loop_x0 [expr { min([$tile2 xMax], int(($centre_x - $half_length) / $site_width) * $site_width) }]
set loop_x1 [expr { max([$tile5 xMin], int(($centre_x + $half_length + $site_width - 1) / $site_width) * $site_width) }]
# The regions hold their members during global placement only, and are
# released after it (flow/core/release_regions.tcl).
set region [odb::dbRegion_create $block loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $loop_x0 $north_y0 $loop_x1 $north_y1
foreach box $channel_boxes {
  odb::dbBox_create $region {*}$box
}
odb::dbBox_create $region $loop_x0 $south_y0 $loop_x1 $south_y1
set group [odb::dbGroup_create $region loop]
foreach inst $loop_members {
  $group addInst $inst
}
set region_area [expr { $channel_area + 2.0 * ($loop_x1 - $loop_x0) * $band }]
puts [format "Loop region: %d cells, %.1f um2, in %.1f um2 (%.0f%%): three vertical channels and x %.2f to %.2f um of the north and south channels" \
  [llength $loop_members] [expr { $loop_area / $dbu / $dbu }] [expr { $region_area / $dbu / $dbu }] \
  [expr { 100 * $loop_area / $region_area }] [expr { $loop_x0 / double($dbu) }] [expr { $loop_x1 / double($dbu) }]]

# APB REGION
# West of the loop region, in both channels, because the snapshots come
# from both halves.
set area [total_area $apb_members]
set length [expr { $area / $::env(CONTROL_DENSITY) / $band / 2 }]
set length [expr { int(($length + $site_width - 1) / $site_width) * $site_width }]
set apb_x1 $loop_x0
set region [odb::dbRegion_create $block apb]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { $apb_x1 - $length }] $north_y0 $apb_x1 $north_y1
odb::dbBox_create $region [expr { $apb_x1 - $length }] $south_y0 $apb_x1 $south_y1
set group [odb::dbGroup_create $region apb]
foreach inst $apb_members {
  $group addInst $inst
}
puts [format "APB region: %d cells, %.1f um2, at x %.2f to %.2f um" [llength $apb_members] \
  [expr { $area / $dbu / $dbu }] [expr { ($apb_x1 - $length) / double($dbu) }] [expr { $apb_x1 / double($dbu) }]]
puts "Left to the placer: [dict size $overlap] cells that feed both halves"
