# the final report reads its extraction once for both corners, which leaves
# fast-corner hold a few ps off; each corner reads it again on its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set summary $::env(REPORTS_DIR)/6_final_summary.rpt
report_design_area > $summary
report_worst_slack -max -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
foreach corner $::env(CORNERS) {
  report_clock_skew -scenes $corner -digits 1 >> $summary
  report_clock_latency -scenes $corner -digits 1 >> $summary
}

set paths $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $paths
report_checks -path_delay max -scenes slow -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $paths
report_checks -path_delay min -scenes fast -digits 1 >> $paths
