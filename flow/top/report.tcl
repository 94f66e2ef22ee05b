# Slow-corner timing of irt_top and the slice port budgets that its layout
# supports, on any stage's database (REPORT_STAGE, default 3_place)

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
load_design $stage.odb $stage.sdc
if { [string match 3_* $stage] } {
  estimate_parasitics -placement
  source [file join [file dirname [info script]] slice_budgets.tcl]
  slice_input_budgets
  set clocks "ideal clocks, placement parasitics, slice inputs held to their budgets"
} else {
  set ::clock_tree_built 1
  source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  if { [string match 6_* $stage] || [string match 5_2* $stage] || [string match 5_3* $stage] } {
    set spef $::env(RESULTS_DIR)/$stage.spef
    if { [file exists $spef] } {
      read_spef $spef
    } else {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    set clocks "propagated clocks, extracted parasitics"
  } elseif { [string match 5_* $stage] } {
    estimate_parasitics -global_routing
    set clocks "propagated clocks, global-route parasitics"
  } else {
    estimate_parasitics -placement
    set clocks "propagated clocks, placement parasitics"
  }
}

set report_file $::env(REPORTS_DIR)/${stage}_top_timing.rpt
set report [open $report_file w]

proc ps { seconds } {
  return [format %.0f [sta::time_sta_ui $seconds]]
}

proc worst_ends { args } {
  return [find_timing_paths {*}$args -path_delay max -corner WC \
    -group_path_count 1 -endpoint_path_count 1]
}

# Latest arrival at one pin
proc pin_arrival { pin } {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set arrival [[$paths next] arrival]
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  $paths finish
  set paths [[lindex [$pin vertices] 0] path_iterator fall max]
  while { [$paths has_next] } {
    set arrival [[$paths next] arrival]
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Clock at the slice's registers: the clock at its clk pin plus its own
# insertion delay. Budgets count from there, as the slice's constraints do.
# Before the tree the clock is ideal, and OpenSTA clocks the slice's
# registers at the ideal edge, taking the slice's tree out of its arcs.
source [file join [file dirname [info script]] slice_clock.tcl]
set insertion [slice_insertion $::env(SLICE_SLOW_LIB)]

proc slice_clock { slice } {
  if { [string match "ideal clocks*" $::clocks] } {
    return 0
  }
  set paths [[lindex [[get_pins $slice/clk] vertices] 0] path_iterator rise max]
  set latest 0
  while { [$paths has_next] } {
    set latest [expr { max($latest, [[$paths next] arrival]) }]
  }
  $paths finish
  return [expr { round([ps $latest] + $::insertion) }]
}

# Latest arrival at a group of slice input pins
proc arrival_at { pins slice } {
  set ends [worst_ends -to [get_pins $pins]]
  if { ![llength $ends] } {
    return -
  }
  return [expr { [ps [[[lindex $ends 0] path] arrival]] - [slice_clock $slice] }]
}

# Latest time after the slice's clock at which it may present an output,
# from the top's delay between the slice pin and the register or port that
# takes it
proc leave_by { pins slice } {
  set ends [worst_ends -through [get_pins $pins]]
  if { ![llength $ends] } {
    return -
  }
  set end [lindex $ends 0]
  foreach pin [[$end path] pins] {
    if { [string match $slice/* [get_full_name $pin]] } {
      set route [expr { [$end data_arrival_time] - [pin_arrival $pin] }]
      return [expr { [ps [expr { [$end data_required_time] - $route }]] - [slice_clock $slice] }]
    }
  }
  return -
}

# Totals
# Paths that start or end inside a slice take the slice's clock model, so
# the top's own paths are given apart.
set top_slack -
set top_end -
foreach end [find_timing_paths -path_delay max -corner WC -group_path_count 20000 \
  -endpoint_path_count 1 -sort_by_slack] {
  set names [lmap pin [[$end path] pins] { get_full_name $pin }]
  if { [lsearch -glob $names u_slice*] < 0 } {
    set top_slack [ps [$end slack]]
    set top_end [get_full_name [$end pin]]
    break
  }
}
puts $report "Slow corner (WC), $stage, $clocks"
puts $report "setup WNS [ps [sta::worst_slack_cmd max]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps"
puts $report "setup WNS of the top's own paths $top_slack ps, at $top_end"
puts $report "hold WNS [ps [sta::worst_slack_cmd min]] ps, TNS [ps [sta::total_negative_slack_cmd min]] ps"
set taps [llength [get_cells -filter "ref_name =~ TAPCELL*"]]
puts $report "cells [expr { [llength [get_cells *]] - $taps - 8 }], taps and end caps $taps, slices 8"
puts $report "slice insertion delay taken as [format %.0f $insertion] ps"
puts $report ""

# Slice port budgets
# Inputs give the latest arrival at the slice pins, outputs the latest time
# at which the slice may present them, both from the clock at the slice's
# registers. An output budget is the period less the slice's output delay
# and its 30 ps uncertainty, as the slice checks it. A figure in brackets
# misses its budget.
set budgets {
  header 700 hdr_valid 700 command 450 config 750 rst_n 750 credit 600
  results 320 cfg_ready 320 hdr_ready 270
}
set misses {}
set heading [format %-9s slice]
foreach {name budget} $budgets {
  append heading [format " %10s" "$name $budget"]
}
puts $report $heading
for {set link 0} {$link < 8} {incr link} {
  set slice u_slice$link
  set values [list \
    header [arrival_at "$slice/hdr_header* $slice/hdr_tag* $slice/hdr_port_class*" $slice] \
    hdr_valid [arrival_at $slice/hdr_valid $slice] \
    command [arrival_at "$slice/cfg_write $slice/cfg_read $slice/cfg_select" $slice] \
    config [arrival_at "$slice/cfg_table* $slice/cfg_index* $slice/cfg_word* $slice/cfg_wdata*" $slice] \
    rst_n [arrival_at $slice/rst_n $slice] \
    credit [arrival_at $slice/res_credit $slice] \
    results [leave_by "$slice/res_valid $slice/res_ports* $slice/res_tag* $slice/res_status* $slice/res_readback" $slice] \
    cfg_ready [leave_by $slice/cfg_ready $slice] \
    hdr_ready [leave_by $slice/hdr_ready $slice]]
  set line [format %-9s $slice]
  foreach {name budget} $budgets {
    set value [dict get $values $name]
    set output [expr { $name in {results cfg_ready hdr_ready} }]
    if { $value eq "-" || ($output ? $value < $budget : $value > $budget) } {
      append line [format " %10s" "($value)"]
      lappend misses "$slice $name $value"
    } else {
      append line [format " %10s" $value]
    }
  }
  puts $report $line
}
puts $report "slice budgets missed: [llength $misses] [join $misses {, }]"
puts $report ""
close $report

# Worst paths
report_checks -path_delay max -corner WC -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -corner WC -group_path_count 3 \
  -fields {slew cap fanout} -digits 0 >> $report_file
puts [exec cat $report_file]
