source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/query.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A buffer of the clock structure at a point in um, driving a new clock net. The buffer is named apart
# from its net, because a cell and a net of one name break the SPEF's pin names and Yosys's netlist reader.
proc clock_buffer {name master x y input} {
  global block db dbu clock_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buf]
  lappend clock_cells $inst
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc box_centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clock arrival at a pin in ps, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  worst_slack -max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated clock at [get_full_name $pin] for $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# loads of a clock net: buffers and clock gates pass the clock on, every other cell is a sink
proc clock_loads {net} {
  set stages {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend stages $iterm
    } else {
      lappend sinks $iterm
    }
  }
  return [list $stages $sinks]
}

# delay missing below a net: the least over its sinks and over every stage below
proc missing_delay {net target} {
  global missing sink_missing
  lassign [clock_loads $net] stages sinks
  set least 1e9
  if {[llength $sinks]} {
    set sum 0.0
    foreach iterm $sinks {
      set missing($iterm) [expr {$target - [clock_arrival [sta_pin $iterm] slow]}]
      set sum [expr {$sum + $missing($iterm)}]
    }
    set least [expr {max(0.0, $sum / [llength $sinks])}]
    set sink_missing($net) $least
  }
  foreach iterm $stages {
    set missing($iterm) [missing_delay [output_net [$iterm getInst]] $target]
    set least [expr {min($least, $missing($iterm))}]
  }
  return $least
}

# A chain of delay buffers ahead of some clock pins on one net, at the centre of their pins. Placed at
# the first pin, the last buffer of a leaf's chain drove 12 registers spread over 73 um, and the far
# one saw 61.8 ps of clock slew at the typical corner against the kit's 60 ps.
proc add_delay {iterms count} {
  global delay_buffer delay_count
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] px py
    lappend xs $px
    lappend ys $py
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  for {set index 0} {$index < $count} {incr index} {
    set output [clock_buffer clk_delay_$delay_count $delay_buffer $x $y [[lindex $iterms 0] getNet]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    incr delay_count
  }
}


# Each stage gets the delay that its whole subtree lacks, less what its parent has, in whole steps.
# Sinks beside stages get a chain of their own, and so does a sink a whole step earlier than the rest
# of its net, because some leaf nets run over 100 um.
proc pad_tree {net steps} {
  global missing sink_missing delay_step
  lassign [clock_loads $net] stages sinks
  if {[llength $sinks]} {
    set own [expr {int(round($sink_missing($net) / $delay_step))}]
    if {[llength $stages] && $own > $steps} {
      add_delay $sinks [expr {$own - $steps}]
    }
    set own [expr {max($own, $steps)}]
    foreach iterm $sinks {
      set extra [expr {int(floor($missing($iterm) / $delay_step)) - $own}]
      if {$extra > 0} {
        add_delay [list $iterm] $extra
      }
    }
  }
  foreach iterm $stages {
    # nothing clocked below
    if {$missing($iterm) >= 1e9} {
      continue
    }
    set own [expr {int(round($missing($iterm) / $delay_step))}]
    if {$own > $steps} {
      add_delay [list $iterm] [expr {$own - $steps}]
    }
    pad_tree [output_net [$iterm getInst]] [expr {max($own, $steps)}]
  }
}

