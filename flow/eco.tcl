# Closing ECO on a routed database, for either level
#
# Reads the routed, filled database of a finished run (ECO_ODB, with the
# flow's constraints ECO_SDC) and its extracted parasitics (ECO_SPEF),
# splits clock nets with a slow edge, repairs slew, setup and hold with
# propagated clocks, legalizes only the new and resized cells, routes the
# layout again from a fresh global route, and writes 6_1_fill.odb and .sdc
# into RESULTS_DIR. The final report and GDS follow with 'do-6_report do-gds'.
#
# Untouched nets keep their extracted parasitics while the repair runs; the
# nets that it makes take placement estimates. The final report extracts
# every net again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
log_cmd read_sdc $::env(ECO_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if { [env_var_exists_and_non_empty ECO_TCL] } {
  # Level-specific settings, such as a constraint file of its own
  source $::env(ECO_TCL)
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty CORNERS] } {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  log_cmd read_spef $::env(ECO_SPEF)
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

proc eco_report { label } {
  puts "ECO $label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# What each cell is and where it stands, and which pins each net joins
proc eco_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

eco_report "before"
set cells_before [eco_cells $block]
set pins_before {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set pins_before [$net getName] [eco_net_pins $net]
}

# Repairs
# The clock nets are split first, so that the repairs see their clock. The
# resizer estimates the nets that it makes from placement: under the
# incremental global router, a cell that had moved left its routes without a
# segment at its pin and stopped the repair (GRT-0703).
remove_fillers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Clock nets whose loads see a slow edge
# The resizer leaves clock nets alone. A clock net whose slowest load pin
# passes ECO_CLOCK_SLEW (ps, slow corner) gets a twin of its driver, fed
# from the same inputs, which takes the loads of one half of the net's span;
# each driver then stands at the centre of its half. The clock keeps the
# same number of stages, so the branch's latency moves by a few ps only.
# Slowest edge at a load pin, in ps, the constraints' unit; the database
# keeps a flat netlist's escaped brackets in instance names, and a
# hierarchical one's bare
proc eco_pin_slew { iterm } {
  set name [[$iterm getInst] getName]
  if { [string first "\\\[" $name] < 0 } {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
  if { $pin eq "" } {
    utl::error FLW 7173 "ECO: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return [get_property $pin slew_max]
}

proc eco_clone_clock_driver { block net limit } {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] } {
    return 0
  }
  set worst 0
  foreach load $loads {
    set worst [expr { max($worst, [eco_pin_slew $load]) }]
  }
  if { $worst <= $limit } {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set net_name [$net getName]
  # Split the loads at the median of the span's longer axis
  set points {}
  set xs {}
  set ys {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend points [list $load $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set points [lsort -integer -index $axis $points]
  set half [expr { [llength $points] / 2 }]
  # Both halves go on new nets, so that neither keeps the extracted
  # parasitics of the whole net
  set twin_name "eco_clock_twin_[$inst getName]"
  set twin [odb::dbInst_create $block $master $twin_name]
  set near_net [odb::dbNet_create $block "eco_clock_near_[$inst getName]"]
  set twin_net [odb::dbNet_create $block "${twin_name}_net"]
  foreach new_net [list $near_net $twin_net] {
    $new_net setSigType CLOCK
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if { $input_net eq "NULL" || [$iterm isOutputSignal] } {
      continue
    }
    [$twin findITerm [[$iterm getMTerm] getName]] connect $input_net
  }
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  $driver disconnect
  $driver connect $near_net
  foreach point $points index [lsearch -all $points *] {
    set load [lindex $point 0]
    $load disconnect
    $load connect [expr { $index < $half ? $near_net : $twin_net }]
  }
  odb::dbNet_destroy $net
  foreach group [list [lrange $points 0 [expr { $half - 1 }]] [lrange $points $half end]] \
          cell [list $inst $twin] {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    set x [expr { $x / [llength $group] - [$master getWidth] / 2 }]
    set y [expr { $y / [llength $group] - [$master getHeight] / 2 }]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 7171 "ECO: clock net $net_name, slowest load [format %.1f $worst] ps,\
    split between [$inst getName] and $twin_name."
  return 1
}

if { [env_var_exists_and_non_empty ECO_CLOCK_SLEW] } {
  set clock_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && ![$net isSpecial] } {
      lappend clock_nets $net
    }
  }
  # Nets that feed further clock cells first, so that a leaf net is judged
  # with the edge that its driver gets once the trunk above it is split
  set upper {}
  set leaves {}
  foreach net $clock_nets {
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match {*DFF*} [[[$iterm getInst] getMaster] getName]]
           && ![string match {SDF*} [[[$iterm getInst] getMaster] getName]] } {
        set leaf 0
      }
    }
    if { $leaf } {
      lappend leaves $net
    } else {
      lappend upper $net
    }
  }
  set split 0
  foreach net [concat $upper $leaves] {
    incr split [eco_clone_clock_driver $block $net $::env(ECO_CLOCK_SLEW)]
  }
  utl::info FLW 7172 "ECO: $split clock nets split at $::env(ECO_CLOCK_SLEW) ps."
}


# Nets that the ECO makes have no extracted parasitics: every net is
# estimated from placement, and the extracted ones are read over them again
proc eco_parasitics { } {
  estimate_parasitics -placement
  if { [env_var_exists_and_non_empty CORNERS] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
  } else {
    read_spef $::env(ECO_SPEF)
  }
}
eco_parasitics
eco_report "with the clock nets split"

# Margins for the route that follows: the repair sees the nets that it makes
# by placement estimates, and the new leaf clock nets too. With the flow's
# margins (0 ps setup, 15 ps hold) and buffer removal allowed, R18's first
# ECO came back from extraction at -20.5 ps setup, 42 header inputs 9 ps short
# of hold at FF, and 136 pins over the slew limit, most where removed
# buffers had stood. So no buffer is removed, and slew is repaired again last.
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 20 }]
set hold_margin [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 25 }]
repair_design_helper
eco_report "after slew repair"
log_cmd repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin \
  -skip_buffer_removal -repair_tns 100 -verbose
eco_report "after setup repair"
log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -skip_buffer_removal -repair_tns 100 -verbose
eco_report "after hold repair"
repair_design_helper
eco_report "after the last slew repair"

# Only the new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
       && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing again
# Every signal wire goes, and the layout is routed again from a fresh global
# route with the flow's own settings. A reroute of the changed nets alone
# left the detailed router at 385 violations after three passes and then
# stopped it on a pin of an untouched net without an access point (DRT-1231,
# R18's first ECO).
set cells_after [eco_cells $block]
set changed_cells 0
dict for {name cell} $cells_after {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell } {
    incr changed_cells
  }
}
set removed_cells 0
dict for {name cell} $cells_before {
  if { ![dict exists $cells_after $name] } {
    incr removed_cells
  }
}
set changed_nets 0
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net] } {
    incr changed_nets
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 7170 "ECO: $changed_cells cells new, resized or moved, $removed_cells removed,\
  $changed_nets nets new or with other pins; $rerouted nets routed again."

if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$additional_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
