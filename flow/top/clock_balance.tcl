# Clock balance after the tree: gated against ungated registers, then the
# top's registers against the slices' registers behind their clock pins

# The tree builder builds each clock gate's branch apart from the hub tap's
# and leaves the gated registers later by the gate and its branch. The port
# registers are all ungated and must lie within 30 ps of the mean, so the
# ungated leaves are delayed to the gated mean. Then the hub tap, or the
# slice branches, are delayed until the top's registers and the slices'
# registers see one clock. Each round adds one buffer a net and measures
# again, at the slow corner.

set block [ord::get_db_block]
set ::top_delay_cell BUFx4f_ASAP7_75t_L
set tolerance 10

set_propagated_clock [all_clocks]

# Latest clock arrival at a pin; with both corners loaded that is the slow
# corner's
proc clock_arrival { pin } {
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

proc mean_arrival { pins } {
  sta::worst_slack_cmd max
  set sum 0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { !$count } {
    utl::error FLW 7163 "No clock arrival at [get_full_name [lindex $pins 0]] and the like."
  }
  return [expr { $sum / $count }]
}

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

# One buffer between a net's driver and the given loads (all of them if
# none are given), placed at the driver
proc delay_net { net_name name { loads {} } } {
  # The timer's names of nets inside the flattened modules escape their
  # brackets differently from the database's, so the net is found through
  # the timer
  set net [sta::sta_to_db_net [get_nets $net_name]]
  if { $net eq "NULL" } {
    utl::warn FLW 7164 "No database net for $net_name, left as it is."
    return $net_name
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { $loads eq "" } {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  if { $driver eq "NULL" } {
    utl::warn FLW 7165 "No driving cell on $net_name, left as it is."
    return $net_name
  }
  set box [[$driver getInst] getBBox]
  set location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }]]
  set inst [insert_buffer -buffer_cell $::top_delay_cell -net [get_nets $net_name] -load_pins $loads \
    -location $location -buffer_name $name -net_name $name]
  set output_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  [sta::sta_to_db_net $output_net] setSigType CLOCK
  return [get_full_name $output_net]
}

set ungated {}
set gated {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { [string match u_slice* [get_full_name $pin]]
       || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  if { [behind_gate $pin] } {
    lappend gated $pin
  } else {
    lappend ungated $pin
  }
}

# Leaf nets of each kind of register, which may also feed clock gates
set leaves {}
foreach kind {ungated gated} {
  set nets {}
  foreach pin [set $kind] {
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict set leaves $kind $nets
}

# The earlier kind is delayed, one buffer a leaf net a round
set round 0
while { $round < 6 } {
  estimate_parasitics -placement
  set difference [expr { [mean_arrival $gated] - [mean_arrival $ungated] }]
  utl::info FLW 7160 "Gated registers [format %.0f $difference] ps after the ungated ones."
  if { abs($difference) < $tolerance } {
    break
  }
  set kind [expr { $difference > 0 ? "ungated" : "gated" }]
  set next {}
  dict for {net pins} [dict get $leaves $kind] {
    dict set next [delay_net $net clk_balance_${round}_[dict size $next] $pins] {}
  }
  dict set leaves $kind $next
  incr round
}

# Port registers against each other
# The tree builder balances the hub tap's tree by its own estimate, and the
# east strip's leaves came out 80 ps apart (R22), so the port registers at FF
# spread past the 50 ps that sign-off allows around their mean. A leaf of port
# registers that is earlier than the latest by more than the window gets one
# buffer a round.
set port_window 35
set inputs {}
foreach port [all_inputs] {
  if { ![string match *clk [get_full_name $port]] } {
    lappend inputs $port
  }
}
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if { [get_property $pin is_port] } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if { ![string match u_slice* [get_full_name $cell]] } {
    dict set port_pins [get_full_name $cell]/CLK 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_pins -quiet [get_full_name [get_property $path startpoint]]]
  if { ![llength $pin] } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if { ![string match u_slice* [get_full_name $cell]] } {
    dict set port_pins [get_full_name $cell]/CLK 1
  }
}
set port_leaves {}
foreach name [dict keys $port_pins] {
  set pin [get_pins -quiet $name]
  if { [llength $pin] && [lsearch -exact $ungated $pin] >= 0 } {
    dict lappend port_leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
utl::info FLW 7166 "[dict size $port_pins] port registers, [dict size $port_leaves] leaves of ungated ones."

set round 0
while { $round < 4 } {
  estimate_parasitics -placement
  set latest 0
  set means {}
  dict for {net pins} $port_leaves {
    set mean [mean_arrival $pins]
    dict set means $net $mean
    set latest [expr { max($latest, $mean) }]
  }
  set next {}
  set delayed 0
  dict for {net pins} $port_leaves {
    if { [dict get $means $net] < $latest - $port_window } {
      dict set next [delay_net $net clk_port_${round}_$delayed $pins] $pins
      incr delayed
    } else {
      dict set next $net $pins
    }
  }
  utl::info FLW 7167 "Port leaves within [format %.0f [expr { $latest - [tcl::mathfunc::min {*}[dict values $means]] }]] ps, $delayed delayed."
  if { !$delayed } {
    break
  }
  set port_leaves $next
  incr round
}

# Slices against the top
source [file join [file dirname [info script]] slice_clock.tcl]
set insertion [slice_insertion $::env(SLICE_SLOW_LIB)]
set slice_pins [get_pins u_slice*/clk]
set hub_input [get_full_name [get_nets -of_objects [get_pins clk_hub*/A]]]
set branch_inputs {}
foreach pin [get_pins clk_pair*/A] {
  dict set branch_inputs [get_full_name [get_nets -of_objects $pin]] 1
}
set branch_inputs [dict keys $branch_inputs]

set round 0
while { $round < 12 } {
  estimate_parasitics -placement
  set difference [expr { [mean_arrival $slice_pins] + $insertion - [mean_arrival [concat $gated $ungated]] }]
  utl::info FLW 7162 "Slice registers [format %.0f $difference] ps after the top's registers."
  if { abs($difference) < $tolerance } {
    break
  }
  if { $difference > 0 } {
    set hub_input [delay_net $hub_input clk_delay_hub_$round]
  } else {
    set next {}
    foreach net $branch_inputs {
      lappend next [delay_net $net clk_delay_branch_${round}_[llength $next]]
    }
    set branch_inputs $next
  }
  incr round
}

detailed_placement
