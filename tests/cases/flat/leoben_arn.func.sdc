# core clock and AXI clock, as in the top's functional set
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test held off in the functional mode
set_case_analysis 0 [get_ports test_mode]
# scan shift disabled in the functional mode
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# link ingress and statistic
set_input_delay {*}$core -max 400 [get_ports lnk_in_valid]
set_input_delay {*}$core -min 0 [get_ports lnk_in_valid]
set_output_delay {*}$core -max 400 [get_ports st_out_valid]
set_output_delay {*}$core -min 0 [get_ports st_out_valid]

# AXI4-Lite
set_input_delay {*}$axi -max 1000 [get_ports axi_awvalid]
set_input_delay {*}$axi -min 0 [get_ports axi_awvalid]
set_output_delay {*}$axi -max 1000 [get_ports axi_awready]
set_output_delay {*}$axi -min 0 [get_ports axi_awready]
