# CLOCK CELLS STAY WHERE THE TREE PUT THEM
# Legalisation after hold repair moved clock buffers of the tree far from
# where the tree builder placed them: in the third routed top the buffer
# that feeds u_clk_mux1 had gone from the south channel to the north one,
# 140 um away, and u_tile2 to u_tile5 clocked about 150 ps late at the fast
# corner. Every cell that drives a clock net, and the tiles' clock delay
# chains, is locked in place before the later repairs.
set block [ord::get_db_block]
set locked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *_clk_delay* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
      continue
    }
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
# The tree builder's own buffers, whatever the type of their nets.
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "lock_clock_cells: $locked clock cells locked"
