source [file dirname [info script]]/open.tcl

# as flow/global_place.tcl, but from the start that the power grid stage gave the units of the top
# (flow/pdn_top.tcl) instead of an initial quadratic placement
remove_buffers
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
global_placement -timing_driven -routability_driven -density $::env(FLOW_DENSITY) -pad_left 1 -pad_right 1 \
  -skip_initial_place

global_connect
report_design_area
write_db $out/4_1_global.odb
