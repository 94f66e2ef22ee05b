# Placed timing of irt_top at the slow corner, and the slice port budgets
# that the placement supports

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_top_timing.rpt w]

proc ps { seconds } {
  return [format %.0f [sta::time_sta_ui $seconds]]
}

# Worst path of a group of slice pins: arrival, slack and start point
proc worst { args } {
  set ends [find_timing_paths {*}$args -path_delay max -corner WC \
    -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $ends] } {
    return {- - -}
  }
  set end [lindex $ends 0]
  set path [$end path]
  return [list [ps [$path arrival]] [ps [$end slack]] \
    [get_full_name [[$end path] pin]]]
}

# Totals
puts $report "Slow corner (WC), placed, estimated parasitics"
puts $report "setup WNS [ps [sta::worst_slack_cmd max]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps"
puts $report "hold WNS [ps [sta::worst_slack_cmd min]] ps, TNS [ps [sta::total_negative_slack_cmd min]] ps"
puts $report "cells [llength [get_cells *]]"
puts $report ""

# Slice port budgets
# Arrival at a slice input counts from the clock edge at the top's pins and
# registers (ideal clock). The results row gives the top's own path from the
# slice output pin to the output register.
puts $report [format "%-9s %-16s %8s %8s" slice interface "arrival" "slack"]
for {set link 0} {$link < 8} {incr link} {
  set slice u_slice$link
  foreach {interface pins} [list \
    header "$slice/hdr_valid $slice/hdr_header* $slice/hdr_tag* $slice/hdr_port_class*" \
    configuration "$slice/cfg_*" \
    credit "$slice/res_credit"] {
    lassign [worst -to [get_pins $pins]] arrival slack
    puts $report [format "%-9s %-16s %8s %8s" $slice $interface $arrival $slack]
  }
  lassign [worst -from [get_pins $slice/clk] -through [get_pins "$slice/res_*"]] arrival slack
  puts $report [format "%-9s %-16s %8s %8s" $slice results $arrival $slack]
}
puts $report ""
close $report

# Worst paths
report_checks -path_delay max -corner WC -group_path_count 20 -format end \
  >> $::env(REPORTS_DIR)/3_top_timing.rpt
report_checks -path_delay max -corner WC -group_path_count 3 \
  -fields {slew cap fanout} -digits 0 >> $::env(REPORTS_DIR)/3_top_timing.rpt
puts [exec cat $::env(REPORTS_DIR)/3_top_timing.rpt]
