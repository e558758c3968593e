set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set_thread_count 4

# design
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}

# timing libraries, one scene for each corner
source $platform/liberty_suppressions.tcl
set corners $::env(FLOW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [lsort [glob $::env(FLOW_LIB_DIR)/asap7sc7p5t_*_${tag}_*.lib]] {
    read_liberty {*}$corner_args $lib
  }
  foreach lib $::env(FLOW_MACRO_LIBS_[string toupper $corner]) {
    read_liberty {*}$corner_args $lib
  }
}

if {![info exists ::env(FLOW_INPUT_DB)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_DESIGN)
}

# cells the flow never adds
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# wire models; clock nets are estimated on M5, which the trees use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# routing layers of the level, once it has tracks: up to M5 in the slice and M7 in the top,
# with M1 for cell pins; the clock nets above the leaves are kept from M4 up, since the wire
# model above is M5 and a top branch routed on M3 took 275 ps
if {[ord::get_db_block] ne "NULL" && [llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-$::env(FLOW_TOP_LAYER) -clock M4-$::env(FLOW_TOP_LAYER)
}

if {[info exists ::env(FLOW_SDC)] && [ord::get_db_block] ne "NULL"} {
  read_sdc $::env(FLOW_SDC)
}

# fill every empty site, decoupling capacitance first
set fill_cells {}
foreach size {10 6 4 2 1} {
  lappend fill_cells DECAPx${size}_ASAP7_75t_L
}
lappend fill_cells FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# extracted parasitics for every corner, since the kit has one set of rules
proc read_parasitics {spef} {
  foreach corner $::env(FLOW_CORNERS) {
    set corner_args [expr {[llength $::env(FLOW_CORNERS)] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$corner_args $spef
  }
}
