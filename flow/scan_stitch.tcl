source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# move a pin to another net, and drop the net it leaves if nothing else is on it
proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  $iterm connect $net
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# port at the root of a clock net, through clock gates and buffers; empty for a net made by logic
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set source [driver $net]
  if {$root eq "" && $source ne ""} {
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  set clock_roots($name) $root
  return $root
}

# one scan path through the buffers of a net, up to a block pin or an output port
proc follow {net} {
  set buffers {}
  while 1 {
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    set sinks [loads $net]
    if {[llength $ports] && ![llength $sinks]} {
      return [list port [lindex $ports 0] $buffers $net]
    }
    if {[llength $ports] || [llength $sinks] > 1} {
      error "scan net [$net getName] branches"
    }
    if {![llength $sinks]} {
      return [list open "" $buffers $net]
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      set net [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      return [list block $sink $buffers $net]
    } else {
      error "scan net [$net getName] reaches [$inst getName]"
    }
  }
}

# the scan chains of a hardened block, from its own stitching
proc block_chains {master} {
  global out
  set file [file join [expr {[info exists ::env(FLOW_BLOCK_DIR)] ? $::env(FLOW_BLOCK_DIR) : [file dirname $out]}] \
    $master scan_chains.txt]
  set chains {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 3 && [string is integer [lindex $words 1]]} {
      dict lappend chains [lindex $words 0] [lindex $words 2]
    }
  }
  close $channel
  return $chains
}

# flops by clock; a reset pipeline registers its input in stage[0], which must not end a chain
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "clock of [$inst getName] is not traced to a port"
  }
  dict lappend flops $root $inst
  if {[regexp {(^|[./])stage\\?\[0\\?\]($|\$)} [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
puts "synchronizer first stages: [lsort $first_stages]"

# port pairs, and the block chains that each pair already passes
set chains {}
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL"} {
    error "scan_in\[$chain\] has no scan_out\[$chain\]"
  }
  set segments {}
  set buffers {}
  set clock ""
  lassign [follow [$bterm getNet]] kind pin path
  lappend buffers {*}$path
  while {$kind eq "block"} {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^scan_in\[([0-9]+)\]$} [[$pin getMTerm] getName] -> index]} {
      error "scan_in\[$chain\] reaches pin [[$pin getMTerm] getName] of [$inst getName]"
    }
    if {![info exists block_data($master)]} {
      set block_data($master) [block_chains $master]
    }
    if {![dict exists $block_data($master) $index]} {
      error "the scan chains of $master have no chain $index"
    }
    lappend segments [list $inst $index]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [clock_root $net] in [dict keys $flops]} {
        set clock [clock_root $net]
      }
    }
    set exit_pin [$inst findITerm "scan_out\[$index\]"]
    lassign [follow [$exit_pin getNet]] kind pin path
    lappend buffers {*}$path
  }
  if {$kind eq "port" && $pin ne $output} {
    error "scan_in\[$chain\] ends at [$pin getName]"
  }
  set entry ""
  set exit ""
  if {[llength $segments]} {
    lassign [lindex $segments 0] inst index
    set entry [$inst findITerm "scan_in\[$index\]"]
    lassign [lindex $segments end] inst index
    set exit [$inst findITerm "scan_out\[$index\]"]
  } else {
    lappend free $chain
  }
  dict set chains $chain [dict create input $bterm output $output segments $segments buffers $buffers \
    clock $clock entry $entry exit $exit]
}
set chains [dict create {*}[lsort -integer -stride 2 -index 0 $chains]]
set free [lsort -integer $free]

# block flops of each chain, in shift order
foreach chain [dict keys $chains] {
  set names {}
  foreach segment [dict get $chains $chain segments] {
    lassign $segment inst index
    set master [[$inst getMaster] getName]
    foreach name [dict get $block_data($master) $index] {
      lappend names [$inst getName]/$name
    }
  }
  dict set chains $chain block_flops $names
}

# the free pairs go to the clocks that no block chain carries
set open_clocks {}
foreach clock [lsort [dict keys $flops]] {
  set carried 0
  dict for {chain data} $chains {
    if {[dict get $data clock] eq $clock} {
      set carried 1
    }
  }
  if {!$carried} {
    lappend open_clocks $clock
  }
}
if {[llength $free] && [llength $open_clocks] == 1} {
  foreach chain $free {
    dict set chains $chain clock [lindex $open_clocks 0]
  }
} elseif {[llength $open_clocks] == [llength $free]} {
  foreach chain $free clock $open_clocks {
    dict set chains $chain clock $clock
  }
} else {
  error "free scan ports $free do not match the clocks $open_clocks"
}

