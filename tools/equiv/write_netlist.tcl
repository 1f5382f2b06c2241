read_db $::env(ODB)
# Taps, fillers and decaps have no function and no model in the check.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] } {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
