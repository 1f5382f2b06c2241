# Parasitics of the final top from its DEF.
#
# The router's own extraction keeps no parasitics for a layout whose wires
# touch other nets' metal, and the routed top still has such shorts. This
# session extracts the same DEF with the platform's extraction rules, so that
# the checks that need the top's SPEF (flat timing, phase skew, shift-window
# IR) can run on the final layout. Where two nets' wires touch, each net keeps
# its own segments, so the figures of such nets are approximate.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