# own flops of each chain, so that the chains of one clock are equal to within one flop
foreach clock [dict keys $flops] {
  set members {}
  set total [llength [dict get $flops $clock]]
  dict for {chain data} $chains {
    if {[dict get $data clock] eq $clock} {
      lappend members [list $chain [llength [dict get $data block_flops]]]
      incr total [llength [dict get $data block_flops]]
    }
  }
  set members [lsort -integer -decreasing -index 1 $members]
  while {[llength $members]} {
    set level [expr {$total / [llength $members]}]
    lassign [lindex $members 0] chain fixed
    if {$fixed <= $level} break
    dict set chains $chain capacity 0
    incr total -$fixed
    set members [lrange $members 1 end]
  }
  set extra [expr {$total - $level * [llength $members]}]
  foreach member $members {
    lassign $member chain fixed
    dict set chains $chain capacity [expr {$level - $fixed + ([incr extra -1] >= 0)}]
  }
}

# where each chain meets its own flops: the block pins, or the ports for a free chain
dict for {chain data} $chains {
  if {[dict get $data entry] ne ""} {
    set anchor [pin_centre [dict get $data entry]]
  } else {
    set anchor [centre [dict get $data input]]
  }
  dict set chains $chain anchor $anchor
}

# split flops between chains by location: chains with anchors apart are cut along the wider spread,
# chains that share an anchor take fans of equal count around it
proc split_flops {items members} {
  global chains dbu
  if {[llength $members] == 1} {
    return [dict create [lindex $members 0] $items]
  }
  set xs {}
  set ys {}
  foreach chain $members {
    lassign [dict get $chains $chain anchor] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  if {max($spread_x, $spread_y) > 20 * $dbu} {
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set order {}
    foreach chain $members {
      lappend order [list $chain [lindex [dict get $chains $chain anchor] $axis]]
    }
    set members [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
    foreach item $items {
      lappend keyed [list $item [lindex [centre $item] $axis]]
    }
  } else {
    set mean_x [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
    set mean_y [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]
    foreach item $items {
      lassign [centre $item] x y
      lappend keyed [list $item [expr {atan2($y - $mean_y, $x - $mean_x)}]]
    }
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr {[llength $members] / 2}]
  set count 0
  foreach chain [lrange $members 0 $half-1] {
    incr count [dict get $chains $chain capacity]
  }
  set first [lmap entry [lrange $keyed 0 $count-1] {lindex $entry 0}]
  set second [lmap entry [lrange $keyed $count end] {lindex $entry 0}]
  return [dict merge [split_flops $first [lrange $members 0 $half-1]] [split_flops $second [lrange $members $half end]]]
}

# index along a Hilbert curve on a grid of 2^16 cells
proc hilbert {x y} {
  set index 0
  for {set size 32768} {$size > 0} {set size [expr {$size / 2}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# a short closed tour through the points, which starts at point 0: Hilbert order, then 2-opt moves
# among the eight nearest neighbours of each point
proc tour {points} {
  set count [llength $points]
  if {$count < 4} {
    set order {}
    for {set i 0} {$i < $count} {incr i} {
      lappend order $i
    }
    return $order
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - $low_x, [tcl::mathfunc::max {*}$ys] - $low_y, 1)}]
  set keyed {}
  for {set i 0} {$i < $count} {incr i} {
    set gx [expr {int(65535.0 * ([lindex $xs $i] - $low_x) / $span)}]
    set gy [expr {int(65535.0 * ([lindex $ys $i] - $low_y) / $span)}]
    lappend keyed [list $i [hilbert $gx $gy]]
  }
  set order [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]

  # nearest neighbours from a grid of buckets of about four points; once eight are found one more
  # ring is searched, since a point in it can be nearer than one in a corner of the last
  set cell [expr {max(1, int(sqrt(double($span) * $span / $count) * 2))}]
  for {set i 0} {$i < $count} {incr i} {
    lappend buckets([expr {int(([lindex $xs $i] - $low_x) / $cell)}],[expr {int(([lindex $ys $i] - $low_y) / $cell)}]) $i
  }
  set rings [expr {$span / $cell + 2}]
  set near {}
  for {set i 0} {$i < $count} {incr i} {
    set bx [expr {int(([lindex $xs $i] - $low_x) / $cell)}]
    set by [expr {int(([lindex $ys $i] - $low_y) / $cell)}]
    set found {}
    set last $rings
    for {set ring 0} {$ring <= $last} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          set key [expr {$bx + $dx}],[expr {$by + $dy}]
          if {max(abs($dx), abs($dy)) == $ring && [info exists buckets($key)]} {
            lappend found {*}$buckets($key)
          }
        }
      }
      if {[llength $found] > 8} {
        set last [expr {min($last, $ring + 1)}]
      }
    }
    set ranked {}
    foreach j $found {
      if {$j != $i} {
        lappend ranked [list $j [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j])}]]
      }
    }
    lappend near [lmap entry [lrange [lsort -integer -index 1 $ranked] 0 7] {lindex $entry 0}]
  }

  set position [lrepeat $count 0]
  for {set p 0} {$p < $count} {incr p} {
    lset position [lindex $order $p] $p
  }
  set queue $order
  set queued [lrepeat $count 1]
  while {[llength $queue]} {
    set a [lindex $queue end]
    set queue [lreplace $queue end end]
    lset queued $a 0
    set ax [lindex $xs $a]
    set ay [lindex $ys $a]
    foreach step {1 -1} {
      set pa [lindex $position $a]
      set b [lindex $order [expr {($pa + $step + $count) % $count}]]
      set ab [expr {abs($ax - [lindex $xs $b]) + abs($ay - [lindex $ys $b])}]
      set moved 0
      foreach c [lindex $near $a] {
        set ac [expr {abs($ax - [lindex $xs $c]) + abs($ay - [lindex $ys $c])}]
        if {$ac >= $ab} break
        set pc [lindex $position $c]
        set d [lindex $order [expr {($pc + $step + $count) % $count}]]
        if {$d == $a || $c == $b} continue
        set gain [expr {$ab + abs([lindex $xs $c] - [lindex $xs $d]) + abs([lindex $ys $c] - [lindex $ys $d]) - $ac
          - abs([lindex $xs $b] - [lindex $xs $d]) - abs([lindex $ys $b] - [lindex $ys $d])}]
        if {$gain <= 0} continue
        # forward, a b .. c d becomes a c .. b d; backward, d c .. b a becomes d b .. c a
        if {$step == 1} {
          set from [expr {($pa + 1) % $count}]
          set to $pc
        } else {
          set from $pc
          set to [expr {($pa - 1 + $count) % $count}]
        }
        set length [expr {($to - $from + $count) % $count + 1}]
        if {2 * $length > $count} {
          set next_from [expr {($to + 1) % $count}]
          set to [expr {($from - 1 + $count) % $count}]
          set from $next_from
          set length [expr {$count - $length}]
        }
        for {set k 0} {$k < $length / 2} {incr k} {
          set i [expr {($from + $k) % $count}]
          set j [expr {($to - $k + $count) % $count}]
          set u [lindex $order $i]
          set v [lindex $order $j]
          lset order $i $v
          lset order $j $u
          lset position $v $i
          lset position $u $j
        }
        foreach node [list $a $b $c $d] {
          if {![lindex $queued $node]} {
            lappend queue $node
            lset queued $node 1
          }
        }
        set moved 1
        break
      }
      if {$moved} break
    }
  }
  set start [lindex $position 0]
  return [concat [lrange $order $start end] [lrange $order 0 $start-1]]
}

