source [file dirname [info script]]/open.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)

# timing from the wires that the ECO stage routed, extracted in a session of their own
read_parasitics $::env(FLOW_SPEF)
proc report_slack {stage} {
  puts "$stage: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, [sta::max_slew_violation_count] pins over the slew limit"
}
report_slack routed

# Setup and slew misses that the ECO's route left are taken up by faster cells of the same
# footprint. A Vt swap keeps every wire, so the extracted parasitics stay valid and nothing is
# routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# slew misses: the driver of each net with a pin over its limit moves one Vt faster, in rounds
proc faster_master {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
    return $faster
  } elseif {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}
foreach round {1 2 3} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set lines [split [sta::redirect_string_end] \n]
  set drivers {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          dict set drivers [[$pin getInst] getName] [$pin getInst]
        }
      }
    }
  }
  set moved 0
  dict for {name cell} $drivers {
    set faster [faster_master [[$cell getMaster] getName]]
    if {$faster ne ""} {
      $cell swapMaster [[ord::get_db] findMaster $faster]
      incr moved
    }
  }
  puts "slew round $round: [dict size $drivers] drivers, $moved faster, [sta::max_slew_violation_count] pins over"
  if {!$moved} {
    break
  }
}
# The resizer stops in the global router's callback (signal 11 in addDirtyNet) unless an incremental
# global route is open, and that route drops the wires of every swapped cell's nets. The swaps are
# therefore made again on a second copy of the routed database, which no router watches.
# Only master changes can be carried to that copy: a pin swap, which the resizer also made under this
# sequence (12 at the top), changed the timing here but not in the written database, whose final
# slack was then 53 ps worse than this stage's own figure.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -sequence vt_swap -skip_pin_swap
# The Vt move may also take a larger cell of the faster Vt (AND5x1 to AND5x2 at the top), which
# would overlap its neighbours; such a cell takes the faster Vt at its own size, or stays as it was.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new || [regsub {_ASAP7_75t_(L|R|SL)$} $old {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $new -> vt
  set same_size [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R|SL)$} $old "_ASAP7_75t_$vt"]]
  $inst swapMaster [expr {$same_size ne "NULL" ? $same_size : [[ord::get_db] findMaster $old]}]
  incr resized
}
puts "cells the Vt move had resized, kept at their size: $resized"
report_slack swapped

# Hold misses are taken up the other way. Each gate on a failing path, from the endpoint back to the
# launching register (a path lists its pins from the endpoint), moves one Vt slower (SLVT to LVT, LVT
# to RVT) where its setup slack leaves 60 ps, in rounds. The 5 ps margin is for the assembled design,
# where hold inside a slice reads a few ps worse than alone.
proc slower_master {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
    return $slower
  } elseif {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}
set setup_reserve 60
set hold_margin 5
foreach round {1 2 3 4} {
  # The pins of every path are taken before any other query, since a slack query or a swap makes
  # the paths found before it stale (an assertion in the timing graph's edge table, or signal 11).
  set paths [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 \
    -endpoint_path_count 1] {[$path_end path] pins}]
  set gates {}
  foreach pins $paths {
    foreach pin [lrange $pins 1 end] {
      if {[get_full_name [$pin instance]] eq ""} {
        break
      }
      set cell [sta::sta_to_db_inst [$pin instance]]
      if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
        break
      }
      if {[$pin is_driver] && [get_property $pin slack_max] >= $setup_reserve} {
        dict set gates [$cell getName] $cell
      }
    }
  }
  set moved 0
  dict for {name cell} $gates {
    set slower [slower_master [[$cell getMaster] getName]]
    if {$slower ne ""} {
      $cell swapMaster [[ord::get_db] findMaster $slower]
      incr moved
    }
  }
  report_slack "hold round $round, $moved gates slower"
  if {!$moved} {
    break
  }
}

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(FLOW_INPUT_DB)
set routed_block [[$routed getChip] getBlock]
set swaps 0
foreach inst [$block getInsts] {
  set routed_inst [$routed_block findInst [$inst getName]]
  if {$routed_inst eq "NULL"} {
    error "[$inst getName] is not in the routed database"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    $routed_inst swapMaster [$routed findMaster $master]
    incr swaps
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    set routed_net [[$routed_inst findITerm [[$pin getMTerm] getName]] getNet]
    if {($net eq "NULL") != ($routed_net eq "NULL") || ($net ne "NULL" && [$net getName] ne [$routed_net getName])} {
      error "[$inst getName]/[[$pin getMTerm] getName] changed its net, which the Vt stage does not carry"
    }
  }
}
if {[llength [$block getInsts]] != [llength [$routed_block getInsts]]} {
  error "the Vt stage added or removed cells, which it does not carry"
}
puts "Vt swaps: $swaps"
odb::write_db $routed $out/5_5_swap.odb
