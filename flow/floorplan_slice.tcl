source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/query.tcl
set block [ord::get_db_block]

# outline from the placed area: cells and taps 6,636 um2, macros 5,899 um2
# routed: 6,636 x 1.16 + 5,899 = 13,597 um2, at 54% 25,180 um2 of core
# 430 rows of 0.27 um and 505 steps of 0.432 um: 218.16 x 117.18 um, 25,203 um2 of core, 1.86:1
set placed_cells 6636.0
set placed_macros 5899.0
set growth 0.16
set utilization 0.54
set margin 0.54
set rows 430
set core_height [expr {$rows * 0.27}]
set core_needed [expr {($placed_cells * (1 + $growth) + $placed_macros) / $utilization}]

# the width is a multiple of the site and of the M5 pitch, so that mirrored copies in the top stay on track
set width_step 0.432
set die_width [expr {$width_step * ceil(($core_needed / $core_height + 2 * $margin) / $width_step)}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# row buffer: two back-to-back pairs on the south edge, at a quarter and three quarters of
# the width, so that every pin edge (west in R0, east in MY) faces a column of logic
set rams [instances_of fakeram_256x128]
if {[llength $rams] != 4} {
  error "expected four fakeram_256x128, found [llength $rams]"
}
set dbu [$block getDbUnitsPerMicron]
set ram_width [expr {double([[[lindex $rams 0] getMaster] getWidth]) / $dbu}]
# on the M4 pitch just above the core edge, so that the memory pins meet the M4 tracks
set ram_y 0.576
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set index 0
foreach centre {0.25 0.75} {
  set pair_x [expr {round(($core_x0 + $centre * $core_width - $ram_width) / 0.054) * 0.054}]
  place_macro -macro_name [[lindex $rams $index] getName] -location [list $pair_x $ram_y] -orientation R0 -exact
  place_macro -macro_name [[lindex $rams [expr {$index + 1}]] getName] -location [list [expr {$pair_x + $ram_width}] $ram_y] -orientation MY -exact
  incr index 2
}

# gamma store on the south edge in the middle column, next to the rescale multipliers
set gamma [instances_of fakeregfile_128x64]
if {[llength $gamma] != 1} {
  error "expected one fakeregfile_128x64, found [llength $gamma]"
}
set gamma_width [expr {double([[[lindex $gamma 0] getMaster] getWidth]) / $dbu}]
set gamma_x [expr {round(($core_x0 + 0.5 * $core_width - $gamma_width / 2) / 0.054) * 0.054}]
place_macro -macro_name [[lindex $gamma 0] getName] -location [list $gamma_x $ram_y] -orientation R0 -exact

# 2 um keep-out around every macro, for pin access and so that no cell sits against the
# memories; rows are cut and the placer is fenced out alike
set halo 2.0
fence_macros $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins: every port on the north edge, which faces the spine in the top, in data-flow order from
# ingress to the normalized output, with the clock at the middle and the control pins beside it
set middle [expr {$die_width / 2}]
set placed [list clk]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] $die_height] \
  -pin_size {0.024 0.4} -force_to_die_boundary
share_edge top 4.0 [expr {$middle - 6.0}] {{in_*} {gw_*} {wb_*}}
share_edge top [expr {$middle - 5.0}] [expr {$middle + 5.0}] {{rst_n scan_en test_mode scan_in* scan_out*}}
share_edge top [expr {$middle + 6.0}] [expr {$die_width - 4.0}] {{sq_*} {sc_*} {nm_*}}

set unplaced [ports_left $placed]
if {[llength $unplaced]} {
  error "ports without a place on the pin edge: $unplaced"
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $out/2_floorplan.odb
