source [file dirname [info script]]/open.tcl

report_design_area
write_db $out/1_synth.odb