set own [dict create]
foreach clock [dict keys $flops] {
  set members {}
  dict for {chain data} $chains {
    if {[dict get $data clock] eq $clock} {
      lappend members $chain
    }
  }
  set own [dict merge $own [split_flops [dict get $flops $clock] $members]]
}

proc allowed_tail {step} {
  global first_stages
  return [expr {$step eq "block" || [$step getName] ni $first_stages}]
}

# flops of a chain by clock net, which before the tree is the output of their clock gate
proc clock_groups {items} {
  set groups [dict create]
  foreach inst $items {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return [dict values $groups]
}

# order of each chain: a tour through its port, its block path and the flops of each clock gate,
# then a tour through each gate's flops, turned so that no synchronizer first stage drives the
# output port
# neighbours under one gate share the tree down to its leaves; with one tour through all flops, 6,200
# scan inputs of the top failed hold after its clock stage, between gates whose trees part near the
# root and carry 5% of derate each
set plan {}
dict for {chain data} $chains {
  set items [expr {[dict exists $own $chain] ? [dict get $own $chain] : {}}]
  set groups [clock_groups $items]
  set points [list [centre [dict get $data input]]]
  if {[dict get $data entry] ne ""} {
    lappend points [pin_centre [dict get $data entry]]
  }
  set skip [llength $points]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend points [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  set order {}
  set position [lindex $points 0]
  foreach index [lrange [tour $points] 1 end] {
    if {$index < $skip} {
      lappend order block
      set position [pin_centre [dict get $data exit]]
      continue
    }
    set group [lindex $groups $index-$skip]
    set local [list $position]
    foreach inst $group {
      lappend local [centre $inst]
    }

    # the gate's tour is opened at its longest step and entered at the end nearer the chain
    set cycle [lmap member [lrange [tour $local] 1 end] {lindex $group $member-1}]
    set count [llength $cycle]
    set cut 0
    set longest -1
    for {set i 0} {$i < $count} {incr i} {
      set step [distance [centre [lindex $cycle $i]] [centre [lindex $cycle [expr {($i + 1) % $count}]]]]
      if {$step > $longest} {
        set longest $step
        set cut $i
      }
    }
    set path [concat [lrange $cycle $cut+1 end] [lrange $cycle 0 $cut]]
    if {[distance $position [centre [lindex $path end]]] < [distance $position [centre [lindex $path 0]]]} {
      set path [lreverse $path]
    }
    lappend order {*}$path
    set position [centre [lindex $order end]]
  }
  if {![allowed_tail [lindex $order end]]} {
    set order [lreverse $order]
  }
  set last [llength $order]
  while {$last > 0 && ![allowed_tail [lindex $order $last-1]]} {
    incr last -1
  }
  if {$last == 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lrange $order 0 $last-2] [lrange $order $last end] [list [lindex $order $last-1]]]

  # The block's exit feeds the chain's own flop nearest to it. The slice's scan output budget holds
  # in the functional mode too, and the tour, which sees the block only at its entry, had sent one
  # exit to the output port 130 um away (592 ps against 350 in flat timing).
  set exit_index [lsearch -exact $order block]
  if {$exit_index >= 0} {
    set exit_point [pin_centre [dict get $data exit]]
    set nearest -1
    for {set i 0} {$i < [llength $order]} {incr i} {
      set step [lindex $order $i]
      if {$step eq "block" || [$step getName] in $first_stages} continue
      set gap [distance $exit_point [centre $step]]
      if {$nearest < 0 || $gap < $nearest_gap} {
        set nearest $i
        set nearest_gap $gap
      }
    }
    if {$nearest >= 0 && $nearest != $exit_index + 1} {
      set flop [lindex $order $nearest]
      set order [lreplace $order $nearest $nearest]
      set order [linsert $order [expr {[lsearch -exact $order block] + 1}] $flop]
    }
    if {$nearest >= 0} {
      puts [format "chain %d: block exit to %s, %.1f um" $chain [[lindex $order [lsearch -exact $order block]+1] getName] \
        [expr {double($nearest_gap) / $dbu}]]
    }
    set last [llength $order]
    while {![allowed_tail [lindex $order $last-1]]} {
      incr last -1
    }
    set order [concat [lrange $order 0 $last-2] [lrange $order $last end] [list [lindex $order $last-1]]]
  }
  dict set plan $chain $order
}

# remove the ties and the buffers on the scan paths, which repair rebuilds after stitching
set removed 0
dict for {chain data} $chains {
  foreach inst [dict get $data buffers] {
    incr removed
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  set output [dict get $data output]
  set net [$output getNet]
  set source [driver $net]
  if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$source getInst]
      incr removed
    } else {
      $source disconnect
    }
  }
}
puts "buffers and ties removed from the scan ports: $removed"

