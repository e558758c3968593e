source [file dirname [info script]]/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# M1 rails doubled on M2; M3 and M5 straps alternate 2.7 um apart, both tied to every rail, and
# the M5 straps are the block's supply pins
# with M1 rails alone the static drop under the tree's largest buffers was 0.87%, twice the
# slice's share; the M2 rails halve it
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.102 -pitch 5.4 -offset 1.215
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# memories: their M4 supply bars meet the M5 straps
define_pdn_grid -name memories -voltage_domains Core -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out/3_pdn.odb
