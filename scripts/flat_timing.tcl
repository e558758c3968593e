proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set out [setting FLAT_OUT build/flat]
set estimate [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
file mkdir $out
set report_file $out/${mode}_$corner.rpt
set summary_file $out/${mode}_$corner.summary
set report [open $report_file w]
set results {}

# limits of the specification
set insertion_limit {clk 595 axi_clk 714}
set skew_limit 100

proc note {text} {
  puts $::report $text
  puts $text
}

proc result {status item value limit {where ""}} {
  lappend ::results [list $status $item $value $limit $where]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc finish {} {
  result INFO "run time" "[format %.0f [elapsed_run_time]] s" ""
  set failed 0
  set text "flat timing of leoben_arn, mode $::mode, corner $::corner\n"
  foreach line $::results {
    lassign $line status item value limit where
    if {$status eq "FAIL"} {
      set failed 1
    }
    append text [format "%-5s %-30s %12s %12s  %s\n" $status $item $value $limit $where]
  }
  append text "FLAT TIMING [expr {$failed ? "FAIL" : "PASS"}]"
  set summary [open $::summary_file w]
  puts $summary $text
  close $summary
  close $::report
  puts $text
  exit $failed
}

# inputs
set inputs [dict create \
  "slice netlist" [setting FLAT_SLICE_NETLIST] \
  "top netlist" [setting FLAT_TOP_NETLIST] \
  "top constraints" [setting FLAT_SDC] \
  "slice constraints" [setting FLAT_SLICE_SDC]]
if {!$estimate} {
  dict set inputs "slice parasitics" [setting FLAT_SLICE_SPEF]
  dict set inputs "top parasitics" [setting FLAT_TOP_SPEF]
}
set corner_tag [expr {[dict exists {slow SS fast FF} $corner] ? [dict get {slow SS fast FF} $corner] : "none"}]
set libraries [lsort [glob -nocomplain [setting FLAT_LIB_DIR]/asap7sc7p5t_*_${corner_tag}_*.lib]]
set macro_libraries [setting FLAT_MACRO_LIBS]
set missing {}
dict for {name path} $inputs {
  if {$path eq "" || ![file readable $path]} {
    lappend missing "$name ($path)"
  }
}
foreach path $macro_libraries {
  if {![file readable $path]} {
    lappend missing "memory library ($path)"
  }
}
if {![llength $libraries]} {
  lappend missing "cell libraries of corner $corner in [setting FLAT_LIB_DIR]"
}
if {![llength $macro_libraries]} {
  lappend missing "memory libraries"
}
if {[llength $missing]} {
  result FAIL inputs "missing" "" [join $missing ", "]
  finish
}
result PASS inputs "[expr {[dict size $inputs] + [llength $libraries] + [llength $macro_libraries]}] files" ""

if {[catch {

# libraries of the corner; a clock gate held open by case analysis (SE in shift) passes no rising
# edge, because its falling arc's condition disables the default arc, so that condition is dropped
# from a copy of each sequential library, as signoff does; each run writes its own copies, since
# runs side by side in one folder read each other's half-written files
suppress_msg 1212
set library_copies $out/liberty_${::mode}_$::corner
file mkdir $library_copies
foreach path $libraries {
  if {[string match *_SEQ_* [file tail $path]]} {
    set text [read [set channel [open $path]]]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set path $library_copies/[file tail $path]
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $path
}
set cell_libraries [get_libs *]
foreach path $macro_libraries {
  read_liberty $path
}
set macros {}
foreach library [get_libs *] {
  if {$library ni $cell_libraries} {
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend macros [get_name $cell]
    }
  }
}

# both levels, linked flat; the tap cells have no timing view and stay black boxes, and any other
# cell without one, or a port that the slice lacks, fails
suppress_msg 199
with_output_to_variable link_text {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design leoben_arn
}
puts $report $link_text
set link_warnings [lsearch -all -inline -regexp [split $link_text \n] {^Warning (?!198:)}]
result [expr {[llength $link_warnings] ? "FAIL" : "PASS"}] "link" [llength $link_warnings] 0 \
  "warnings [lrange $link_warnings 0 2]"
set unmodelled {}
set physical 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set connected 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      set connected 1
    }
  }
  $pins finish
  if {$connected} {
    lappend unmodelled "[get_full_name $instance] ([get_name [$instance cell]])"
  } else {
    incr physical
  }
}
note "leaf instances without a timing view and without connections (taps): $physical"
result [expr {[llength $unmodelled] ? "FAIL" : "PASS"}] "cells modelled" [llength $unmodelled] 0 \
  "connected cells without a timing view [lrange $unmodelled 0 4]"
set slices [lsort [lmap cell [get_cells -filter "ref_name == arn_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
  error "no instance of arn_slice in leoben_arn"
}
note "slice instances: $slices"
note "leaf instances: [sta::network_leaf_instance_count]"

# parasitics, the slice's once for each instance
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $::slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}
if {$estimate} {
  result FAIL parasitics "none" "" "development run without SPEF, wires not timed"
} else {
  read_parasitics
  with_output_to_variable annotation_text {
    report_parasitic_annotation -report_unannotated
  }
  puts $report $annotation_text
  set unannotated {}
  set partial 0
  foreach line [split $annotation_text \n] {
    if {[regexp {^Found (\d+) partially} $line -> count]} {
      set partial $count
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::get_port_pin_error pin $name]
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      lappend unannotated $name
    }
  }
  set missing_nets [expr {[llength $unannotated] + $partial}]
  result [expr {$missing_nets ? "FAIL" : "PASS"}] parasitics "$missing_nets" 0 \
    "loaded nets without or with part of their parasitics [lrange $unannotated 0 4]"
}

# constraints; a built tree is timed propagated, and the port delays follow its mean arrival
if {!$estimate} {
  set ::clock_tree_built 1
}
with_output_to_variable sdc_text {
  read_sdc $::env(FLAT_SDC)
}
puts $report $sdc_text
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_text \n] {^Warning}]
result INFO "constraint warnings" [llength $sdc_warnings] "" [lrange $sdc_warnings 0 1]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# the mean arrival that the constraints asked for fixed each net's reduced model, which the port
# loads set after it do not reach until the parasitics are read again
if {!$estimate} {
  set_propagated_clock [all_clocks]
  read_parasitics
}
# the slice's register file has only a typical view; the slice's own set derates it by 10%, and
# the top's set names only the egress memories
set register_files [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_files]} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late -cell_delay 1.10 $register_files
}

