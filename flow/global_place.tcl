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

# Each rescale lane on its own side of the gamma store, lane 0 west and lane 1 east, then placed
# again from there. The store blocks M1 to M4 and the slice has no horizontal layer above, so a net
# across it runs round its top; with both lanes spread over both sides, the rebudgeted slice's
# global route took such nets up to 90 um out of their way and set setup at -757.9 ps.
set gamma_store {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set gamma_store [$inst getBBox]
  }
}
if {$gamma_store ne ""} {
  set store_west [$gamma_store xMin]
  set store_east [$gamma_store xMax]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_rescale\.g_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$lane == 0 && $x + $width > $store_west} {
      $inst setLocation [expr {max(0, $store_west - ($x + $width - $store_west) - $width)}] $y
      incr moved
    } elseif {$lane == 1 && $x < $store_east} {
      $inst setLocation [expr {$store_east + ($store_east - $x)}] $y
      incr moved
    }
  }
  puts "rescale lane cells moved to their side of the gamma store: $moved"
  global_placement -timing_driven -routability_driven -density $::env(FLOW_DENSITY) -pad_left 1 -pad_right 1 \
    -skip_initial_place
}

# new buffers join the supplies
global_connect
report_design_area
write_db $out/4_1_global.odb
