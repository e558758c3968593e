source [file dirname [info script]]/open.tcl

# the synthesis buffers are rebuilt by repair with the placement in view, and each constant gets
# tie cells near its loads in place of one cell for the whole module
remove_buffers
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# timing-driven, at a density that leaves room for repair, hold buffers and the tree
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# new buffers join the supplies
global_connect
report_design_area
write_db $out/4_1_global.odb
