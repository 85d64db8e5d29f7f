source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set group_macros [get_cells u_group.u_table_bank*.u_macro]
set links_macros [get_cells u_entry.u_links_bank*.u_macro]
set group_buffer [get_cells u_group.u_write_buffer.*]
set popped_head [get_cells u_entry.p3_entry*]
set add_ports [get_cells {u_aw_ingress.* u_pi_ingress.*}]
set get_port [get_cells u_gw_port.*]
set context_rows [get_cells u_context.*]
set completion_queue [get_cells {u_issue.g_done* u_issue.done_*}]

# name, start points, end points
set families [list \
  [list "group macro to group macro (class rotation loop)" $group_macros $group_macros] \
  [list "links macro to group macro" $links_macros $group_macros] \
  [list "popped-head registers to group macro" $popped_head $group_macros] \
  [list "group macro to group write buffer" $group_macros $group_buffer] \
  [list "group write buffer to group macro" $group_buffer $group_macros] \
  [list "add-work ports to group macro" $add_ports $group_macros] \
  [list "get-work port to group macro" $get_port $group_macros] \
  [list "links macro to context rows (flow loop)" $links_macros $context_rows] \
  [list "links macro to completion queue" $links_macros $completion_queue] \
]

set summary [open $::env(REPORTS_DIR)/3_place_families.rpt w]
set paths $::env(REPORTS_DIR)/3_place_family_paths.rpt
file delete -force $paths
foreach family $families {
  lassign $family name from to
  set found [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if { [llength $found] == 0 } {
    puts $summary [format "%-52s %9s" $name "no path"]
    continue
  }
  set slack [get_property [lindex $found 0] slack]
  puts $summary [format "%-52s %9.1f" $name $slack]
  set report [open $paths a]
  puts $report "## $name"
  close $report
  report_checks -from $from -to $to -path_delay max -digits 1 -fields {fanout cap} >> $paths
}
close $summary
