set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner: LVT first, so that it gives the flops and the time unit,
# then SLVT, the RVT flops for an instantiated clock gate of that flavour
# only, and the macros last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use *_ASAP7_75t_R

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# the platform's own bars, then every flop that has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*}

# scan flops are swapped in after the floorplan
set_dont_use {SDF*_ASAP7*}

# keep every register under its own name and polarity, so that the
# sign-off comparison with the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# an instantiated clock gate whose enable is constant would otherwise go
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set_dont_touch $cell
}

# stages and hints guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints
write_hints $out/hints

write_netlist $out/$::env(SYNTH_TOP).v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