# min, mean and max arrival over a list of pins at one corner
proc arrival_range {pins corner} {
  set times {}
  foreach pin $pins {
    lappend times [clock_arrival $pin $corner]
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

# clock pins of the top's own registers on one clock, the macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# objects of the trunk
set slices [instances_of arn_slice]
set memories [instances_of fakeram_256x128]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set axi_port [$block findBTerm axi_clk]
set axi_net [$axi_port getNet]

set slice_pins {}
set centre_x 0.0
set centre_y 0.0
foreach slice $slices {
  set pin [$slice findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$slice getName]/clk is not on clk"
  }
  lappend slice_pins $pin
  lassign [pin_location $pin] x y
  set centre_x [expr {$centre_x + $x / [llength $slices]}]
  set centre_y [expr {$centre_y + $y / [llength $slices]}]
}
lassign [box_centre [$clock_port getBBox]] port_x port_y

# trunk and tree cells
set trunk_buffer BUFx16f_ASAP7_75t_SL
set leaf_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# longest trunk segment, and the distance of the first and last buffers from the pins they serve
set trunk_step 50.0
set pin_gap 3.0

# sinks leave the port net; the memories wait off the clock until the register tree is built
set memory_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $memories} {
    lappend memory_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } elseif {$inst ni $slices} {
    lappend flop_pins $iterm
  }
  $iterm disconnect
}
puts "clk sinks: [llength $slice_pins] slices, [llength $flop_pins] flops, [llength $gate_pins] clock gates, [llength $memory_pins] memories"

# trunk from the port down the channel to the centre of the slice array
set clock_cells {}
set top_y [expr {$port_y - $pin_gap}]
set segments [expr {int(ceil(($top_y - $centre_y) / $trunk_step))}]
set net [clock_buffer clk_trunk_0 $trunk_buffer $centre_x $top_y $clock_net]
for {set index 1} {$index <= $segments} {incr index} {
  set y [expr {$top_y - ($top_y - $centre_y) * $index / $segments}]
  set net [clock_buffer clk_trunk_$index $trunk_buffer $centre_x $y $net]
}
set centre_net $net

# an H from the centre to the four slice pins: equal arms along the spine, then equal legs to each pin
foreach pin $slice_pins {
  lassign [pin_location $pin] x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  if {![info exists arm($side)]} {
    set arm_segments [expr {int(ceil(abs($x - $centre_x) / $trunk_step))}]
    set net $centre_net
    for {set index 1} {$index <= $arm_segments} {incr index} {
      set arm_x [expr {$centre_x + ($x - $centre_x) * $index / $arm_segments}]
      set net [clock_buffer clk_${side}_$index $trunk_buffer $arm_x $centre_y $net]
    }
    set arm($side) $net
  }
  set leg_y [expr {$y + ($centre_y > $y ? $pin_gap : -$pin_gap)}]
  $pin connect [clock_buffer clk_[[$pin getInst] getName] $leaf_buffer $x $leg_y $arm($side)]
}

# Taps of the top's own registers, one for the free flops and one for the clock gates in each column,
# so that each tree can be delayed to the slice flops' arrival on its own. The spine's taps stand at
# the centre; the west and east columns' taps at the end of a branch along the spine to their sinks.
# From taps at the centre alone, the tree reached the statistic unit in the west column at up to
# 627 ps, and the register target rose to 604 ps, over the insertion cap.
set slice_west 1e9
set slice_east -1e9
foreach slice $slices {
  set box [$slice getBBox]
  set slice_west [expr {min($slice_west, double([$box xMin]) / $dbu)}]
  set slice_east [expr {max($slice_east, double([$box xMax]) / $dbu)}]
}
proc sink_column {iterm} {
  global slice_west slice_east
  set x [lindex [pin_location $iterm] 0]
  expr {$x < $slice_west ? "west" : ($x > $slice_east ? "east" : "spine")}
}
foreach column {west spine east} {
  set column_flops($column) {}
  set column_gates($column) {}
}
foreach iterm $flop_pins {
  lappend column_flops([sink_column $iterm]) $iterm
}
foreach iterm $gate_pins {
  lappend column_gates([sink_column $iterm]) $iterm
}
set free_taps {}
set gate_taps {}
foreach column {west spine east} {
  set sinks [concat $column_flops($column) $column_gates($column)]
  if {![llength $sinks]} {
    continue
  }
  set root $centre_net
  set tap_x $centre_x
  if {$column ne "spine"} {
    set tap_x [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [pin_location $iterm] 0}]] / [llength $sinks]}]
    set steps [expr {int(ceil(abs($tap_x - $centre_x) / $trunk_step))}]
    for {set index 1} {$index <= $steps} {incr index} {
      set root [clock_buffer clk_branch_${column}_$index $trunk_buffer \
        [expr {$centre_x + ($tap_x - $centre_x) * $index / $steps}] [expr {$centre_y + 3.0}] $root]
    }
  }
  set suffix [expr {$column eq "spine" ? "" : "_$column"}]
  set free_tap [clock_buffer clk_tap_free$suffix $tap_buffer $tap_x [expr {$centre_y + 1.0}] $root]
  set gate_tap [clock_buffer clk_tap_gated$suffix $tap_buffer $tap_x [expr {$centre_y - 1.0}] $root]
  foreach iterm $column_flops($column) {
    $iterm connect $free_tap
  }
  foreach iterm $column_gates($column) {
    $iterm connect $gate_tap
  }
  lappend free_taps $free_tap
  lappend gate_taps $gate_tap
  puts "$column: [llength $column_flops($column)] flops, [llength $column_gates($column)] clock gates, taps at [format %.1f $tap_x] um"
}

