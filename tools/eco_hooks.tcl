# Router hooks of the ECO on the routed top.

# Mends the markers that detailed routing left, and returns how many stay.
proc mend_route_markers {} {
  return [finish_route]
}

# Repairs slew, load, setup and hold on a routed layout with extracted
# parasitics. Each round is routed and extracted again, and a round that
# loses is taken back.
proc repair_on_routes { rules hold_margin rounds } {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
