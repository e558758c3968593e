source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

# the memories come off the clock while the tree is built, because the tree builder gives macros a
# tree of their own that arrives well before the flops; they join the nearest leaf of the register tree after
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend memory_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# every clock gate at triple drive: at single drive the gated branches reached their flops 110 ps after
# the free ones, so the tree builder delayed the whole register tree to match
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$flavour]
  }
}

# clock tree in SLVT buffers, whose lower delay keeps the slice inside its share of the insertion cap
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -balance_levels \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# A macro blocks M1 to M4 and M5 runs north-south, so no slice wire crosses a macro east-west. Registers
# beside a macro on the far side from their leaf buffer get a buffer of their own, because the shared
# leaf net ran 99 um around the register file for registers within 25 um of each other.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach box $macro_boxes {
    if {$driver_y >= [$box yMax] || $driver_y <= [$box yMin]} {
      continue
    }
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {$y < [$box yMax] && $y > [$box yMin] && (($driver_x < [$box xMin] && $x > [$box xMax]) || ($driver_x > [$box xMax] && $x < [$box xMin]))} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set driver_inst [$driver getInst]
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] [$driver_inst getName]_far]
    $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
    set output [odb::dbNet_create $block [$net getName]_far]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    incr split_leaves
    puts "[llength $far] registers of [$net getName] beyond a macro moved to [$buffer getName]"
    break
  }
}
puts "leaves split at a macro: $split_leaves"
detailed_placement

# memories on the nearest leaf of the free tree: a gated leaf would stop their clock, and one memory
# of an earlier run was hung on an accumulator's gated branch
set free_leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend free_leaves $net
  }
}
foreach entry $memory_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net $free_leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $pin_x) + abs($inst_y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free leaf of the clock tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts "[[$pin getInst] getName] on [$best getName], [expr {$best_distance / 1000.0}] um away"
}
detailed_placement

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew

# setup, then hold with margin for the routed parasitics and the flat timing of the assembled design;
# the hold buffers are the platform's delay cells, which its own list bars
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
report_tns -max
report_wns -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/5_1_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $out/5_1_cts_hold.rpt
report_design_area

# the slice tree's mean insertion at the slow corner, which the top's tree is balanced to
set latency [expr {[mean_clock_arrival clk slow] - $::trunk_latency}]
puts "mean insertion of the slice tree [format %.1f $latency] ps"
set file [open $out/5_1_cts_latency.txt w]
puts $file [format %.1f $latency]
close $file

global_connect
write_db $out/5_1_cts.odb