# axi_clk tap beside its port
set axi_pins [$axi_net getITerms]
foreach iterm $axi_pins {
  $iterm disconnect
}
lassign [box_centre [$axi_port getBBox]] axi_x axi_y
set axi_tap [clock_buffer axi_clk_tap $tap_buffer $axi_x [expr {$axi_y - $pin_gap}] $axi_net]
foreach iterm $axi_pins {
  $iterm connect $axi_tap
}


# Clock gates at triple drive and in SLVT. At single drive the gated branches lag the free ones, and
# a gate leads its registers by its own delay and the tree below it, which its enable check loses.
set gate_swaps 0
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  if {[regexp {^ICGx[12]_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_SL]
    incr gate_swaps
  }
}
puts "clock gates moved to ICGx3 in SLVT: $gate_swaps"

# the trunk is legalized and held before the trees grow around it
detailed_placement
set trunk_cells $clock_cells
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
puts "trunk and tap buffers: [llength $trunk_cells]"

# Trees on the taps and on every gated net, in SLVT buffers. The names are joined, since the tree
# builder splits the list itself and the escaped brackets must reach it unquoted. Without a buffer
# every 50 um, the gated tap's net to the east column ran 400 um from one buffer and took 107 ps,
# and the latest registers reached 603 ps.
set tree_nets [concat $free_taps $gate_taps [list $axi_tap]]
foreach iterm $gate_pins {
  lappend tree_nets [output_net [$iterm getInst]]
}
# the trees keep the default width and spacing: with the tree builder's wide rules on 616 nets the
# global route fell back one net at a time and its congestion rounds ran for over 50 minutes
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -buf_list $tree_buffers \
  -root_buf $tap_buffer -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load -distance_between_buffers 50 -apply_ndr none
detailed_placement
set_propagated_clock [all_clocks]

# Repeaters on long tree segments. The tree builder left one buffer of the free tree driving two
# leaves in the west column 250 um away, whose registers reached 781 ps before any padding, so a
# tree buffer that drives another stage more than 80 um away gets a repeater every 50 um on the way.
set long_segments {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  foreach iterm [lindex [clock_loads $net] 0] {
    lassign [pin_location $iterm] load_x load_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$length > 80.0} {
      lappend long_segments $net $iterm $driver_x $driver_y $load_x $load_y $length
    }
  }
}
set repeaters 0
foreach {net iterm driver_x driver_y load_x load_y length} $long_segments {
  set steps [expr {int(ceil($length / 50.0))}]
  set input $net
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set input [clock_buffer clk_repeat_$repeaters $trunk_buffer [expr {$driver_x + $fraction * ($load_x - $driver_x)}] \
      [expr {$driver_y + $fraction * ($load_y - $driver_y)}] $input]
    incr repeaters
  }
  $iterm disconnect
  $iterm connect $input
  puts "[[$iterm getInst] getName]: [expr {$steps - 1}] repeaters over [format %.1f $length] um"
}
puts "tree repeaters: $repeaters"
detailed_placement

