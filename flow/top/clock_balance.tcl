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

# The clock gate that a clock pin hangs below, through the tree's buffers, or
# an empty string
proc behind_gate { pin } {
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { ![llength $driver] } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      return [get_full_name $cell]
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
}

# One buffer between a net's driver and the given loads (all of them if
# none are given), placed amid the loads, so that the driver, not the delay
# cell, drives the net's wire (R32's delay cells at their drivers edged at up
# to 163 ps at SS)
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
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr { $sum_x / [llength $loads] / $dbu }] [expr { $sum_y / [llength $loads] / $dbu }]]
  set inst [insert_buffer -buffer_cell $::top_delay_cell -net [get_nets $net_name] -load_pins $loads \
    -location $location -buffer_name $name -net_name $name]
  set output_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  [sta::sta_to_db_net $output_net] setSigType CLOCK
  return [get_full_name $output_net]
}

# Slow clock nets
# The tree builder's H-tree stops once a branch point has 15 leaf buffers or
# fewer, however far apart they stand: in the hub, each of its two branch
# points drove 14 leaf buffers over about 100 um (193 and 134 ps at SS on
# placement parasitics, 229 and 157 ps at global route). A clock net whose
# slowest load edge passes TOP_CLOCK_SPLIT_SLEW (ps, slow corner, placement
# parasitics) and that has four loads or more is cut in two along the longer
# side of its loads' box, at their median, and each half gets a buffer of the
# driver's kind amid it, until every net passes or three rounds have run.
proc load_slew { net } {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

source [file join [file dirname [file dirname [info script]]] median_split.tcl]

proc split_clock_net { net name } {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set items {}
  foreach pin $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend items [list $pin [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set part 0
  foreach group [median_halves $items] {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach item $group {
      lassign $item pin x y
      lappend pins $pin
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set location [list [expr { double($sum_x) / [llength $group] / $dbu }] [expr { double($sum_y) / [llength $group] / $dbu }]]
    set inst [insert_buffer -buffer_cell $master -net $net -load_pins $pins -location $location \
      -buffer_name ${name}_$part -net_name ${name}_$part]
    set output_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    [sta::sta_to_db_net $output_net] setSigType CLOCK
    incr part
  }
}

if { [env_var_exists_and_non_empty TOP_CLOCK_SPLIT_SLEW] } {
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    # The slews are read only after the timer has caught up with the new
    # buffers
    sta::worst_slack_cmd max
    set slow {}
    foreach net [get_nets *] {
      set db_net [sta::sta_to_db_net $net]
      if { $db_net eq "NULL" || [$db_net getSigType] ne "CLOCK" || [$db_net isSpecial] } {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if { [llength $loads] < 4 } {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $driver] != 1
           || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] } {
        continue
      }
      set slew [load_slew $net]
      if { $slew > $::env(TOP_CLOCK_SPLIT_SLEW) } {
        lappend slow [list $net $slew]
      }
    }
    if { ![llength $slow] } {
      break
    }
    set index 0
    foreach item $slow {
      lassign $item net slew
      utl::info FLW 7203 "Clock net [get_full_name $net], slowest load [format %.0f $slew] ps, split in two."
      split_clock_net $net clk_split_${round}_$index
      incr index
    }
  }
}

# The configuration data's registers launch early on purpose (below) and
# take no part in the means.
set cfg_gate u_register_file.u_cfg_data.u_clock_gate.u_cell
set ungated {}
set gated {}
set cfg_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { [string match u_slice* [get_full_name $pin]]
       || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set gate [behind_gate $pin]
  if { $gate eq $cfg_gate } {
    lappend cfg_registers $pin
  } elseif { $gate ne "" } {
    lappend gated $pin
  } else {
    lappend ungated $pin
  }
}
if { ![llength $cfg_registers] } {
  utl::error FLW 7198 "No register below $cfg_gate."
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

# The earlier kind is delayed, one buffer a leaf net a round. Six rounds left
# the gated registers 29 ps early on R41b, which pulled the mean of the top's
# registers, the port budgets' reference, away from the port registers.
set round 0
while { $round < 12 } {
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

# Slices against the top
source [file join [file dirname [info script]] slice_clock.tcl]
set insertion [slice_insertion $::env(SLICE_SLOW_LIB)]
set slice_pins [get_pins u_slice*/clk]
# The hub tap, the east strip's chain and the configuration tap hang on one
# trunk buffer, whose input is delayed when the slices are later
set to_hub {}
foreach cell [get_cells clk_trunk_hub*] {
  if { ![string match *hubentry* [get_full_name $cell]] } {
    lappend to_hub $cell
  }
}
if { [llength $to_hub] != 1 } {
  utl::error FLW 7202 "Expected one trunk buffer toward the hub, found [llength $to_hub]."
}
set hub_pin [get_pins [get_full_name $to_hub]/A]
# Each branch buffer is delayed on its own, by a delay cell beside it
set branch_pins [get_pins clk_pair*/A]

set round 0
while { $round < 12 } {
  estimate_parasitics -placement
  set difference [expr { [mean_arrival $slice_pins] + $insertion - [mean_arrival [concat $gated $ungated]] }]
  utl::info FLW 7162 "Slice registers [format %.0f $difference] ps after the top's registers."
  if { abs($difference) < $tolerance } {
    break
  }
  if { $difference > 0 } {
    delay_net [get_full_name [get_nets -of_objects $hub_pin]] clk_delay_hub_$round [list $hub_pin]
  } else {
    set index 0
    foreach pin $branch_pins {
      delay_net [get_full_name [get_nets -of_objects $pin]] clk_delay_branch_${round}_$index [list $pin]
      incr index
    }
  }
  incr round
}

# Port registers against the mean
# The port budgets count from the mean clock arrival of the top's registers,
# and sign-off holds every register on a port path within 50 ps of it at each
# corner. A leaf of port registers that is earlier than that mean by more
# than the window gets one buffer a round, after the slices are balanced
# against the top, which moves that mean. R41b delayed them to the latest
# port leaf instead (134 ps apart at first): its east strip came out 40 to
# 60 ps after the mean at SS, and the credit inputs into it needed hold cells.
set port_window 20
set inputs {}
foreach port [all_inputs] {
  if { ![string match *clk [get_full_name $port]] } {
    lappend inputs $port
  }
}
# Every register in the fan-out of an input or the fan-in of an output,
# through the slices' timing arcs too, is a port register, as at sign-off.
# R42 took only the worst path to each port and missed seven of the eight
# link-state copies, whose paths reach hdr_ready through the slices: they
# stayed on their chains from the slice leaf buffers, 230 ps before the mean.
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if { [get_property $pin is_port] } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if { ![string match u_slice* [get_full_name $cell]] && [llength [get_pins -quiet [get_full_name $cell]/CLK]] } {
    dict set port_pins [get_full_name $cell]/CLK 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if { [get_property $pin is_port] } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if { ![string match u_slice* [get_full_name $cell]] && [llength [get_pins -quiet [get_full_name $cell]/CLK]] } {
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
while { 1 } {
  estimate_parasitics -placement
  set reference [mean_arrival [concat $gated $ungated]]
  set means {}
  dict for {net pins} $port_leaves {
    dict set means $net [expr { [mean_arrival $pins] - $reference }]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set next {}
  set delayed 0
  dict for {net pins} $port_leaves {
    if { [dict get $means $net] < -$port_window && $round < 16 } {
      dict set next [delay_net $net clk_port_${round}_$delayed $pins] $pins
      incr delayed
    } else {
      dict set next $net $pins
    }
  }
  utl::info FLW 7167 "Port leaves from [format %.0f $earliest] to [format %.0f $latest] ps around the mean of the top's registers, $delayed delayed."
  if { !$delayed } {
    break
  }
  set port_leaves $next
  incr round
}

# Configuration data ahead of the other registers
# Its 128 registers drive cfg_wdata across the L, about 380 um to u_slice4 and
# u_slice5, which missed setup by 66 ps in R32's routed base and by 87 ps
# after its repair; their own inputs come from hub registers a few microns
# away. So their clock gate has a tap one level up the trunk (clock.tcl), and
# the tap is delayed until they launch TOP_CFG_CLOCK_LEAD ps (slow corner)
# before the mean of the top's other registers, and no earlier. The hold
# repair that follows covers their inputs.
set cfg_lead $::env(TOP_CFG_CLOCK_LEAD)
set cfg_tap_pin [get_pins clk_cfg_tap*/A]
set round 0
while { 1 } {
  estimate_parasitics -placement
  set lead [expr { [mean_arrival [concat $gated $ungated]] - [mean_arrival $cfg_registers] }]
  utl::info FLW 7199 "Configuration data registers [format %.0f $lead] ps before the top's registers."
  if { $lead < $cfg_lead + $tolerance } {
    break
  }
  if { $round >= 12 } {
    utl::error FLW 7200 "Configuration data registers still [format %.0f $lead] ps ahead after $round delay cells."
  }
  delay_net [get_full_name [get_nets -of_objects $cfg_tap_pin]] clk_delay_cfg_$round [list $cfg_tap_pin]
  incr round
}
if { $lead < $cfg_lead - $tolerance } {
  utl::warn FLW 7201 "Configuration data registers only [format %.0f $lead] ps ahead, against $cfg_lead."
}
# A configuration register's output also feeds the next register of its scan
# chain, which may be clocked up to the lead later, and the hold repair put
# its delay cells at the output, ahead of the fork to the slices (170 ps at SS
# on cfg_wdata[37] toward u_slice5 in a trial). So each scan input behind a
# configuration register gets a buffer of its own first, and the hold repair
# then delays that branch alone.
set scan_branches 0
foreach pin $cfg_registers {
  set cell [get_cells -of_objects $pin]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if { $net eq "" } {
      continue
    }
    set scan {}
    set others 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if { [get_property $load lib_pin_name] eq "SI" } {
        lappend scan $load
      } else {
        incr others
      }
    }
    if { [llength $scan] && $others } {
      set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $scan 0]]] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $scan \
        -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
        -buffer_name cfg_scan_branch -net_name cfg_scan_branch
      incr scan_branches
    }
  }
}
utl::info FLW 7204 "$scan_branches scan inputs behind configuration data registers buffered apart from the slices' loads."

detailed_placement
