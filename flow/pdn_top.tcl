source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# M1 rails doubled on M2 and M5 straps in the top's own rows; M6 and M7 run over the whole die,
# slices included; M8 and M9 carry power only, from the bumps
# the via stacks from M1 straight to M5 broke the deck's V1 spacing (V1.S.3) beside the straps; the
# M2 rails take the M1 vias along the rails, as in the slice
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.4 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 14.4 -pitch 32.0 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches above M6 that the rule deck accepts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M5 straps are the supply pins, met by the M6 straps
define_pdn_grid -name slices -voltage_domains Core -macro -cells arn_slice -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {M5 M6}

# egress memories: their M4 supply bars meet the M5 straps
define_pdn_grid -name memories -voltage_domains Core -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# the top is fed at its bumps, which the drop analysis takes as sources, so it has no supply pins
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# bumps on the M9 straps, VDD and VSS in a checkerboard so that each rail's bumps stand 32 um apart;
# each 16 um pad is given to the drop analysis as five points along its strap
set bump_pitch 32.0
set sources [open $out/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} phase {16.0 32.0} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$wire yMin]) / $dbu}]
      set top [expr {double([$wire yMax]) / $dbu}]
      for {set y $phase} {$y + 8.0 <= $top} {set y [expr {$y + $bump_pitch}]} {
        if {$y - 8.0 < $bottom} continue
        foreach step {-6.0 -3.0 0.0 3.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "$net: [expr {[llength $points] / 5}] bumps"
}
close $sources

# Clock gates and handshake registers of the output skids beside their pins. The ready from the pin
# reaches the gates' enables, and a gate leads its registers by its own tree, so that path has the
# least of the cycle. They are fixed here, after the scan flops are in, so that the placer draws the
# port logic to them.
proc place_beside_pin {port patterns} {
  global block dbu
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    error "no cells match $patterns"
  }

  # clock gates at the size that the clock tree step gives them
  foreach inst $members {
    if {[regexp {^ICGx[12]_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
    }
  }

  # rows within 10 um of the pin, nearest first, searched from 2 um inside the edge over 12 um
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set west [expr {[$box xMax] <= [$core xMin] + $dbu}]
  set reach [expr {12 * $dbu}]
  if {$west} {
    set x_low [expr {[$core xMin] + 2 * $dbu}]
  } else {
    set x_low [expr {[$core xMax] - 2 * $dbu - $reach}]
  }
  set x_high [expr {$x_low + $reach}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    if {$distance <= 10 * $dbu && [$row_box xMin] <= $x_low && [$row_box xMax] >= $x_high} {
      lappend rows [list $distance $row]
    }
  }
  set used {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set inst_box [$inst getBBox]
      if {[$inst_box xMax] > $x_low && [$inst_box xMin] < $x_high && abs([$inst_box yMin] - $pin_y) < 11 * $dbu} {
        lappend used [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax]]
      }
    }
  }

  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set done 0
    foreach entry [lsort -integer -index 0 $rows] {
      set row [lindex $entry 1]
      set row_y [[$row getBBox] yMin]
      set site [[$row getSite] getWidth]
      set row_x [[$row getBBox] xMin]
      set start [expr {$row_x + (($x_low - $row_x + $site - 1) / $site) * $site}]
      for {set x $start} {$x + $width <= $x_high} {incr x $site} {
        set free 1
        foreach taken $used {
          lassign $taken taken_low taken_y taken_high
          if {$taken_y == $row_y && $x < $taken_high + $site && $x + $width + $site > $taken_low} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          lappend used [list $x $row_y [expr {$x + $width}]]
          set done 1
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      error "no room beside $port for [$inst getName]"
    }
  }
  puts "beside $port: [llength $members] cells"
}

set skid_control {*.in_ready* *.out_valid* *.skid_valid* *.head_held* *.skid_held* *_gate.u_cell}
foreach {port skid} {fab_wb_ready u_wb/u_out_skid st_out_ready u_stat/u_out_skid} {
  place_beside_pin $port [lmap pattern $skid_control {string cat $skid $pattern}]
}

# Data registers of the wide port skids beside their own pins. Left to the placer, each bit went
# towards the slice it feeds, so that the link skid's registers spread over 492 um and the partial
# skid's over 485 um; their clock trees then left registers 100 um from a leaf, 162 ps from the
# mean of the port registers.
proc port_of_register {name} {
  if {![regexp {^(u_ingress/u_(link|part|res)_skid|u_wb/u_out_skid)\.(out_data|g_skid\.skid_data)\\\[(\d+)\\\]} \
    $name -> skid stream kind bit]} {
    return ""
  }
  switch $stream {
    link {
      return [expr {$bit < 256 ? "lnk_in_data\[$bit\]" : "lnk_in_header\[[expr {$bit - 256}]\]"}]
    }
    part {
      return "fab_part_data\[$bit\]"
    }
    res {
      return [expr {$bit < 256 ? "fab_res_data\[$bit\]" : "fab_res_gamma"}]
    }
    default {
      return "fab_wb_data\[$bit\]"
    }
  }
}

# rows of a strip along one edge, and what the strip already holds in each row; beside the egress
# memories the rows end at their keep-out, inside the strip
proc edge_strip {west x_low x_high} {
  global block strip_rows strip_used
  set strip_rows($west) {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x_low} {
      lappend strip_rows($west) $row
      set strip_used($west,[$box yMin]) {}
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [info exists strip_used($west,[$box yMin])]} {
      lappend strip_used($west,[$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}

# Each register keeps twice its width free on both sides in its row, and once its width in the narrow
# west strip. Packed at the pin, the input paths' hold buffers, about three a bit, filled the edge to
# over 100% of its sites, and the detailed route stood at 3,347 markers after nine passes. The east
# column is 40 um wide; in the west the egress memories stand 12 um from the edge, so rows up to
# 20 um from the pin are taken.
set core [$block getCoreArea]
set reach(1) [expr {12 * $dbu}]
set reach(0) [expr {30 * $dbu}]
set strip_low(1) [expr {[$core xMin] + 2 * $dbu}]
set strip_low(0) [expr {[$core xMax] - 2 * $dbu - $reach(0)}]
foreach west {0 1} {
  edge_strip $west $strip_low($west) [expr {$strip_low($west) + $reach($west)}]
}

set registers {}
foreach inst [$block getInsts] {
  set port [port_of_register [$inst getName]]
  if {$port ne ""} {
    lappend registers $inst $port
  }
}
set placed_registers 0
foreach {inst port} $registers {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port for [$inst getName]"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west [expr {[$box xMax] <= [$core xMin] + $dbu}]
  set x_low $strip_low($west)
  set x_high [expr {$x_low + $reach($west)}]
  set width [[$inst getMaster] getWidth]
  set gap [expr {$west ? $width : 2 * $width}]

  # nearest row first, and in each row the site nearest the edge
  set rows {}
  foreach row $strip_rows($west) {
    set row_box [$row getBBox]
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    if {$distance <= 20 * $dbu} {
      lappend rows [list $distance $row]
    }
  }
  set done 0
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set row_y [[$row getBBox] yMin]
    set site [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set first [expr {$row_x + ((max($x_low, $row_x) - $row_x + $site - 1) / $site) * $site}]
    set last [expr {$row_x + ((min($x_high, [[$row getBBox] xMax]) - $width - $row_x) / $site) * $site}]
    if {$west} {
      set step $site
      set x $first
    } else {
      set step [expr {-$site}]
      set x $last
    }
    for {} {$x >= $first && $x <= $last} {incr x $step} {
      set free 1
      foreach taken $strip_used($west,$row_y) {
        lassign $taken taken_low taken_high
        if {$x < $taken_high + $gap && $x + $width + $gap > $taken_low} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend strip_used($west,$row_y) [list $x [expr {$x + $width}]]
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    error "no room beside $port for [$inst getName]"
  }
  incr placed_registers
}
puts "port skid registers beside their pins: $placed_registers"

# Ingress join state in the spine, midway between the link pins (west) and the fabric pins (east).
# The join's take reads the link head's row and the residual head's gamma bit and steers the heads
# of both edges in the same cycle. Left to the placer, the take logic went to the west column, so
# that the residual skid's gamma bit ran about 480 um west and its take 480 um back east (setup
# -49.3 ps, runs/top_closure.rst). Fixed at the die's centre line, each edge is about 300 um away.
# The residual skid's ready and held registers also read the gamma pin, 300 um east, within its
# 550 ps budget: fixed here as well, they missed setup by 72.4 ps at global route, so the placer keeps
# them.
set join_patterns {
  u_ingress/u_*_skid.out_valid* u_ingress/u_link_skid.in_ready* u_ingress/u_part_skid.in_ready*
  u_ingress/u_res_skid.g_skid.skid_valid*
  u_ingress/cooldown* u_ingress/in_use* u_ingress/slot_bank* u_ingress/release_slot* u_ingress/started*
  u_ingress/row_count* u_ingress/beat_count* u_ingress/gamma_hold* u_ingress/gamma_count* u_ingress/bank*
  u_ingress/join_valid* u_ingress/join_gamma_valid*
}
set join_members {}
foreach inst [$block getInsts] {
  if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $join_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend join_members $inst
      break
    }
  }
}

# rows within 8 um of y = 132 um, below the clock trunk in the spine, each register at the free site nearest the centre
# line with its own width left free on both sides
set join_x [expr {([$core xMin] + [$core xMax]) / 2}]
set join_y [expr {round(132.0 * $dbu)}]
set join_reach [expr {12 * $dbu}]
set join_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $join_y)}]
  if {$distance <= 8 * $dbu && [$row_box xMin] <= $join_x - $join_reach && [$row_box xMax] >= $join_x + $join_reach} {
    lappend join_rows [list $distance $row]
  }
}
set join_used {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set inst_box [$inst getBBox]
    if {abs([$inst_box xMin] - $join_x) < $join_reach + 5 * $dbu && abs([$inst_box yMin] - $join_y) < 9 * $dbu} {
      lappend join_used [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax]]
    }
  }
}
foreach inst $join_members {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach entry $join_rows {
    lassign $entry distance row
    set row_y [[$row getBBox] yMin]
    set site [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    for {set offset 0} {$offset <= $join_reach} {incr offset $site} {
      foreach x [list [expr {$join_x - $offset}] [expr {$join_x + $offset}]] {
        set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        set cost [expr {$distance + abs($x - $join_x)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        set free 1
        foreach taken $join_used {
          lassign $taken taken_low taken_y taken_high
          if {$taken_y == $row_y && $x < $taken_high + $width && $x + 2 * $width > $taken_low} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $cost $x $row]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no room in the spine for [$inst getName]"
  }
  lassign $best cost x row
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend join_used [list $x [[$row getBBox] yMin] [expr {$x + $width}]]
}
puts [format "ingress join registers at the centre line: %d, about %.1f um" [llength $join_members] \
  [expr {double($join_x) / $dbu}]]
if {[llength $join_members] < 70} {
  error "ingress join registers: [llength $join_members] found"
}

# Units placed by data flow: the statistic unit east of the egress memories beside the st_* pins, the
# egress gather between its memories, and the fabric skids and write-back in the east column; the spine
# is left to the ingress join and the per-slice registers. Each unit's cells start at the centre of its
# column, and the top's global placement starts from there rather than from a quadratic placement of
# the whole netlist, which drew the reply table and both sums into the west half of the spine. Regions
# would hold them there, but the global placer counts the whole die's macros into each region's area
# (GPL-0304, a negative utilization) and diverges.
set memories {}
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {lappend memories [list [[$inst getBBox] xMin] $inst]}
    arn_slice {lappend slices [list [[$inst getBBox] xMin] $inst]}
  }
}
set memories [lsort -integer -index 0 $memories]
set slices [lsort -integer -index 0 $slices]
set keep_out [expr {2 * $dbu}]
set west_memory_edge [[[lindex $memories 0 1] getBBox] xMax]
set east_memory_edge [[[lindex $memories end 1] getBBox] xMin]
set east_memory_back [[[lindex $memories end 1] getBBox] xMax]
set slice_west_edge [[[lindex $slices 0 1] getBBox] xMin]
set slice_east_edge [[[lindex $slices end 1] getBBox] xMax]
set unit_columns [dict create \
  statistic [list [expr {$east_memory_back + $keep_out}] [expr {$slice_west_edge - $keep_out}]] \
  egress [list [expr {$west_memory_edge + $keep_out}] [expr {$east_memory_edge - $keep_out}]] \
  fabric [list [expr {$slice_east_edge + $keep_out}] [$core xMax]]]
set unit_members [dict create \
  statistic {u_stat/*} \
  egress {u_egress/*} \
  fabric {u_wb/* u_ingress/u_part_skid.* u_ingress/u_res_skid.*}]
# the statistic output skid drives the st_out pins and starts with the rest of the netlist
set unit_exceptions {u_stat/u_out_skid.*}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach name [dict keys $unit_columns] {
  lassign [dict get $unit_columns $name] x_low x_high
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] || [string match $unit_exceptions [$inst getName]]} {
      continue
    }
    foreach pattern [dict get $unit_members $name] {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation [expr {($x_low + $x_high - [[$inst getMaster] getWidth]) / 2}] $centre_y
        $inst setPlacementStatus PLACED
        incr count
        break
      }
    }
  }
  puts [format "unit %s: %d cells start at %.1f um, its column %.1f to %.1f um" $name $count \
    [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}]]
}

write_db $out/3_pdn.odb