# Repeaters to far sinks. The tree builder spreads the sinks of a gated net over its whole span (the
# partial skid's head registers lie 117 to 432 um apart) and left some 100 um from their leaf buffer.
# A sink 40 um or more from its leaf gets repeaters at most 40 um apart, so that the padding below
# balances it; a buffer added beside it after routing came late by up to 109 ps and broke hold.
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] load_x load_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$length >= 40.0} {
      lappend far_sinks $net $iterm $driver_x $driver_y $load_x $load_y $length
    }
  }
}
set far_repeaters 0
foreach {net iterm driver_x driver_y load_x load_y length} $far_sinks {
  set steps [expr {max(2, int(ceil($length / 40.0)))}]
  set input $net
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set input [clock_buffer clk_repeat_$repeaters $trunk_buffer [expr {$driver_x + $fraction * ($load_x - $driver_x)}] \
      [expr {$driver_y + $fraction * ($load_y - $driver_y)}] $input]
    incr repeaters
    incr far_repeaters
  }
  $iterm disconnect
  $iterm connect $input
  puts "[[$iterm getInst] getName]: [expr {$steps - 1}] repeaters to a sink [format %.1f $length] um from its leaf"
}
puts "far sinks: [expr {[llength $far_sinks] / 7}], repeaters: $far_repeaters"
detailed_placement

# Memories on a leaf buffer of their own beside the clock pin, fed from the net that feeds the free
# leaf nearest the pin; a gated leaf would stop them with its enable. Hung on that leaf itself, a
# memory's pin 100 um down the column stretched the leaf net, and three registers on it read 60.5 ps
# of clock slew at the typical corner against the kit's 60 (runs/top_closure.rst).
set free_leaves {}
set pending $free_taps
while {[llength $pending]} {
  set pending [lassign $pending net]
  lassign [clock_loads $net] stages sinks
  if {[llength $sinks]} {
    lappend free_leaves $net
  }
  foreach iterm $stages {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [output_net [$iterm getInst]]
    }
  }
}
foreach pin $memory_pins {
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
          set best_leaf [$iterm getInst]
        }
      }
    }
  }
  # the pins are on the memory's west edge, so the buffer stands 3 um west of its pin
  set memory_name [[$pin getInst] getName]
  set memory_leaf [clock_buffer clk_memory_[string map {/ _ . _} $memory_name] [[$best_leaf getMaster] getName] \
    [expr {double($pin_x) / $dbu - 3.0}] [expr {double($pin_y) / $dbu}] [[$best_leaf findITerm A] getNet]]
  $pin connect $memory_leaf
  puts "$memory_name on a buffer fed from [[[$best_leaf findITerm A] getNet] getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from [$best getName]"
}
detailed_placement
estimate_parasitics -placement

# The balance is judged with the clock wires on M6. Against the extracted wires of a routed top, the M5
# model read the trunk 15 to 21 ps late at the slice pins and the top's registers 24 ps late on
# average, and M6 read them within 6 and 2 ps.
set_wire_rc -clock -layer M6

# The target is the later of the slice flops' arrival (trunk to the slice pin and the slice's own tree)
# and the top's own registers, taken at the 99th percentile so that no single branch sets it. Padding
# only adds delay, so a target below the top's late branches leaves them late; the arms of the H are
# delayed instead when the top is the later.
set slice_latency [expr {[info exists ::env(FLOW_SLICE_LATENCY_PS)] ? $::env(FLOW_SLICE_LATENCY_PS) : 280.0}]
set delay_step 22.0
set delay_count 0
set arm_roots [list [[$block findInst clk_west_1_buf] findITerm A] [[$block findInst clk_east_1_buf] findITerm A]]
foreach round {1 2} {
  estimate_parasitics -placement
  set trunk_arrival [lindex [arrival_range [lmap pin $slice_pins {sta_pin $pin}] slow] 1]
  set natural [lsort -real [lmap pin [register_clock_pins clk] {clock_arrival $pin slow}]]
  set late [lindex $natural [expr {int(0.99 * ([llength $natural] - 1))}]]
  puts [format "round %d: slice flops %.1f ps (trunk %.1f), top registers %.1f to %.1f ps, 99th percentile %.1f ps" \
    $round [expr {$trunk_arrival + $slice_latency}] $trunk_arrival [lindex $natural 0] [lindex $natural end] $late]
  set steps [expr {int(round(($late - $trunk_arrival - $slice_latency) / $delay_step))}]
  if {$steps <= 0} {
    break
  }
  foreach iterm $arm_roots {
    add_delay [list $iterm] $steps
  }
  detailed_placement
}
set trunk_arrival [lindex [arrival_range [lmap pin $slice_pins {sta_pin $pin}] slow] 1]
set target [expr {max($trunk_arrival + $slice_latency, $late)}]
puts "trunk [format %.1f $trunk_arrival] ps, slice tree $slice_latency ps, register target [format %.1f $target] ps"

