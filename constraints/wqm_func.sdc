# times in ps, capacitance in fF

# core clock, 800 MHz
create_clock -name clk -period 1250 [get_ports clk]

# register-port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan enable low, in the layout flow too: the scan
# flop's SI hold check does not depend on the enable, so hold repair still
# sees every chain link
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# core fabric: add-work, get-work, tag switch
set fabric_inputs [get_ports -filter "direction == input" {aw_* gw_* ts_*}]
set fabric_outputs [get_ports -filter "direction == output" {aw_* gw_* ts_*}]
set_input_delay {*}$core -max 650 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 650 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# packet-input unit
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" pi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" pi_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" pi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" pi_*]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan enable, and chains 0 to 6 on clk, chain 7 on reg_clk
set_input_delay {*}$core -max 650 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 650 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 650 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 650 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 650 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

# reg_clk to clk: the request is synchronised into the core, and address,
# write flag and write data are held by the handshake until the core takes them
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks, the bound above covers the crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the acknowledge is synchronised into the register-port clock,
# and the read data is held until the synchronised request falls
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check between asynchronous clocks, the bound above covers the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# core reset is asynchronous and goes only into its reset synchroniser,
# so it is bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on an asynchronous input that a synchroniser samples
set_false_path -hold -from [get_ports rst_n]

# register-port reset, likewise into its own reset synchroniser
set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n]
# no hold check on an asynchronous input that a synchroniser samples
set_false_path -hold -from [get_ports reg_rst_n]
