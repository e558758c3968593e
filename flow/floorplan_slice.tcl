source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/query.tcl
set block [ord::get_db_block]

# outline from the placed area: cells and taps 6,636 um2, macros 5,899 um2; the clock tree and hold
# repair added 5% (6,965 um2), and 2% more is allowed for the repair after routing
# routed: 6,636 x 1.07 + 5,899 = 13,000 um2, at 54% 24,074 um2 of core
# 430 rows of 0.27 um and 483 steps of 0.432 um: 208.66 x 117.18 um, 24,101 um2 of core, 1.78:1
set placed_cells 6636.0
set placed_macros 5899.0
set growth 0.07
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

# row buffer: two memories at each end of the south edge, all pin edges turned to the middle (MY in
# the west, R0 in the east); the inner one of each end faces the main placement area and the outer
# one a channel. The memories block M1 to M4 over 84 of the 117 um, so with back-to-back pairs at a
# quarter and three quarters of the width the logic fell into three columns, whose traffic overflowed
# global routing over the memories; now only the outer memories' wiring crosses a wall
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
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set channel 16.0
set west_outer [expr {ceil($core_x0 / 0.054) * 0.054}]
set west_inner [expr {round(($west_outer + $ram_width + $channel) / 0.054) * 0.054}]
set east_outer [expr {floor(($core_x1 - $ram_width) / 0.054) * 0.054}]
set east_inner [expr {round(($east_outer - $channel - $ram_width) / 0.054) * 0.054}]
foreach index {0 1 2 3} location [list $west_outer $west_inner $east_inner $east_outer] orientation {MY MY R0 R0} {
  place_macro -macro_name [[lindex $rams $index] getName] -location [list $location $ram_y] -orientation $orientation -exact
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

# the channels carry only the outer memories' wiring, so they have no rows and a placement blockage;
# with cells allowed there, the placer filled them with lane and rescale logic (3,165 cells), whose
# nets then crossed the inner memory, which blocks M1 to M4
foreach outer [list [lindex $rams 0] [lindex $rams 3]] inner [list [lindex $rams 1] [lindex $rams 2]] {
  set outer_box [$outer getBBox]
  set inner_box [$inner getBBox]
  set x0 [expr {min([$outer_box xMax], [$inner_box xMax])}]
  set x1 [expr {max([$outer_box xMin], [$inner_box xMin])}]
  set y1 [expr {[$outer_box yMax] + round($halo * $dbu)}]
  odb::dbBlockage_create $block $x0 [$outer_box yMin] $x1 $y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    set west_sites [expr {($x0 - $row_x) / $step}]
    set east_x [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
    set east_sites [expr {$sites - ($east_x - $row_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Ports in the given order at an even pitch between two points of the north edge, on the M5 tracks.
# Left to place_pins, a group of 199 ingress pins stood at two tracks in 20 um of its 60, and the
# router could not reach their registers below them.
proc spread_north {low high names} {
  upvar placed placed
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$low + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}] $die_height] \
      -pin_size {0.024 0.4} -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

# pins: every port on the north edge, which faces the spine in the top, in data-flow order from
# ingress to the normalized output, with the clock at the middle and the control pins beside it; the
# three operands of one ingress bit stand side by side, since they meet in one adder
set middle [expr {$die_width / 2}]
set placed [list clk]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] $die_height] \
  -pin_size {0.024 0.4} -force_to_die_boundary
set ingress [ports_matching {in_valid in_slot* in_last}]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend ingress "in_peer\[$bit\]" "in_part\[$bit\]" "in_res\[$bit\]"
}
lappend ingress in_ready {*}[ports_matching {gw_*}] {*}[ports_matching {wb_*}]
spread_north 4.0 [expr {$middle - 6.0}] $ingress
spread_north [expr {$middle - 5.0}] [expr {$middle - 0.5}] [ports_matching {rst_n scan_en test_mode scan_in*}]
spread_north [expr {$middle + 0.5}] [expr {$middle + 5.0}] [ports_matching {scan_out*}]
spread_north [expr {$middle + 6.0}] [expr {$die_width - 4.0}] [concat [ports_matching {sq_*}] [ports_matching {sc_*}] [ports_matching {nm_*}]]

set unplaced [ports_left $placed]
if {[llength $unplaced]} {
  error "ports without a place on the pin edge: $unplaced"
}

report_design_area
write_db $out/2_floorplan.odb