# padding to the target in rounds, since each delay buffer changes the loads around it; one step is a
# delay buffer behind a single clock pin at the slow corner
foreach round {1 2 3} {
  estimate_parasitics -placement
  set roots {}
  foreach tap [concat $free_taps $gate_taps [list $axi_tap]] {
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [[$iterm getInst] findITerm A]
      }
    }
    set missing($root) [missing_delay $tap $target]
    lappend roots $tap $root
  }
  foreach {tap root} $roots {
    set steps [expr {int(round($missing($root) / $delay_step))}]
    add_delay [list $root] $steps
    pad_tree $tap $steps
  }
  detailed_placement
  puts "round $round: $delay_count delay buffers"
}

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# the built tree before any repair, for a restart and for the record
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/5_1_cts_tree_setup.rpt
write_db $out/5_1_cts_tree.odb

# Scan nets at the slice pins, which the top alone does not see against the slice's budget. A scan
# input that runs over 150 um from its driver gets a repeater midway: u_slice1's scan_in[2] hung 330 um
# from the top's scan_in[3] buffer and read 769.2 ps in flat timing against its 760 ps budget. A scan
# exit whose next flop stands within 40 um gets a delay cell before that flop: u_slice3's scan_out[3]
# reached a flop 10 um away and read -73.3 ps early against -70 ps (runs/top_closure.rst).
set scan_repeaters 0
set scan_delays 0
set scan_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arn_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match scan_* $name] || $name eq "scan_en"} {
      continue
    }
    lassign [pin_location $iterm] pin_x pin_y
    if {[string match scan_in* $name]} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [pin_location $driver] driver_x driver_y
      set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
      if {$length <= 150.0} {
        continue
      }
      set loads [list $iterm]
      set master BUFx12f_ASAP7_75t_SL
      set x [expr {($pin_x + $driver_x) / 2}]
      set y [expr {($pin_y + $driver_y) / 2}]
      set label scan_repeat_$scan_repeaters
      incr scan_repeaters
    } else {
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "arn_slice"} {
          lassign [pin_location $other] load_x load_y
          if {abs($pin_x - $load_x) + abs($pin_y - $load_y) < 40.0} {
            lappend loads $other
          }
        }
      }
      if {![llength $loads]} {
        continue
      }
      lassign [pin_location [lindex $loads 0]] x y
      set master HB4xp67_ASAP7_75t_R
      set label scan_delay_$scan_delays
      set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      incr scan_delays
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${label}_buf]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $label]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lappend scan_cells $buffer
    puts [format "%s/%s: %s over %.1f um" [$inst getName] $name $master $length]
  }
}
puts "scan repeaters: $scan_repeaters, scan delay cells: $scan_delays"
global_connect

