# one corner per session, because with several loaded the fast model takes the slow clock-to-output
set ::slice_timing_model 1
source [file dirname [info script]]/open.tcl
set corner $::env(FLOW_CORNERS)
set views $::env(FLOW_VIEWS)

# the routed parasitics, or the placement's estimate before routing, with the clock tree as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# scan_en is timed at the top in shift, so the model carries its checks; held at 0 as in the functional
# set, the pin would get none, and the top's functional set holds it at 0 as well
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${::env(FLOW_DESIGN)}_$corner -cell_name $::env(FLOW_DESIGN) \
  $views/${::env(FLOW_DESIGN)}_$corner.lib

# mean insertion of the slice tree behind an ideal clock pin, which the top's tree is balanced to;
# with the SDC's driver on the clock port it read 33 ps more after the clock stage and 24 ps more
# routed than the tree has behind the top's trunk
if {$corner eq "slow"} {
  set file [open $views/${::env(FLOW_DESIGN)}_latency.txt w]
  puts $file [format %.1f [expr {[mean_clock_arrival clk] - $::trunk_latency}]]
  close $file
}
if {$corner eq "slow"} {
  set lef $views/$::env(FLOW_DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # blockages over the whole outline, because the occupied box grows with the routing by a
  # fraction of a row, and the top is placed with the clock stage's abstract
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set file [open $lef]
  set text [read $file]
  close $file
  set obs_start [string first "  OBS" $text]
  set head [string range $text 0 [expr {$obs_start - 1}]]
  set tail [string range $text $obs_start end]
  regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $tail $outline tail

  # Supply straps as pieces of ten rows. The top's IR analysis puts a block's current at the centre of
  # each of its supply shapes, so whole straps took the slice's 48 mW in one row across its middle,
  # while the straps take their current from the rails in every row. The joints lie half a piece off
  # the strap ends, which puts them between the top's M6 straps in all four orientations; a joint
  # under an M6 strap costs that crossing its vias.
  set piece 5400
  set lines {}
  set pin ""
  foreach line [split $head "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set low [expr {round($y1 * 1000)}]
      set high [expr {round($y2 * 1000)}]
      set joints {}
      for {set y [expr {$low + $piece / 2}]} {$y <= $high - $piece / 2} {incr y $piece} {
        lappend joints $y
      }
      foreach start [concat $low $joints] end [concat $joints $high] {
        lappend lines [format "%sRECT  %s %.3f %s %.3f ;" $indent $x1 [expr {$start / 1000.0}] $x2 [expr {$end / 1000.0}]]
      }
      continue
    }
    lappend lines $line
  }
  set head [join $lines "\n"]

  set file [open $lef w]
  puts -nonewline $file $head$tail
  close $file
}
