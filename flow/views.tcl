foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# the layout's clocks are built, so port delays count from the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set out $::env(VIEW_OUT)
set name $::env(VIEW_NAME)
file mkdir $out

# constraints of one mode, as the timer reads them on the layout
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc -no_timestamp $out/${name}_$::env(VIEW_MODE).sdc
  exit
}

# extraction and the timing model of one corner; the platform has one set
# of extraction rules, so the SPEF of each corner comes from the same rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
set corner $::env(VIEW_CORNER)
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

# the model includes the clock tree, not the source latency of the parent
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name wqm $out/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
