# instances of one master, in dictionary order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# signal ports whose names match one of the patterns, in dictionary order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# a placement keep-out of the given width around every macro, for pin access and hold buffers
proc fence_macros {halo} {
  set block [ord::get_db_block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
  }
}

# the signal ports not yet given a place
proc ports_left {placed} {
  set left {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      lappend left [$bterm getName]
    }
  }
  return $left
}

# pin groups along one edge, in the given order, each given a length in proportion to its pins
proc share_edge {edge low high groups} {
  upvar placed placed
  set total 0
  foreach group $groups {
    incr total [llength [ports_matching $group]]
  }
  set position $low
  foreach group $groups {
    set names [ports_matching $group]
    set span [expr {($high - $low) * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $position]-[format %.3f [expr {$position + $span}]]
    lappend placed {*}$names
    set position [expr {$position + $span}]
  }
}