# slice budgets, from the slice's set of the same mode
set slice_sdc [read [set channel [open $::env(FLAT_SLICE_SDC)]]]
close $channel
# the data ports share one budget, and the scan ports have a budget of their own in each mode
foreach name {input_max input_min output_max output_min scan_input_max scan_input_min scan_output_max scan_output_min} {
  if {![regexp -line "^set $name (-?\[0-9.\]+)" $slice_sdc -> value]} {
    error "no $name in $::env(FLAT_SLICE_SDC)"
  }
  set budget($name) $value
}
# scan_en has bounds of its own in the modes that time it
foreach name {scan_enable_max scan_enable_min} {
  if {[regexp -line "^set $name (-?\[0-9.\]+)" $slice_sdc -> value]} {
    set budget($name) $value
  }
}
# port groups of the budget table
proc port_group {name} {
  set port [lindex [split $name /] end]
  foreach {group patterns} {
    reset {rst_n} ingress {in_valid in_peer* in_part* in_res* in_slot* in_last} "ingress ready" {in_ready}
    "gamma write" {gw_*} write-back {wb_*} statistic {sq_*} "rescale command" {sc_*} "normalized output" {nm_*}
    "scan enable" {scan_en} "scan input" {scan_in*} "scan output" {scan_out*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other
}
proc dict_get_default {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}
set group_worst [dict create]
proc port_budget {pin name} {
  set port [lindex [split [get_full_name $pin] /] end]
  if {$port eq "scan_en"} {
    set name [string map {input scan_enable} $name]
    if {![info exists ::budget($name)]} {
      error "scan_en is timed in this mode, but $::env(FLAT_SLICE_SDC) sets no $name"
    }
    return $::budget($name)
  }
  set prefix [expr {[string match scan_* $port] ? "scan_" : ""}]
  return $::budget($prefix$name)
}
foreach check {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$check (\[0-9.\]+)" $slice_sdc -> uncertainty($check)]} {
    error "no $check uncertainty in $::env(FLAT_SLICE_SDC)"
  }
}
note "slice budgets: input $budget(input_min) to $budget(input_max) ps, output $budget(output_min) to $budget(output_max) ps"
note "slice scan budgets: input $budget(scan_input_min) to $budget(scan_input_max) ps, output $budget(scan_output_min) to $budget(scan_output_max) ps"

# timing by path group
sta::find_requireds
note "\nworst slack by path group, mode $mode, corner $corner"
note [format "%-16s %-6s %10s %12s %10s" group check "wns (ps)" "tns (ps)" violations]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach {side check} {max setup min hold} {
    set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
      continue
    }
    set slack [[lindex $worst 0] slack]
    set failing [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set count 0
    foreach end $failing {
      if {[$end slack] < 0} {
        set total [expr {$total + [$end slack]}]
        incr count
      }
    }
    note [format "%-16s %-6s %10s %12s %10d" $group $check [ps $slack] [ps $total] $count]
    if {$group in [lmap clock [all_clocks] {get_name $clock}]} {
      result [expr {$slack >= 0 ? "PASS" : "FAIL"}] "$check $group" "[ps $slack] ps" ">= 0" \
        "$count endpoints, tns [ps $total] ps"
    } elseif {$slack < 0} {
      result FAIL "$check $group" "[ps $slack] ps" ">= 0" "$count endpoints"
    }
  }
}
foreach clock [all_clocks] {
  foreach check {setup hold} {
    if {![llength [lsearch -all -index 1 $results "$check [get_name $clock]"]]} {
      result FAIL "$check [get_name $clock]" "untimed" ">= 0" "no path ends on this clock"
    }
  }
}

