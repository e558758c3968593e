# Density and hold cells of a top database: cell area in 5 um bins over the placement rows, by column
# of the floorplan, and the hold cells by the class of the path that they mend.
# usage: DENSITY_DB=build/leoben_arn/5_2_grt.odb openroad -no_init -exit scripts/top_density.tcl
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]

# columns from the macros: west of the slices, the spine and channel between them, east of them
set slice_low 1e12
set slice_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "arn_slice"} {
    set box [$inst getBBox]
    set slice_low [expr {min($slice_low, [$box xMin])}]
    set slice_high [expr {max($slice_high, [$box xMax])}]
    lappend slice_boxes [list [$box yMin] [$box yMax]]
  }
}
set ys [lsort -integer [concat {*}$slice_boxes]]
set spine_low [lindex $ys 3]
set spine_high [lindex $ys 4]
proc column {x y} {
  global slice_low slice_high spine_low spine_high
  if {$x < $slice_low} { return west }
  if {$x >= $slice_high} { return east }
  if {$y >= $spine_low && $y < $spine_high} { return spine }
  return other
}

# site area of the rows in each bin, and cell area; fill, decap and taps are left out
set sites [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] / $bin * $bin}]} {$x < [$box xMax]} {incr x $bin} {
    set low [expr {max($x, [$box xMin])}]
    set high [expr {min($x + $bin, [$box xMax])}]
    dict incr sites "$x [expr {[$box yMin] / $bin * $bin}]" [expr {($high - $low) * ([$box yMax] - [$box yMin]) / 1000}]
  }
}
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] ||
      [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin * $bin}] [expr {[$box yMin] / $bin * $bin}]"
  dict incr cells $key [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1000}]
}
set fill [dict create]
dict for {key area} $sites {
  if {$area < 0.5 * $bin * $bin / 1000} {
    continue
  }
  lassign $key x y
  set used [expr {[dict exists $cells $key] ? double([dict get $cells $key]) / $area : 0.0}]
  dict lappend fill [column $x $y] $used
}
puts "column   bins   mean   90th   99th    max  bins over 80%"
foreach name {west spine other east} {
  if {![dict exists $fill $name]} {
    continue
  }
  set values [lsort -real [dict get $fill $name]]
  set count [llength $values]
  set over 0
  foreach value $values {
    if {$value > 0.8} {
      incr over
    }
  }
  puts [format "%-7s %5d %5.1f%% %5.1f%% %5.1f%% %5.1f%% %5d" $name $count [expr {100.0 * [tcl::mathop::+ {*}$values] / $count}] \
    [expr {100.0 * [lindex $values [expr {int(0.9 * ($count - 1))}]]}] [expr {100.0 * [lindex $values [expr {int(0.99 * ($count - 1))}]]}] \
    [expr {100.0 * [lindex $values end]}] $over]
}

# hold cells: the chain of hold cells back to its driver and forward to its loads; input port
# buffers count with their port
proc is_hold {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}
proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "arn_slice"} { return slice }
  if {[string match fakeram* $master]} { return memory }
  return cell
}
proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] == $output && ([$iterm isOutputSignal] || [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc chain_source {inst} {
  while 1 {
    set net [pin_net $inst 0]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inst [$driver getInst]
    if {[regexp {^input[0-9]+$} [$inst getName]] || [is_hold $inst]} {
      continue
    }
    return [list [kind $inst] "[$inst getName]/[[$driver getMTerm] getName]"]
  }
}
proc chain_load {inst} {
  while 1 {
    set net [pin_net $inst 1]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        if {![is_hold $load]} {
          return [list [kind $load] "[$load getName]/[[$iterm getMTerm] getName]"]
        }
        set next $load
      }
    }
    set inst $next
  }
}
set classes [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  dict incr masters [[$inst getMaster] getName]
  lassign [chain_source $inst] source_kind source
  lassign [chain_load $inst] load_kind load
  if {$source_kind eq "port"} {
    set class [expr {[string match scan_* $source] ? "scan input ports" : "input ports to their registers"}]
  } elseif {$source_kind eq "slice"} {
    set class "slice outputs into the top"
  } elseif {$load_kind eq "slice"} {
    set class "top registers into slice inputs"
  } elseif {$source_kind eq "memory"} {
    set class "egress memory outputs"
  } elseif {$load_kind eq "memory"} {
    set class "top registers into the egress memories"
  } elseif {$load_kind eq "port"} {
    set class "top registers to output ports"
  } elseif {[string match */SI $load]} {
    set class "scan paths between top registers"
  } else {
    set class "functional paths between top registers"
  }
  dict incr classes $class
}
puts "\nhold cells by path class"
set total 0
foreach class [lsort [dict keys $classes]] {
  puts [format "%6d  %s" [dict get $classes $class] $class]
  incr total [dict get $classes $class]
}
puts [format "%6d  in all: %s" $total $masters]
