source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)

# timing from the wires that the ECO stage routed, extracted in a session of their own
read_parasitics $::env(FLOW_SPEF)
proc report_slack {stage} {
  puts "$stage: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
report_slack routed

# Setup misses that the ECO's route left are taken up by faster cells of the same footprint. A Vt
# swap keeps every wire, so the extracted parasitics stay valid and nothing is routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# The resizer stops in the global router's callback (signal 11 in addDirtyNet) unless an incremental
# global route is open, and that route drops the wires of every swapped cell's nets. The swaps are
# therefore made again on a second copy of the routed database, which no router watches.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -sequence vt_swap
report_slack swapped

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(FLOW_INPUT_DB)
set routed_block [[$routed getChip] getBlock]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
    incr swaps
  }
}
puts "Vt swaps: $swaps"
odb::write_db $routed $out/5_5_swap.odb
