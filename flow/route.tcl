source [file dirname [info script]]/open.tcl
read_guides $::env(FLOW_GUIDES)

set top_layer $::env(FLOW_TOP_LAYER)
set_thread_count $::env(FLOW_THREADS)
# bounded: the last few markers are left to the ECO stage, which routes again on the repaired database
detailed_route -output_drc $out/5_3_route_drc.rpt -droute_end_iter 30 \
  -save_guide_updates -verbose 1

# the kit's LEF carries no antenna rules, so this reports the count only
check_antennas
write_db $out/5_3_route.odb
