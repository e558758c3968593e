source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set failures {}

# constraints: any warning while reading, such as a name that matches nothing, is an error
tee -quiet -variable sdc_messages [list read_sdc $::env(FLOW_CHECK_SDC)]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint constrained, no loop, no clock missing
tee -quiet -variable setup_messages [list check_setup -verbose]
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup: [string trim $setup_messages]"
}

# macros placed inside the core, on the grid, in a legal orientation and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] - 100 || [$box yMin] < [$core yMin] - 100 ||
      [$box xMax] > [$core xMax] + 100 || [$box yMax] > [$core yMax] + 100} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# cells are not on their rows until detailed placement, so the grid is checked alone here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] check(s) failed"
}
puts "checks passed: sdc, check_setup, [llength $macros] macros, supplies"
