foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# ROUTED VIEW
# Signal wires over the cells; the supply straps would cover them.
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Misc/Instances/Pins" false
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 1200 {*}$options $::env(PNG)
