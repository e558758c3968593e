yosys -import

set design $::env(FLOW_DESIGN)
set out $::env(FLOW_OUT)
# LVT and RVT only: ABC picks SLVT for a third of the cells, so SLVT is left to timing repair
set cell_libs [lsort [glob $::env(FLOW_LIB_DIR)/*_LVT_SS_*.lib $::env(FLOW_LIB_DIR)/*_RVT_SS_*.lib]]
set seq_lib [lindex [glob $::env(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]

# dont_use as the platform, plus DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# cells and macros as black boxes
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set slang_args {}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach module $::env(FLOW_BLACKBOX) {
  lappend slang_args --blackboxed-module $module
}

# rtl
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $design

# black boxes carry no parameters into the netlist, which the timer's reader would refuse
foreach module $::env(FLOW_BLACKBOX) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# The registers of these modules are copies that the floorplan places apart, one set beside each
# slice, so the equal ones must not be merged into one register that drives every slice.
if {[llength $::env(FLOW_SEPARATE_REGISTERS)]} {
  yosys proc
  foreach module $::env(FLOW_SEPARATE_REGISTERS) {
    # the reader names each module after its parameters and instance
    setattr -set keep 1 $module*/t:\$dff
    puts "registers kept apart in $module: [tee -q -s result.string select -count $module*/t:\$dff]"
  }
}

# keep the main units as modules, flatten the small ones
synth -top $design -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell =A:blackbox
keep_hierarchy -min_cost $::env(FLOW_KEEP_COST)
synth -top $design -flatten -run coarse:fine
synth -top $design -noabc -run fine:
chformal -remove
delete t:\$print

# registers named after their outputs
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flip-flops, then logic without an adder map
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script flow/abc_speed.script -D $::env(FLOW_PERIOD_PS) -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
check -assert -mapped

# reports
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
