estimate_parasitics -global_routing

# setup and hold at both corners, on the wires of the global route
set summary $::env(REPORTS_DIR)/5_1_grt_summary.rpt
set report [open $summary w]
foreach {scene delay} {slow max fast max slow min fast min} {
  set found [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    error "global route report: no $delay path at the $scene corner"
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts $report [format "%-6s %-5s worst slack %8.1f" $check $scene [get_property [lindex $found 0] slack]]
}
close $report
report_design_area >> $summary
report_tns -max -digits 1 >> $summary
report_tns -min -digits 1 >> $summary

set paths $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay max -scenes slow -digits 1 -fields {fanout cap} > $paths
report_checks -path_delay min -scenes fast -digits 1 -fields {fanout cap} >> $paths
