proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [exact [$inst getName]]]
}
foreach name [dict keys $touched] {
  set net [get_nets -quiet [exact $name]]
  if {$net ne ""} {
    unset_dont_touch $net
  }
}

set report $::env(REPORTS_DIR)/eco_timing.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report

# unchanged cells stay locked through the repair too, whose own
# legalization otherwise shifts neighbours of the cells that it inserts
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# the copied cones come at synthesis sizes and lose about 10 ps from the
# placement estimate to the extracted layout, hence the setup margin
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