# connect each chain from its input port to its output port
set report {}
set total_wire 0
dict for {chain data} $chains {
  set input [dict get $data input]
  set output [dict get $data output]
  set net [$input getNet]
  set position [centre $input]
  set wire 0
  set names {}
  foreach step [dict get $plan $chain] {
    if {$step eq "block"} {
      set entry [dict get $data entry]
      reconnect $entry $net
      incr wire [distance $position [pin_centre $entry]]
      set position [pin_centre [dict get $data exit]]
      set net [[dict get $data exit] getNet]
      lappend names {*}[dict get $data block_flops]
    } else {
      reconnect [$step findITerm SI] $net
      incr wire [distance $position [centre $step]]
      set position [centre $step]
      set net [[$step findITerm QN] getNet]
      lappend names [$step getName]
    }
  }
  set old [$output getNet]
  if {$old ne $net} {
    $output connect $net
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  incr wire [distance $position [centre $output]]
  incr total_wire $wire
  set own_count [expr {[llength $names] - [llength [dict get $data block_flops]]}]
  puts [format "chain %d on %s: %d flops (%d own), wire %.0f um" $chain [dict get $data clock] [llength $names] \
    $own_count [expr {double($wire) / $dbu}]]
  lappend report "$chain scan_in [$input getName]"
  set index 0
  foreach name $names {
    lappend report "$chain $index $name"
    incr index
  }
  lappend report "$chain scan_out [$output getName]"
}

# every flop must now shift from its predecessor
set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr unstitched
  }
}
if {$unstitched} {
  error "$unstitched scan flops are left on their own output"
}

puts [format "%d chains, %d flops, wire %.0f um" [dict size $chains] [expr {[llength $report] - 2 * [dict size $chains]}] \
  [expr {double($total_wire) / $dbu}]]

set channel [open $out/scan_chains.txt w]
puts $channel [join $report "\n"]
close $channel
write_db $out/4_2_stitch.odb
