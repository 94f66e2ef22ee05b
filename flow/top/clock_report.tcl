# Clock arrival of irt_top at every level of its tree and across the slice
# boundary, at one corner (CLOCK_CORNER, WC or BC); fails where the slices'
# registers and the top's own drift apart

# One corner in the session, as sign-off times them
set corner $::env(CLOCK_CORNER)
set ::env(CORNERS) $corner
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts" }]
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
if { [string match 6_* $stage] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif { [string match 5_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

source [file join [file dirname [info script]] slice_clock.tcl]
set insertion [slice_insertion [expr { $corner eq "WC" ? $::env(SLICE_SLOW_LIB) : $::env(SLICE_FAST_LIB) }]]

proc arrival { pin } {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set value [sta::time_sta_ui [[$paths next] arrival]]
    if { $latest eq "" || $value > $latest } {
      set latest $value
    }
  }
  $paths finish
  return $latest
}

proc spread { values } {
  set sorted [lsort -real $values]
  set sum 0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [lindex $sorted 0] [expr { $sum / [llength $values] }] [lindex $sorted end] [llength $values]]
}

# Levels
# The trunk buffers, the slice branches and the hub tap are found by the
# names that clock.tcl gave them, the registers by their clock pins.
set levels {}
foreach inst [get_cells clk_trunk_*] {
  dict lappend levels trunk [get_pins [get_full_name $inst]/Y]
}
foreach inst [get_cells clk_pair*] {
  dict lappend levels "slice branches" [get_pins [get_full_name $inst]/Y]
}
foreach inst [get_cells clk_hub*] {
  dict lappend levels "hub tap" [get_pins [get_full_name $inst]/Y]
}
foreach link {0 1 2 3 4 5 6 7} {
  dict lappend levels "slice clock pins" [get_pins u_slice$link/clk]
}
# Whether a clock pin hangs below a clock gate, through the tree's buffers
proc behind_gate { pin } {
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { ![llength $driver] } {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![string match BUF* $master] } {
      return 0
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
}

# Registers of the top on clk, apart from the slices, split by whether a
# clock gate drives them
foreach pin [all_registers -clock clk -clock_pins] {
  if { [string match u_slice* [get_full_name $pin]]
       || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [behind_gate $pin] } {
    dict lappend levels "gated registers" $pin
  } else {
    dict lappend levels "ungated registers" $pin
  }
  dict lappend levels "top registers" $pin
}
foreach pin [all_registers -clock pclk -clock_pins] {
  dict lappend levels "pclk registers" $pin
}
foreach level {trunk "slice branches" "hub tap" "slice clock pins" "top registers"} {
  if { ![dict exists $levels $level] } {
    utl::error FLW 7151 "No $level in $stage: the clock tree is not built."
  }
}

set limit 30
puts [format "%-20s %6s %8s %8s %8s %8s %6s" level corner min mean max spread count]
foreach level {trunk "slice branches" "hub tap" "slice clock pins" "ungated registers" "gated registers" "top registers" "pclk registers"} {
  if { ![dict exists $levels $level] } {
    continue
  }
  set values {}
  foreach pin [dict get $levels $level] {
    set value [arrival $pin]
    if { $value ne "" } {
      lappend values $value
    }
  }
  lassign [spread $values] low mean high count
  dict set means $level $mean
  puts [format "%-20s %6s %8.0f %8.0f %8.0f %8.0f %6d" $level $corner $low $mean $high [expr { $high - $low }] $count]
}
set slice_registers [expr { [dict get $means "slice clock pins"] + $insertion }]
set skew [expr { [dict get $means "top registers"] - $slice_registers }]
puts [format "%-20s %6s %8s %8.0f %8s    pins plus the slice's insertion delay of %.0f ps" \
  "slice registers" $corner - $slice_registers - $insertion]
puts [format "boundary skew at %s, top registers less slice registers: %.0f ps, limit %d" $corner $skew $limit]
if { abs($skew) > $limit } {
  utl::error FLW 7152 "Boundary skew at $corner [format %.0f $skew] ps, over $limit ps."
}
