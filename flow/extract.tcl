# extraction in a session of its own, because it drops the router's patches from the database it reads
source [file dirname [info script]]/open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
