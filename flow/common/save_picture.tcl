foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PLACEMENT VIEW
# Cells only: supplies, signal wires and pin markers hide them at this scale.
set options {}
foreach {control value} {
  "Nets/*" false
  "Layers/*" false
  "Layers/M1" true
  "Misc/Instances/Pins" false
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 1200 {*}$options $::env(PNG)
