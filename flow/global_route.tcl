source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/fill.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# routing resources held in reserve, by level (mk/flow.mk)
foreach {layers adjustment} $::env(FLOW_GRT_FIRST) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_macro_extension 2

global_route -congestion_iterations 100 -congestion_report_file $out/5_2_congestion.rpt -verbose

# repair with the routed wire lengths
estimate_parasitics -global_routing
report_wns -max
report_tns -max
report_worst_slack -min
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement

# fill and decoupling cells before detailed routing, so that the router sees their shapes
filler_placement $fill_cells
check_placement -verbose

# the repaired design is routed afresh: the incremental route of the slice's 1,100 new and 1,000
# resized cells ran for over 30 minutes against the 8 of a whole route
foreach {layers adjustment} $::env(FLOW_GRT_SECOND) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/5_2_congestion_repair.rpt -verbose

# timing at both corners
estimate_parasitics -global_routing
report_tns -max
report_wns -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/5_2_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $out/5_2_grt_hold.rpt
report_design_area

global_connect
write_guides $out/5_2_route.guide
write_db $out/5_2_grt.odb
