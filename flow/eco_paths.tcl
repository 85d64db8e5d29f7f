foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# the end points that the patch changed, as the netlist compare lists them
set ends {}
set report [open $::env(PATHS_PATCH_REPORT) r]
while {[gets $report line] >= 0} {
  lassign [split $line "\t"] kind item
  if {$kind eq "changed" && ![string match PORT/* $item]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
    if {$pin ne ""} {
      lappend ends $pin
    }
  }
}
close $report

puts "eco paths: [llength $ends] changed end points"
report_checks -path_delay max -to $ends -digits 1 -format end -group_path_count 10
report_checks -path_delay max -to $ends -digits 1
report_checks -path_delay min -to $ends -digits 1 -format end -group_path_count 5
