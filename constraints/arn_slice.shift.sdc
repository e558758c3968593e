# every port is registered in the slice and in the spine of the top, so one budget serves all four positions;
# the port budgets below are the rebudget from flat timing of the assembled design (Leoben-ARN slice
# budget, Rebudget), made once and frozen
# top trunk from the clock pin to the slice clock pin
set trunk_latency 250
# spine register to slice pin, late (first budget 300; flat worst 538.4 ps at the far slice's in_last, SS)
set input_max 560
# spine register to slice pin, early (unchanged)
set input_min -10
# slice pin to spine register, late (first budget 300; flat worst 337.9 ps, SS)
set output_max 350
# slice pin to spine register, early (first budget -40; flat worst -56.3 ps at nm_data, SS)
set output_min -70
# scan ports in this mode: a top chain can enter or leave a slice straight at a top scan port, whose
# tester budget is 2,000 ps at 100 MHz (first budget 2,100; flat worst 2,241 ps at scan_in, SS)
set scan_input_max 2300
set scan_input_min -10
set scan_output_max 2300
set scan_output_min -70
# scan enable: the tester's 2,000 ps at the top's port and the top's buffer tree to every scan flop of
# the block, which reaches the slice pins up to 954 ps later at SS (flat worst 2,954 ps)
set scan_enable_max 3000
set scan_enable_min -10

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_latency -source $trunk_latency [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have only a typical view, so they carry a wider derate
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# test mode held for the whole test
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# reset
set_input_delay {*}$core -max $input_max [get_ports rst_n]
set_input_delay {*}$core -min $input_min [get_ports rst_n]

# ingress
set ingress [get_ports {in_valid in_peer* in_part* in_res* in_slot* in_last}]
set_input_delay {*}$core -max $input_max $ingress
set_input_delay {*}$core -min $input_min $ingress
set_output_delay {*}$core -max $output_max [get_ports in_ready]
set_output_delay {*}$core -min $output_min [get_ports in_ready]

# gamma write
set gamma [get_ports gw_*]
set_input_delay {*}$core -max $input_max $gamma
set_input_delay {*}$core -min $input_min $gamma

# residual write-back
set_output_delay {*}$core -max $output_max [get_ports wb_*]
set_output_delay {*}$core -min $output_min [get_ports wb_*]

# statistic
set_output_delay {*}$core -max $output_max [get_ports sq_*]
set_output_delay {*}$core -min $output_min [get_ports sq_*]

# rescale command
set command [get_ports sc_*]
set_input_delay {*}$core -max $input_max $command
set_input_delay {*}$core -min $input_min $command

# normalized output
set_output_delay {*}$core -max $output_max [get_ports nm_*]
set_output_delay {*}$core -min $output_min [get_ports nm_*]

# scan chains, with the budget of this mode
set_input_delay {*}$core -max $scan_input_max [get_ports scan_in*]
set_input_delay {*}$core -min $scan_input_min [get_ports scan_in*]
set_input_delay {*}$core -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$core -min $scan_enable_min [get_ports scan_en]
set_output_delay {*}$core -max $scan_output_max [get_ports scan_out*]
set_output_delay {*}$core -min $scan_output_min [get_ports scan_out*]
