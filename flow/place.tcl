source [file dirname [info script]]/open.tcl

# electrical repair, with a buffer at every port that switches; the test controls are held
# constant by the SDC, so they are released while repair builds their trees and held again after
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_ports
report_design_area

# legal placement, then setup repair on the legal cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_passes 5
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
report_tns -max
report_wns -max
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/4_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $out/4_place_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -sort_by_slack -format end > $out/4_place_endpoints.rpt

# new buffers join the supplies
global_connect
# the top has no supply pins, since it is fed at its bumps
foreach net {VDD VSS} {
  set terminals [expr {[llength [[[ord::get_db_block] findNet $net] getBTerms]] ? {} : {-dont_require_terminals}}]
  check_power_grid -net $net {*}$terminals
}
write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v
