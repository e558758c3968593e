source [file dirname [info script]]/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable comes from the port; the clock gates already take it as their test enable
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN becomes SDFH of the same drive and flavour; until the chains are stitched by location
# each flop shifts into itself from its own QN, which adds no cell and only a short hold path
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  }
}
foreach entry $flops {
  lassign $entry inst scan_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops]"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "$left flip-flops have no scan twin"
}
report_design_area
write_db $out/2_scan.odb
