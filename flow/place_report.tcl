estimate_parasitics -placement

# worst setup and hold over both corners
set summary $::env(REPORTS_DIR)/3_place_summary.rpt
report_design_area > $summary
report_worst_slack -max -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary

set paths $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $paths
report_checks -path_delay max -scenes slow -digits 1 >> $paths
report_checks -path_delay min -scenes fast -digits 1 >> $paths
