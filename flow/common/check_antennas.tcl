read_db $::env(ODB)

# RULES
# A technology without antenna rules passes every net, so the report says
# how many layers the check could judge.
set judged 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} { incr judged }
}

# CHECK
set violations [check_antennas -report_file $::env(REPORT).nets]
set report [open $::env(REPORT) w]
puts $report "layers_with_antenna_rules $judged"
puts $report "antenna_violations $violations"
close $report
if {$violations} {
  utl::error FLW 940 "antennas: $violations nets break the rules, listed in $::env(REPORT).nets"
}
utl::info FLW 941 "antennas: no violations on $judged layers with rules"