puts $report "\nworst paths"
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}
}
puts $report $paths

# clock arrival at every flop of both levels, midway between early and late, memories and clock
# gates left out; every flop must see its active edge
set arrivals [::clock_arrival::latencies $macros]
set reached {}
dict for {clock pins} $arrivals {
  dict for {pin scenes} $pins {
    dict set reached $pin 1
  }
}
set flops 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_name [[$pin instance] cell]] in $macros || [::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
    continue
  }
  incr flops
  if {![dict exists $reached $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
result [expr {[llength $unclocked] ? "FAIL" : "PASS"}] "clocked flops" [llength $unclocked] 0 \
  "of $flops flop clock pins, without their active edge [lrange $unclocked 0 4]"

# ideal clocks have no tree to measure, and the budgets then count from the clock edge
set mean_arrival {}
if {$estimate} {
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach level [concat all top $slices] {
      dict set mean_arrival $clock $level 0.0
    }
    result FAIL "insertion $clock" "ideal" "<= [dict get $insertion_limit $clock]" "no tree, not measured"
    result FAIL "skew $clock" "ideal" "<= $skew_limit" "no tree, not measured"
  }
} else {
  note "\nclock arrival at the flops, mode $mode, corner $corner"
  note [format "%-10s %-10s %8s %10s %10s %10s %10s" clock level flops "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![dict exists $arrivals $clock]} {
      result FAIL "insertion $clock" "none" "<= [dict get $insertion_limit $clock]" "no flop reached"
      result FAIL "skew $clock" "none" "<= $skew_limit" "no flop reached"
      continue
    }
    set levels [dict create all {}]
    dict for {pin scenes} [dict get $arrivals $clock] {
      set time [lindex $scenes 1]
      set name [get_full_name $pin]
      dict lappend levels all [list $time $name]
      set level top
      foreach slice $slices {
        if {[string first $slice/ $name] == 0} {
          set level $slice
        }
      }
      dict lappend levels $level [list $time $name]
    }
    dict for {level entries} $levels {
      set entries [lsort -real -index 0 $entries]
      set times [lmap entry $entries {lindex $entry 0}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set mean_arrival $clock $level $mean
      note [format "%-10s %-10s %8d %10s %10s %10s %10s" $clock $level [llength $times] [ps [lindex $times 0]] \
        [ps $mean] [ps [lindex $times end]] [ps [expr {[lindex $times end] - [lindex $times 0]}]]]
      if {$level eq "all"} {
        lassign [lindex $entries 0] earliest earliest_pin
        lassign [lindex $entries end] latest latest_pin
      }
    }
    set limit [dict get $insertion_limit $clock]
    set insertion [expr {$latest * 1e12}]
    set skew [expr {($latest - $earliest) * 1e12}]
    result [expr {$insertion <= $limit ? "PASS" : "FAIL"}] "insertion $clock" "[format %.1f $insertion] ps" \
      "<= $limit" $latest_pin
    result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "skew $clock" "[format %.1f $skew] ps" \
      "<= $skew_limit" "$earliest_pin to $latest_pin"
  }
}

# slice ports against the budget of the slice's set; see the budget document for the reading of a
# budget at a pin of the assembled design
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
set setup_margin [sta::time_ui_sta $uncertainty(setup)]
set hold_margin [sta::time_ui_sta $uncertainty(hold)]
set lines {}
set untimed {}
set unconstrained 0
foreach slice $slices {
  set reference [dict get $mean_arrival clk $slice]
  foreach item {"input late" "input early" "output late" "output early"} {
    set worst_margin($slice,$item) {}
  }
  set iterator [[sta::find_instance $slice] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set name [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if {[$pin net] eq "NULL"} {
      lappend lines [format "%-28s %-6s open" $name $direction]
      continue
    }
    set leaves [expr {$direction eq "input" ? [sta::net_load_pins [$pin net]] : [sta::net_driver_pins [$pin net]]}]
    set leaves [lmap leaf $leaves {
      if {[string first $slice/ [get_full_name $leaf]] != 0} continue
      set leaf
    }]
    if {![llength $leaves]} {
      lappend lines [format "%-28s %-6s no cell inside" $name $direction]
      continue
    }
    set outside [expr {$direction eq "input" ? [sta::net_driver_pins [$pin net]] : [sta::net_load_pins [$pin net]]}]
    set outside [lmap leaf $outside {
      if {[string first $slice/ [get_full_name $leaf]] == 0} continue
      set leaf
    }]
    if {![llength $outside]} {
      lappend lines [format "%-28s %-6s %s" $name $direction [expr {$direction eq "input" ? "undriven" : "no load outside"}]]
      continue
    }
    if {[lsearch -exact [lmap leaf $leaves {sta::is_clock $leaf}] 1] >= 0} {
      lappend lines [format "%-28s %-6s clock" $name $direction]
      continue
    }
    if {[sta::pin_sim_logic_value [lindex $leaves 0]] in {0 1}} {
      lappend lines [format "%-28s %-6s constant" $name $direction]
      continue
    }

    # arrival and required of the data launched by clk at the cells next to the pin
    set late {}
    set early {}
    set setup_slack {}
    set hold_slack {}
    foreach leaf $leaves {
      set vertex [lindex [$leaf vertices] 0]
      foreach transition {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> launch] || $launch ne "clk"} {
              continue
            }
            # a path that no check ends is unconstrained in this mode and has no finite required time
            if {abs([$path required]) > 1.0} {
              continue
            }
            set time [expr {$direction eq "input" ? [$path arrival] : [$path required]}]
            if {$side eq "max"} {
              lappend late $time
              lappend setup_slack [$path slack]
            } else {
              lappend early $time
              lappend hold_slack [$path slack]
            }
          }
          $paths finish
        }
      }
    }

    # external delay at the pin, counted from the mean clock arrival at the instance's flops
    if {![llength $late] && ![llength $early]} {
      lappend lines [format "%-28s %-6s unconstrained" $name $direction]
      incr unconstrained
      continue
    }
    set row [format "%-28s %-6s" $name $direction]
    set failed 0
    foreach side {late early} {
      set times [set $side]
      if {![llength $times]} {
        append row [format " %9s %7s %8s" untimed "" ""]
        lappend untimed "$name $side"
        continue
      }
      if {$direction eq "input"} {
        set external [expr {$side eq "late" ? [tcl::mathfunc::max {*}$times] - $reference \
                                            : [tcl::mathfunc::min {*}$times] - $reference}]
        set allowed [port_budget $pin [expr {$side eq "late" ? "input_max" : "input_min"}]]
      } else {
        set external [expr {$side eq "late" ? $reference + $period - $setup_margin - [tcl::mathfunc::min {*}$times] \
                                            : $reference + $hold_margin - [tcl::mathfunc::max {*}$times]}]
        set allowed [port_budget $pin [expr {$side eq "late" ? "output_max" : "output_min"}]]
      }
      set external [expr {$external * 1e12}]
      set margin [expr {$side eq "late" ? $allowed - $external : $external - $allowed}]
      set key "$slice,$direction $side"
      # worst external delay of the port's group over the instances, for the budget table
      set group [port_group $name]
      set gkey "$group,$side"
      set worse [expr {$side eq "late" ? $external > [lindex [dict_get_default $::group_worst $gkey {-1e9}] 0] \
                                       : $external < [lindex [dict_get_default $::group_worst $gkey {1e9}] 0]}]
      if {$worse} {
        dict set ::group_worst $gkey [list $external $name $allowed]
      }
      if {![llength $worst_margin($key)] || $margin < [lindex $worst_margin($key) 0]} {
        set worst_margin($key) [list $margin $name [format %.1f $external] $allowed]
      }
      if {$margin < 0} {
        set failed 1
      }
      append row [format " %9.1f %7s %8.1f" $external $allowed $margin]
    }
    foreach slacks {setup_slack hold_slack} {
      set value -
      if {[llength [set $slacks]]} {
        set value [ps [tcl::mathfunc::min {*}[set $slacks]]]
      }
      append row [format " %9s" $value]
    }
    lappend lines "$row [expr {$failed ? "FAIL" : ""}]"
  }
  $iterator finish
}
note "\nslice ports against their budget, mode $mode, corner $corner (ps; late and early external delay at the pin"
note "from the mean clock arrival at the instance's flops, the budget and the margin, then the flat slack through the pin)"
note [format "%-28s %-6s %9s %7s %8s %9s %7s %8s %9s %9s" pin dir late budget margin early budget margin setup hold]
foreach line $lines {
  puts $report $line
}
foreach slice $slices {
  note [format "%-10s mean clock arrival at its flops %s ps" $slice [ps [dict get $mean_arrival clk $slice]]]
  foreach item {"input late" "input early" "output late" "output early"} {
    set entry $worst_margin($slice,$item)
    if {![llength $entry]} {
      result FAIL "budget $slice $item" "none" "" "no port timed"
      continue
    }
    lassign $entry margin pin external allowed
    set limit "[expr {[string match *late $item] ? "<=" : ">="}] $allowed"
    result [expr {$margin >= 0 ? "PASS" : "FAIL"}] "budget $slice $item" "$external ps" $limit \
      "worst at $pin, margin [format %.1f $margin] ps"
  }
}
note "\nworst external delay by port group over the instances, mode $mode, corner $corner (ps)"
note [format "%-18s %-6s %9s %7s  %s" group side external budget pin]
foreach key [lsort [dict keys $group_worst]] {
  lassign [split $key ,] group side
  lassign [dict get $group_worst $key] external pin allowed
  note [format "%-18s %-6s %9.1f %7s  %s" $group $side $external $allowed $pin]
}
result [expr {[llength $untimed] ? "FAIL" : "PASS"}] "budget both sides timed" [llength $untimed] 0 \
  "ports timed on one side only [lrange $untimed 0 4]"
result INFO "budget ports unconstrained" $unconstrained "" "ports that no check of mode $mode reaches"

} message]} {
  note "error: $message"
  result FAIL run "error" "" $message
  finish
}
finish
