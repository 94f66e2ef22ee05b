# Placed timing of irt_top at the slow corner, and the slice port budgets
# that the placement supports

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_top_timing.rpt w]

proc ps { seconds } {
  return [format %.0f [sta::time_sta_ui $seconds]]
}

proc worst_ends { args } {
  return [find_timing_paths {*}$args -path_delay max -corner WC \
    -group_path_count 1 -endpoint_path_count 1]
}

# Latest arrival at a group of slice input pins
proc arrival_at { pins } {
  set ends [worst_ends -to [get_pins $pins]]
  if { ![llength $ends] } {
    return -
  }
  return [ps [[[lindex $ends 0] path] arrival]]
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
  return $latest
}

# Top's own delay from a slice output pin to the register or port that
# takes it, and the latest time after the clock edge that the slice may
# present it
proc route_from { pins } {
  set ends [worst_ends -through [get_pins $pins]]
  if { ![llength $ends] } {
    return {- -}
  }
  set end [lindex $ends 0]
  foreach pin [[$end path] pins] {
    if { [string match u_slice*/*_* [get_full_name $pin]] } {
      set route [expr { [$end data_arrival_time] - [pin_arrival $pin] }]
      return [list [ps $route] [ps [expr { [$end data_required_time] - $route }]]]
    }
  }
  return {- -}
}

# Totals
# Paths that start or end inside a slice take the slice's clock model, so
# the top's own paths are given apart.
set top_slack {}
foreach end [find_timing_paths -path_delay max -corner WC -group_path_count 5000 \
  -endpoint_path_count 1 -sort_by_slack] {
  set names [lmap pin [[$end path] pins] { get_full_name $pin }]
  if { [lsearch -glob $names u_slice*] < 0 } {
    set top_slack [ps [$end slack]]
    break
  }
}
puts $report "Slow corner (WC), placed, estimated parasitics, ideal clocks"
puts $report "setup WNS [ps [sta::worst_slack_cmd max]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps"
puts $report "setup WNS between the top's own ports and registers $top_slack ps"
puts $report "hold WNS [ps [sta::worst_slack_cmd min]] ps, TNS [ps [sta::total_negative_slack_cmd min]] ps"
set taps [llength [get_cells -filter "ref_name =~ TAPCELL*"]]
puts $report "cells [expr { [llength [get_cells *]] - $taps - 8 }], taps and end caps $taps, slices 8"
puts $report ""

# Slice port budgets
# Arrivals count from the clock edge at the top's pins and registers. The
# results columns give the top's delay from the slice pin to the output
# register and the time that this leaves the slice after the clock edge,
# and the ready column that time for hdr_ready at its output port.
puts $report [format "%-9s %8s %8s %8s %8s %8s %8s" slice header config credit route results ready]
for {set link 0} {$link < 8} {incr link} {
  set slice u_slice$link
  set header [arrival_at "$slice/hdr_valid $slice/hdr_header* $slice/hdr_tag* $slice/hdr_port_class*"]
  set config [arrival_at "$slice/cfg_*"]
  set credit [arrival_at "$slice/res_credit"]
  lassign [route_from "$slice/res_valid $slice/res_ports* $slice/res_tag* $slice/res_status* $slice/res_readback"] \
    route room
  lassign [route_from $slice/hdr_ready] ready_route ready
  puts $report [format "%-9s %8s %8s %8s %8s %8s %8s" $slice $header $config $credit $route $room $ready]
}
puts $report ""
close $report

# Worst paths
report_checks -path_delay max -corner WC -group_path_count 20 -format end \
  >> $::env(REPORTS_DIR)/3_top_timing.rpt
report_checks -path_delay max -corner WC -group_path_count 3 \
  -fields {slew cap fanout} -digits 0 >> $::env(REPORTS_DIR)/3_top_timing.rpt
puts [exec cat $::env(REPORTS_DIR)/3_top_timing.rpt]
