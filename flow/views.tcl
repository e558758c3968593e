# one corner per session, because with several loaded the fast model takes the slow clock-to-output
set ::slice_timing_model 1
source [file dirname [info script]]/open.tcl
set corner $::env(FLOW_CORNERS)
set views $::env(FLOW_VIEWS)

# the routed parasitics, or the placement's estimate before routing, with the clock tree as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${::env(FLOW_DESIGN)}_$corner -cell_name $::env(FLOW_DESIGN) \
  $views/${::env(FLOW_DESIGN)}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_DESIGN).lef
}
