source [file dirname [info script]]/open.tcl

# the synthesis buffers are rebuilt by repair with the placement in view, and each constant gets
# tie cells near its loads in place of one cell for the whole module
remove_buffers
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# timing-driven and routability-driven; the slice routes on four layers only, and at a target density
# of 0.60 its cells crowded the pin edge and the centre while the corners stayed empty, and global
# routing overflowed there
global_placement -timing_driven -routability_driven -density $::env(FLOW_DENSITY) -pad_left 1 -pad_right 1

# new buffers join the supplies
global_connect
report_design_area
write_db $out/4_1_global.odb
