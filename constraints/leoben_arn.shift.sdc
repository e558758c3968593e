# port budgets of the specification, counted from the mean clock arrival at the registers
# link and statistic ports
set link_budget 400
# local memory fabric, a far neighbour
set fabric_budget 550
# AXI4-Lite, against axi_clk
set axi_budget 1000
# core reset from the clock and reset controller
set reset_budget 500
# scan ports, tester at 100 MHz
set scan_budget 2000

# core clock
create_clock -name clk -period 10000 [get_ports clk]
# both clocks run at the tester's 100 MHz, with rising edges aligned
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the egress memories have only a typical view, so they carry a wider derate
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# test mode held for the whole test
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# reset
set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# link ingress and egress
set link_inputs [get_ports -filter "direction == input" lnk_*]
set link_outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay {*}$core -max $link_budget $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# statistic exchange
set statistic_inputs [get_ports -filter "direction == input" st_*]
set statistic_outputs [get_ports -filter "direction == output" st_*]
set_input_delay {*}$core -max $link_budget $statistic_inputs
set_input_delay {*}$core -min 0 $statistic_inputs
set_output_delay {*}$core -max $link_budget $statistic_outputs
set_output_delay {*}$core -min 0 $statistic_outputs

# local partial, residual and gamma, write-back
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core -max $fabric_budget $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max $fabric_budget $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# AXI4-Lite registers
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_r* axi_aresetn}]
set axi_outputs [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan chains: 0 to 7 on clk, 8 on axi_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
# the enable reaches the flops and clock gates of both clocks; with the rising edges aligned in this mode,
# clk serves as its reference
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$axi -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[8]}]
