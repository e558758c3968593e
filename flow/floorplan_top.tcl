source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/query.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# columns and gaps around the slice array; the west column holds the link port registers, the egress
# buffer with its gather logic between the memories, and east of them the statistic unit beside the
# st_* pins (at 80 um the reply table and the sums went into the spine at 90 to 99% of its sites)
set west_column 140.0
set east_column 40.0
set channel 12.0

# spine: 6,740 um2 of placed cells in 396 x 40 um (43%), 4,198 horizontal overflows in global routing
# 448 x 54 um: 7,436 um2 of cells (31%), 35% more horizontal tracks, 8 overflows; a whole number of rows
set spine 54.0
# a strip above the northern slices for the registers of the AXI, clock and test ports
set north_strip 10.0
set margin 0.54
set row_height 0.27
set site_width 0.054
set m5_pitch 0.048

# slice footprint from its abstract
set dbu [$block getDbUnitsPerMicron]
set slice_master [$db findMaster arn_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# slice origins: the R0 and MX copies sit on the M5 pitch and the mirrored MY and R180 copies half a
# pitch off it, so that the pins of every copy meet the tracks of the top; the channel stays under 12 um
set west_x [expr {ceil($west_column / $m5_pitch) * $m5_pitch}]
set east_x [expr {floor(($west_x + $slice_width + $channel - $m5_pitch / 2) / $m5_pitch) * $m5_pitch + $m5_pitch / 2}]
set south_y $margin
set north_y [expr {$south_y + $slice_height + $spine}]

# outline: the array and both columns, rounded out to whole sites and rows
set core_width [expr {ceil(($east_x + $slice_width + $east_column - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $slice_height + $spine + $north_strip) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slices in two rows of two, every pin edge facing the spine
set slices [instances_of arn_slice]
if {[llength $slices] != 4} {
  error "expected four arn_slice, found [llength $slices]"
}
foreach inst $slices location [list [list $west_x $south_y] [list $east_x $south_y] [list $west_x $north_y] [list $east_x $north_y]] \
  orientation {R0 MY MX R180} {
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
}

# egress buffer in the west column: two columns of two memories, pin edges facing each other across
# the egress logic, pair 0 below the spine and pair 1 above it; the strip along the west edge keeps
# the link port registers
set rams [instances_of fakeram_256x128]
if {[llength $rams] != 4} {
  error "expected four fakeram_256x128, found [llength $rams]"
}
set ram_width 16.72
set ram_height 84.0
set port_strip 12.0
set halo 2.0
set ram_west_x [expr {round(($margin + $port_strip) / $site_width) * $site_width}]
set gather_width 30.0
set ram_east_x [expr {round(($ram_west_x + $ram_width + $gather_width) / $site_width) * $site_width}]
set ram_low_y [expr {round(($south_y + $slice_height - 4.0 - $ram_height) / $m5_pitch) * $m5_pitch}]
set ram_high_y [expr {round(($north_y + 4.0) / $m5_pitch) * $m5_pitch}]
foreach inst $rams location [list [list $ram_west_x $ram_low_y] [list $ram_east_x $ram_low_y] \
  [list $ram_west_x $ram_high_y] [list $ram_east_x $ram_high_y]] orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
}

# keep-out around every macro; rows are cut and the placer is fenced out alike
fence_macros $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins: link and statistic on the west edge, fabric on the east edge, both by interface from south to
# north; AXI, clocks, reset and test on the north edge, with clk above the centre of the slice array
set array_centre [expr {($west_x + $slice_width + $east_x) / 2}]
set placed [list clk]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + $m5_pitch * round(($array_centre - 0.012) / $m5_pitch)}] $die_height] \
  -pin_size {0.024 0.4} -force_to_die_boundary

share_edge left 4.0 [expr {$die_height - 4.0}] {{lnk_in_*} {st_*} {lnk_out_*}}
share_edge right 4.0 [expr {$die_height - 4.0}] {{fab_part_*} {fab_res_*} {fab_wb_*}}
share_edge top [expr {$array_centre - 60.0}] [expr {$array_centre + 60.0}] \
  {{scan_* test_mode} {rst_n axi_clk} {axi_aw* axi_w* axi_b*} {axi_ar* axi_r* axi_aresetn}}

set unplaced [ports_left $placed]
if {[llength $unplaced]} {
  error "ports without a place on their edge: $unplaced"
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $out/2_floorplan.odb