# Kept from the setup repair's buffer removal, which took out the first repeater on the estimated
# wires and left the net at 704 ps of slew after global route. Set only after global_connect, which
# skips cells that are not to be touched and would leave their supply pins open.
foreach buffer $scan_cells {
  $buffer setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# Electrical and setup repair. The test controls are released while repair_design buffers their nets,
# as in placement, and repair_design runs again because setup repair strips buffers from long nets.
# Clock gates are not cloned, because a clone's test enable joins the held scan_en net unbuffered.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_gate_cloning
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# Hold with margin for the routed parasitics and the flat timing of the assembled design, mended
# with the platform's delay cells alone. With the plain buffers free, the resizer took BUFx2 (13 ps at
# the fast corner) for all 11,657 hold cells, about three on each input port bit; one HB4xp67 gives
# 34 ps for 1.4 times the area, and the same repair then needed 5,505 cells.
set delay_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_dont_use {BUF*_ASAP7_75t_*}
unset_dont_use $delay_cells
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before_hold}]"

# Input ports against the assembled design's clock. The port budgets count from the mean clock
# arrival at the registers, which at the top alone are its own 16,281 and in the assembled design the
# slices' 14,504 flops as well, clocked about 40 ps earlier. That mean came 19.3 ps earlier at the slow
# corner, and hold from the input ports read up to 13.3 ps short in flat timing (runs/top_closure.rst).
# The paths from the input ports are mended once more with 15 ps more margin; every other path is
# excluded from this pass by a hold false path, which is removed after it. So are the 512 fabric data
# bits: their 550 ps budget leaves no room at the slow corner for a second delay cell (120 ps there),
# and with 35 ps of margin the residual skid's head registers missed setup by up to 30.4 ps, while
# none of those bits missed hold in flat timing.
set internal_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend internal_outputs [sta_pin $iterm]
      }
    }
  }
}
set registers [all_registers]
set fabric_data [get_ports {fab_part_data[*] fab_res_data[*]}]
set_false_path -hold -from $registers
set_false_path -hold -through $internal_outputs
set_false_path -hold -from $fabric_data
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 30 -max_buffer_percent 30
puts "port hold buffers: [expr {[llength [$block getInsts]] - $cells_before_hold}]"
unset_path_exceptions -hold -from $registers
unset_path_exceptions -hold -through $internal_outputs
unset_path_exceptions -hold -from $fabric_data
unset_dont_use {BUF*_ASAP7_75t_*}
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# registers on port paths
set port_inputs {}
foreach port [all_inputs] {
  if {![string match scan_* [get_name $port]] && [get_name $port] ni {clk axi_clk test_mode}} {
    lappend port_inputs [sta::get_port_pin_error pin $port]
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend port_outputs [sta::get_port_pin_error pin $port]
  }
}
set port_registers {}
foreach pin [concat [sta::find_fanout_pins $port_inputs 1 1 0 0 0 0] [sta::find_fanin_pins $port_outputs 1 1 0 0 0 0]] {
  dict set port_registers [get_name [$pin instance]] 1
}

# insertion at both corners
set lines {}
foreach corner $corners {
  foreach clock {clk axi_clk} {
    set pins [register_clock_pins $clock]
    lassign [arrival_range $pins $corner] low mean high
    set port_pins {}
    foreach pin $pins {
      if {[dict exists $port_registers [get_name [$pin instance]]]} {
        lappend port_pins $pin
      }
    }
    lassign [arrival_range $port_pins $corner] port_low port_mean port_high
    lappend lines [format "%-5s %-8s %5d registers  min %6.1f  mean %6.1f  max %6.1f ps;  %4d on port paths  %+6.1f to %+6.1f ps from the mean" \
      $corner $clock [llength $pins] $low $mean $high [llength $port_pins] [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
  }
  foreach pin $slice_pins {
    lappend lines [format "%-5s %-8s slice pin %s  %6.1f ps" $corner clk [[$pin getInst] getName] [clock_arrival [sta_pin $pin] $corner]]
  }
}
foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  lappend lines [format "%-16s %-22s at %7.2f %7.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
lappend lines "target [format %.1f $target] ps, trunk [llength $trunk_cells], delay buffers $delay_count, SLVT cells $slvt of [llength [$block getInsts]]"
set report [open $out/5_1_cts_clock.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# timing at both corners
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

global_connect
write_db $out/5_1_cts.odb
