foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The batch viewer has no display controls, so the power grid and its M9
# pins, which cover the whole die, are taken out of this session to show the
# cells.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net != "NULL" } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
