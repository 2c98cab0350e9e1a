# reports shared by the two sessions of the ECO stage
proc report_eco {step} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  # sta::max_fanout_violation_count crashes this OpenROAD, so fanout is not counted here.
  puts [format "eco: %s %d setup and %d hold endpoints fail, %d slew and %d capacitance violations" $step \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc elapsed {start} {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}
