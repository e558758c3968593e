source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/fill.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

check_placement -verbose
global_connect

# outputs first, because extraction drops the router's patches from the database
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $out/6_final.v

# parasitics from the routed wires, with the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_parasitics $out/6_final.spef

# timing at both corners
report_tns -max
report_wns -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $out/6_final_hold.rpt
report_design_area
