source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/fill.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set top_layer $::env(FLOW_TOP_LAYER)

# timing from the routed wires, extracted in a session of their own
read_parasitics $::env(FLOW_SPEF)

# scan_en is held at 0 here but timed in shift, where it may switch at the tester's clock edge; no
# earlier stage repairs its hold, and the slice's tree reached the control registers 20 ps early at
# the fast corner after the clock stage, so it is released and given the shift set's early delay
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay {*}[at_mean_arrival clk] -min $::env(FLOW_SCAN_ENABLE_MIN) $scan_enable

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# the fanout count crashes this OpenSTA build (CheckFanouts::check) on the routed slice, so fanout
# is left to repair_design and reported at the final stage
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "routed: setup [format %.2f [sta::time_sta_ui $setup_slack]] ps, hold [format %.2f [sta::time_sta_ui $hold_slack]] ps, $electrical electrical violations"

# nets that the route left with a marker are routed again as well
set marked {}
set markers [open $out/5_3_route_drc.rpt]
foreach line [split [read $markers] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marked [$net getName] $net
      }
    }
  }
}
close $markers
puts "nets with a marker: [dict size $marked]"

# a register that the tree builder left on a branch net sees the slew of the whole branch, so it
# moves to the nearest leaf buffer of that branch, one buffer later
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set registers {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      continue
    } elseif {[string match *clkbuf* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$pin getMTerm] getName] eq "CLK"} {
      lappend registers $pin
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach pin $registers {
    set location [[$pin getInst] getLocation]
    set nearest ""
    foreach leaf $leaves {
      set distance [expr {abs([lindex [$leaf getLocation] 0] - [lindex $location 0]) + abs([lindex [$leaf getLocation] 1] - [lindex $location 1])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set leaf_net [[$nearest getFirstOutput] getNet]
    puts "[[$pin getInst] getName]: clock from [$net getName] to [$leaf_net getName]"
    $pin disconnect
    $pin connect $leaf_net
    dict set marked [$net getName] $net
    dict set marked [$leaf_net getName] $leaf_net
    incr moved
  }
}

# A register far from its leaf buffer sees the slew of the whole leaf net: a leaf of the top's
# gated partial skid spread its 13 registers over 178 um and reached 128.8 ps at the typical corner.
# Such a register moves to the nearest leaf of the same tree where that one stands at most half as
# far. A tree here is what the tree builder grew below one gate or tap, without the delay chains,
# so that the register keeps its gate and its padding.
set dbu [$block getDbUnitsPerMicron]
proc distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  expr {abs($first_x - $second_x) + abs($first_y - $second_y)}
}
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}
proc tree_root {net} {
  while {[set driver [net_driver $net]] ne "" && [string match clkbuf_* [$driver getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } else {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $leaves
}
set far_moves {}
set far_buffers {}
set trees {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf [net_driver $net]
  if {$leaf eq "" || ![string match clkbuf_leaf_* [$leaf getName]]} {
    continue
  }
  set root [tree_root [[$leaf findITerm A] getNet]]
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [tree_leaves $root]
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [[$pin getMTerm] getName] ne "CLK"} {
      continue
    }
    set own [distance [$pin getInst] $leaf]
    if {$own < 30 * $dbu} {
      continue
    }
    set nearest ""
    foreach other [dict get $trees [$root getName]] {
      set other_distance [distance [$pin getInst] $other]
      if {$other ne $leaf && ($nearest eq "" || $other_distance < $best)} {
        set nearest $other
        set best $other_distance
      }
    }
    if {$nearest ne "" && 2 * $best <= $own} {
      lappend far_moves $pin $net [[$nearest getFirstOutput] getNet]
    } elseif {$own >= 60 * $dbu} {
      lappend far_buffers $pin $net
    }
  }
}
foreach {pin net leaf_net} $far_moves {
  puts "[[$pin getInst] getName]: clock from [$net getName] to [$leaf_net getName]"
  $pin disconnect
  $pin connect $leaf_net
  dict set marked [$net getName] $net
  dict set marked [$leaf_net getName] $leaf_net
  incr moved
}
puts "registers moved to another leaf: [llength [lmap {pin net leaf_net} $far_moves {set pin}]]"

# nothing to mend: the routed database goes on as it is
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && ![dict size $marked] && ![llength $far_buffers]} {
  write_db $out/5_4_eco.odb
  exit
}

# Cells before the change, so that only the nets of new, resized, moved or reconnected cells are
# routed again. A pin swap changes no cell, so each pin's net is compared too: the wires of a gate
# whose inputs the repair had swapped were kept, and its input read 205 ps at the final stage. A Vt
# swap keeps the footprint and every pin, so its wires stay.
proc footprint {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    lappend pins [[$pin getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [$inst getLocation] [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getOrient] $pins
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
remove_fillers
global_route -start_incremental

# A register 60 um or more from its leaf, with no leaf of its tree near, gets a buffer of its own
# beside it, which the legalization below places. The buffers are made inside the incremental route,
# which then routes their nets; made before it, 14 of 26 such nets at the top were left open.
set far_index 0
foreach {pin net} $far_buffers {
  set register [$pin getInst]
  set name clk_far_$far_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${name}_buf]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  puts "[$register getName]: clock through ${name}_buf on [$net getName]"
  dict set marked [$net getName] $net
  incr far_index
}
repair_design -slew_margin $::env(FLOW_SLEW_MARGIN)
# no cell grows, so that the unchanged cells can stay locked around the new ones: a cell sized up in
# place overlaps its neighbours, and moving the grown cells to legal sites left the router's first
# pass with 9,575 violations against 2,717
repair_timing -setup -repair_tns 100 -max_passes 5 -sequence unbuffer,vt_swap,swap,buffer,clone,split
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# the margin covers the assembled design, where hold inside a slice reads a few ps worse
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# cells that kept their place and width stay where they are while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 1] eq [lindex [footprint $inst] 1]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells

set changed $marked
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [footprint $inst]} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
# cells whose pins had no access point in an earlier round of this stage (mk/flow.mk repeats it)
set access_file $out/5_4_eco_access.txt
if {[file exists $access_file]} {
  set names [open $access_file]
  foreach name [split [string trim [read $names]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$access_file: no cell $name"
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  close $names
}
puts "nets to route again: [dict size $changed]"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set_thread_count $::env(FLOW_THREADS)
# the routed database is nearly clean, so the repair is bounded: a marker that survives 20 passes
# is left for the record rather than chased for the full 64. The router can stop on a pin without
# an access point (DRT-1231) on a net that the repair did not touch; that pin's cell is then listed,
# and the next round of this stage routes all its nets again.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1} message]
set route_output [utl::teeStringEnd]
if {$failed} {
  set names [open $access_file a]
  foreach line [lsort -unique [regexp -all -inline -- {Pin \S+ does not have access point} $route_output]] {
    regexp {Pin (\S+) does} $line -> pin_name
    puts $names [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  }
  close $names
  error $message
}
global_connect
write_db $out/5_4_eco.odb
