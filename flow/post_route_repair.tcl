# Post-route repair of a routed and filled database, for either level

source $::env(SCRIPTS_DIR)/load.tcl

# Detailed route in a session of its own
# The parent session below starts this one on its checkpoint. A detailed
# router that has stopped on an error keeps its own copy of the design, and a
# second detailed_route in that session stalled at 544 violations, so every
# attempt gets a fresh process. The pins of a DRT-1231 stop go back to the
# parent in REPAIR_ROUTE_PINS.
if { [env_var_exists_and_non_empty REPAIR_ROUTE_ODB] } {
  source_env_var_if_exists PLATFORM_TCL
  log_cmd read_db $::env(REPAIR_ROUTE_ODB)
  # The detailed router, in a session of its own, knows no layer range but
  # the guides', and R32's top repair left 54 nets on M8 where it could not
  # route within them. With REPAIR_ROUTE_LAYERS set it keeps to the flow's
  # range (its own -top_routing_layer is deprecated, DRT-0509).
  if { [env_var_exists_and_non_empty REPAIR_ROUTE_LAYERS] } {
    log_cmd set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$::env(REPAIR_ROUTE_ARGS) } message]
  set route_log [utl::teeStringEnd]
  if { $failed } {
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      lappend pins $pin
    }
    set file [open $::env(REPAIR_ROUTE_PINS) w]
    puts $file $pins
    close $file
    puts "Detailed route stopped: $message"
    exit 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 7177 "Repair: nets are left unrouted."
  }
  if { [env_var_exists_and_non_empty FILL_CELLS] } {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(REPAIR_ODB)
# The final report renamed the nets that shared their name with an instance
# before it wrote the parasitics; the routed copy is renamed the same way
source [file join [file dirname [info script]] unique_names.tcl]
unique_net_names [ord::get_db_block]
log_cmd read_sdc $::env(REPAIR_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if { [env_var_exists_and_non_empty REPAIR_TCL] } {
  # Level-specific settings, such as a constraint file of its own
  source $::env(REPAIR_TCL)
}
# The resizer repairs transition only to limits on the design, its ports,
# pins and cells, and takes none that names clocks. The ECO revision's
# constraints give its 75 ps to the data paths alone (set_max_transition
# -data_path), since the clock tree is frozen with the base and keeps the
# base's 100 ps. With REPAIR_DESIGN_SLEW (ps), the constraints' own
# design-wide limit, set, the repair works to REPAIR_SLEW_LIMIT on the whole
# design, which changes nothing on the clock nets that the resizer leaves
# alone, and REPAIR_DESIGN_SLEW is set again before the constraints are
# written. The first run of the top's revision on R44 without this repaired
# no transition: 145 pins stayed over 75 ps after the slew repair.
set design_slew ""
if { [env_var_exists_and_non_empty REPAIR_DESIGN_SLEW] } {
  if { ![env_var_exists_and_non_empty REPAIR_SLEW_LIMIT] } {
    utl::error FLW 7216 "Repair: REPAIR_DESIGN_SLEW needs REPAIR_SLEW_LIMIT."
  }
  set design_slew $::env(REPAIR_DESIGN_SLEW)
  log_cmd set_max_transition $::env(REPAIR_SLEW_LIMIT) [current_design]
}
# Wire estimate of the nets that the repair makes or changes
# The top estimates its nets on M4 and M5, as its long buses are routed. The
# repair's own nets are short: on R36 after a round, 9,770 of the 13,355
# signal nets of 20 um or more were 20 to 50 um long, routed mostly on M2 and
# M3 at a median 34.2 ohm/um, 1.73 times the M4/M5 estimate, and each round
# came back about 20 ps short of its own figure. REPAIR_SIGNAL_RC gives the
# estimate of those nets as resistance and capacitance per um in the Liberty
# units (kohm, fF); the nets that keep their extracted parasitics are not
# affected.
if { [env_var_exists_and_non_empty REPAIR_SIGNAL_RC] } {
  if { [llength $::env(REPAIR_SIGNAL_RC)] != 2 } {
    utl::error FLW 7205 "Repair: REPAIR_SIGNAL_RC needs a resistance and a capacitance per um."
  }
  lassign $::env(REPAIR_SIGNAL_RC) wire_r wire_c
  log_cmd set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty CORNERS] } {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(REPAIR_SPEF)
  }
} else {
  log_cmd read_spef $::env(REPAIR_SPEF)
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

proc repair_report { label } {
  puts "Repair $label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# What each cell is and where it stands, and which pins each net joins
proc repair_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc repair_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Preferred access point of every pin on a net, as the router left them
proc repair_access_points { block } {
  set points {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend access [list {*}[$point getPoint] [[$point getLayer] getName]]
      }
      dict set points "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $access
    }
  }
  return $points
}

repair_report "before"
set access_before [repair_access_points $block]
set cells_before [repair_cells $block]
set pins_before {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set pins_before [$net getName] [repair_net_pins $net]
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
# passes REPAIR_CLOCK_SLEW (ps, slow corner) gets a twin of its driver, fed
# from the same inputs, which takes the loads of one half of the net's span;
# each driver then stands at the centre of its half. The clock keeps the
# same number of stages, so the branch's latency moves by a few ps only.
# Slowest edge at a load pin, in ps, the constraints' unit; the database
# keeps a flat netlist's escaped brackets in instance names, and a
# hierarchical one's bare
proc repair_pin_slew { iterm } {
  set name [[$iterm getInst] getName]
  if { [string first "\\\[" $name] < 0 } {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
  if { $pin eq "" } {
    utl::error FLW 7173 "Repair: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return [get_property $pin slew_max]
}

# A split driver's twin joins the driver's input net, whose extracted
# parasitics have no node for the twin's pin, so OpenSTA gives it no wire: on
# R32's top the register tree's twin stood beside its loads, 180 um from the
# trunk, and the register clocks came 118 ps early, for 97 ps of hold misses
# that were not there. With REPAIR_CLOCK_FEED set, each such input net goes
# onto a new net too, so that it is estimated from placement like the halves.
# The slice's clock nets are a few tens of microns long and its repair
# (R29) keeps the extracted input nets.
set ::repair_fresh_nets {}
proc repair_fresh_net { block net } {
  if { [dict exists $::repair_fresh_nets [$net getName]] } {
    return $net
  }
  set fresh [odb::dbNet_create $block "repair_clock_feed_[$net getName]"]
  $fresh setSigType [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  dict set ::repair_fresh_nets [$fresh getName] 1
  return $fresh
}

# A net's driving pin (or nothing) and its load pins
proc repair_driver_loads { net } {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# A clock net with one load and a slow edge there is a long wire, which a
# split cannot halve: with REPAIR_CLOCK_REPEAT (and REPAIR_CLOCK_FEED) it gets
# a BUFx12f halfway between its driver and its load (R32's hub delay buffer, a
# BUFx4f, drove 180 um to the hub at 149.8 ps). A trial on R32 moved the
# register clocks so far that the repair's setup began at -239 ps (R32's
# record); no run uses it.
proc repair_repeat_clock_net { block net limit } {
  lassign [repair_driver_loads $net] driver loads
  if { $driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]] } {
    return 0
  }
  set load [lindex $loads 0]
  set worst [repair_pin_slew $load]
  if { $worst <= $limit } {
    return 0
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set inst [$driver getInst]
  set net_name [$net getName]
  set name "repair_clock_repeater_[$inst getName]"
  set repeater [odb::dbInst_create $block $master $name]
  set near_net [odb::dbNet_create $block "repair_clock_near_[$inst getName]"]
  set far_net [odb::dbNet_create $block "${name}_net"]
  foreach new_net [list $near_net $far_net] {
    $new_net setSigType CLOCK
    dict set ::repair_fresh_nets [$new_net getName] 1
  }
  $driver disconnect
  $driver connect $near_net
  $load disconnect
  $load connect $far_net
  foreach iterm [$repeater getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $near_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $far_net
    }
  }
  odb::dbNet_destroy $net
  set from [$inst getBBox]
  set to [[$load getInst] getBBox]
  set x [expr { ([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4 - [$master getWidth] / 2 }]
  set y [expr { ([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4 - [$master getHeight] / 2 }]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  utl::info FLW 7194 "Repair: clock net $net_name, one load at [format %.1f $worst] ps, repeated by $name."
  return 1
}

proc repair_split_clock_net { block net limit } {
  lassign [repair_driver_loads $net] driver loads
  if { $driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] } {
    return 0
  }
  set worst 0
  foreach load $loads {
    set worst [expr { max($worst, [repair_pin_slew $load]) }]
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
  set twin_name "repair_clock_twin_[$inst getName]"
  set twin [odb::dbInst_create $block $master $twin_name]
  set near_net [odb::dbNet_create $block "repair_clock_near_[$inst getName]"]
  set twin_net [odb::dbNet_create $block "${twin_name}_net"]
  foreach new_net [list $near_net $twin_net] {
    $new_net setSigType CLOCK
    dict set ::repair_fresh_nets [$new_net getName] 1
  }
  if { [env_var_exists_and_non_empty REPAIR_CLOCK_FEED] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        repair_fresh_net $block [$iterm getNet]
      }
    }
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
  utl::info FLW 7171 "Repair: clock net $net_name, slowest load [format %.1f $worst] ps,\
    split between [$inst getName] and $twin_name."
  return 1
}

if { [env_var_exists_and_non_empty REPAIR_CLOCK_SLEW] } {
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
  # By name, since a split may put a later net's wires on a new net. A net
  # put on a new net has no parasitics until the estimate below, so with
  # REPAIR_CLOCK_FEED every net is judged before the first split (R32's
  # register tree feed of 180 um, 149.5 ps, was passed over otherwise).
  set names [lmap net [concat $upper $leaves] { $net getName }]
  set limit $::env(REPAIR_CLOCK_SLEW)
  if { [env_var_exists_and_non_empty REPAIR_CLOCK_FEED] } {
    set slow {}
    foreach net [concat $upper $leaves] {
      set worst 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set worst [expr { max($worst, [repair_pin_slew $iterm]) }]
        }
      }
      if { $worst > $limit } {
        lappend slow [$net getName]
      }
    }
    set names $slow
    set limit 0
  }
  set split 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet "repair_clock_feed_$name"]
    }
    if { $net ne "NULL" } {
      set done [repair_split_clock_net $block $net $limit]
      if { !$done && [env_var_exists_and_non_empty REPAIR_CLOCK_REPEAT] } {
        set done [repair_repeat_clock_net $block $net $limit]
      }
      incr split $done
    }
  }
  utl::info FLW 7172 "Repair: $split clock nets split at $::env(REPAIR_CLOCK_SLEW) ps."
}


# Nets that the repair makes have no extracted parasitics: every net is
# estimated from placement, and the extracted ones are read over them again
proc repair_parasitics { } {
  estimate_parasitics -placement
  if { [env_var_exists_and_non_empty CORNERS] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(REPAIR_SPEF)
    }
  } else {
    read_spef $::env(REPAIR_SPEF)
  }
}
repair_parasitics
repair_report "with the clock nets split"

# Long routed nets split where their route is half way
# With REPAIR_ROUTE_SPLIT (ps, the session's corners as read), a signal net
# with a load pin over that edge on its extracted parasitics gets a buffer
# half way along its route (flow/route_split.tcl). With REPAIR_SPLIT_ONLY set
# that is the whole repair: no other buffer is added and no cell resized, as
# in the top's split stage on its finished route.
set split_only [env_var_exists_and_non_empty REPAIR_SPLIT_ONLY]
if { $split_only && ![env_var_exists_and_non_empty REPAIR_ROUTE_SPLIT] } {
  utl::error FLW 7214 "Repair: REPAIR_SPLIT_ONLY needs REPAIR_ROUTE_SPLIT."
}
if { [env_var_exists_and_non_empty REPAIR_ROUTE_SPLIT] } {
  source [file join [file dirname [info script]] route_split.tcl]
  set split_cell [expr { [env_var_exists_and_non_empty REPAIR_SPLIT_CELL] ? $::env(REPAIR_SPLIT_CELL) : "BUFx6f_ASAP7_75t_R" }]
  set split [split_routes $block $::env(REPAIR_ROUTE_SPLIT) $split_cell 0]
  utl::info FLW 7215 "Repair: $split nets with a load over $::env(REPAIR_ROUTE_SPLIT) ps split half way along their routes."
  repair_parasitics
  repair_report "with the long routes split"
}

# Output port buffers far from their pins
# The placer leaves a port buffer anywhere along the line from its driver to
# its pin, since both of its nets have two pins. On R27's routed slice 36 of
# the 96 output port buffers stood more than 40 um from their pins, and
# res_valid's BUFx10 drove 131 um of wire to the east edge at 103.8 ps. A
# port whose driver stands further than REPAIR_PORT_DISTANCE (um) from its
# pin gets a buffer beside the pin. The resizer estimates both of the split
# net's halves from placement, and the slew repair below buffers the long
# half like any other net.
set ::port_buffer_master BUFx4_ASAP7_75t_R
set core [$block getCoreArea]
set ::port_buffer_width [[[ord::get_db] findMaster $::port_buffer_master] getWidth]
set ::port_buffer_height [[[ord::get_db] findMaster $::port_buffer_master] getHeight]

# A port buffer on a net, its lower left corner at a point (dbu) moved into
# the core
proc repair_port_buffer { net x y } {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - $::port_buffer_width) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - $::port_buffer_height) }]
  insert_buffer -buffer_cell $::port_buffer_master -net [sta::find_net [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_net
}
if { !$split_only } {
  set port_distance [expr { [env_var_exists_and_non_empty REPAIR_PORT_DISTANCE] ? $::env(REPAIR_PORT_DISTANCE) : 40 }]
  set port_buffered 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set far 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set box [[$iterm getInst] getBBox]
        set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
        if { [ord::dbu_to_microns $distance] > $port_distance } {
          set far 1
        }
      }
    }
    if { !$far } {
      continue
    }
    repair_port_buffer $net [expr { $pin_x - $::port_buffer_width / 2 }] [expr { $pin_y - $::port_buffer_height / 2 }]
    incr port_buffered
  }
  utl::info FLW 7178 "Repair: $port_buffered output ports further than $port_distance um from their drivers buffered at their pins."
  repair_report "with the port buffers at the pins"
}

# Margins for the route that follows: the repair sees the nets that it makes
# by placement estimates, and the new leaf clock nets too. With the flow's
# margins (0 ps setup, 15 ps hold) and buffer removal allowed, R18's first
# round came back from extraction at -20.5 ps setup, 42 header inputs 9 ps short
# of hold at FF, and 136 pins over the slew limit, most where removed
# buffers had stood. So no buffer is removed, and slew is repaired again last.
if { !$split_only } {
  set setup_margin [expr { [env_var_exists_and_non_empty REPAIR_SETUP_MARGIN] ? $::env(REPAIR_SETUP_MARGIN) : 20 }]
  set hold_margin [expr { [env_var_exists_and_non_empty REPAIR_HOLD_MARGIN] ? $::env(REPAIR_HOLD_MARGIN) : 25 }]
  repair_design_helper
  repair_report "after slew repair"
  log_cmd repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_buffer_removal -repair_tns 100 -verbose
  repair_report "after setup repair"
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_buffer_removal -repair_tns 100 -verbose
  repair_report "after hold repair"
  repair_design_helper
  repair_report "after the last slew repair"
}

# Output ports
# The resizer leaves the port buffers alone, and after R27's repair the buffer
# of res_ports[36] drove 11 fF of wire to its pin at 101 ps. A port over the
# repair's slew target takes a buffer two sizes up. The target follows the
# constraints' limit, REPAIR_SLEW_LIMIT (ps), which the ECO revision sets to
# 75 ps.
if { !$split_only } {
  set slew_limit [expr { [env_var_exists_and_non_empty REPAIR_SLEW_LIMIT] ? $::env(REPAIR_SLEW_LIMIT) : 100 }]
  set port_target [expr { $slew_limit * (1 - $::env(SLEW_MARGIN) / 100.0) }]
  set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  set upsized 0
  foreach port [all_outputs] {
    set pin [sta::find_pin [get_full_name $port]]
    if { [get_property $pin slew_max] <= $port_target } {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size vt] } {
        continue
      }
      set index [lsearch -exact $buffer_sizes $size]
      if { $index < 0 } {
        continue
      }
      set bigger [lindex $buffer_sizes [expr { min($index + 2, [llength $buffer_sizes] - 1) }]]
      set master [[ord::get_db] findMaster ${bigger}_ASAP7_75t_$vt]
      if { $master ne "NULL" && $bigger ne $size } {
        $driver swapMaster $master
        incr upsized
      }
    }
  }
  utl::info FLW 7173 "Repair: $upsized output port buffers upsized for slew."
  repair_report "after the port buffers"
}

# Input ports with a slow load
# An input's edge comes from the driver that the constraints give the port,
# so a load some way from the pin sees a slow edge that no cell inside can
# mend. In the ECO revision of R29's slice the input buffer of
# cfg_wdata[94], 16.9 um from its pin, read 75.2 ps against 75 ps. With
# REPAIR_INPUT_SLEW (ps) set, such a port gets a buffer beside its pin.
if { [env_var_exists_and_non_empty REPAIR_INPUT_SLEW] } {
  set input_buffered 0
  foreach port [all_inputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set worst [expr { max($worst, [repair_pin_slew $iterm]) }]
      }
    }
    if { $worst <= $::env(REPAIR_INPUT_SLEW) } {
      continue
    }
    set pin_box [$bterm getBBox]
    repair_port_buffer $net [expr { ([$pin_box xMin] + [$pin_box xMax] - $::port_buffer_width) / 2 }] \
      [expr { ([$pin_box yMin] + [$pin_box yMax] - $::port_buffer_height) / 2 }]
    incr input_buffered
  }
  utl::info FLW 7180 "Repair: $input_buffered input ports with a load over $::env(REPAIR_INPUT_SLEW) ps buffered at their pins."
  repair_report "with the input ports buffered"
}

# Resized cells that no longer fit in place
# With REPAIR_KEEP_PLACEMENT set, as in the ECO revision, whose placement is
# frozen, no cell of the start may move. A resized cell that now overlaps
# another cell or leaves the core takes its old size back, and every cell of
# the start is locked, so legalization moves only the new cells.
set keep_placement [env_var_exists_and_non_empty REPAIR_KEEP_PLACEMENT]
if { $keep_placement } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![dict exists $cells_before [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      continue
    }
    set old_master [lindex [dict get $cells_before $name] 0]
    if { [[$inst getMaster] getName] eq $old_master } {
      continue
    }
    set box [$inst getBBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    set x_high [$box xMax]
    set y_high [$box yMax]
    set fits [expr { $x_low >= [$core xMin] && $x_high <= [$core xMax] && $y_low >= [$core yMin] && $y_high <= [$core yMax] }]
    foreach other $boxes {
      lassign $other other_inst other_x_low other_y_low other_x_high other_y_high
      if { $other_x_low < $x_high && $other_x_high > $x_low && $other_y_low < $y_high && $other_y_high > $y_low
           && $other_inst ne $inst } {
        set fits 0
        break
      }
    }
    if { !$fits } {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      incr restored
    }
  }
  utl::info FLW 7179 "Repair: $restored resized cells did not fit in place and took their old size back."
  repair_report "with every cell of the start in place"
}

# Only the new cells, and the resized ones unless the start stays in place,
# move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
       && ($keep_placement
           || [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]) } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and nets
set cells_after [repair_cells $block]
set changed_cells {}
dict for {name cell} $cells_after {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell } {
    dict set changed_cells $name 1
  }
}
set removed_cells 0
dict for {name cell} $cells_before {
  if { ![dict exists $cells_after $name] } {
    incr removed_cells
  }
}

# Incremental reroute
# A net keeps its wires unless it is new, its pins changed, it reaches a
# cell that is new, resized or moved, or pin access now puts the preferred
# access point of one of its pins elsewhere. The detailed router takes the
# kept wires as the nets' own routing and leaves them alone in its first
# passes, so the parasitics that the repair read stay true for the untouched
# nets. A full reroute moved the slack by 20 ps or more (R24's second round).
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args

# A kept wire must end on a point that pin access still offers, so a net
# with a pin whose preferred access point moved is routed again too.
set access_after [repair_access_points $block]
set changed_nets 0
set access_moved 0
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [repair_net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $changed_cells [[$iterm getInst] getName]] } {
      set changed 1
      break
    }
  }
  incr changed_nets $changed
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { [dict get $access_before $pin] ne [dict get $access_after $pin] } {
        set changed 1
        incr access_moved
        break
      }
    }
  }
  if { [$net getWire] eq "NULL" } {
    continue
  }
  if { $changed } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  } else {
    incr kept
  }
}
utl::info FLW 7170 "Repair: [dict size $changed_cells] cells new, resized or moved, $removed_cells removed,\
  $changed_nets nets changed, $access_moved with a pin whose access point moved;\
  wires removed from $rerouted nets, kept on $kept."

if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Pins without access
# Should the detailed router stop on a pin without an access point inside
# its window (DRT-1231), the nets on the named cell and on every cell within
# REPAIR_CLEAR_MARGIN (um) of it lose their wires, the global route runs
# again for them, and the detailed route starts over from the checkpoint.
# R40's first round stopped so three times, each 40 minutes in, on scan
# pins of the violation log and the register file, so a round gives up only
# after five attempts.
source [file join [file dirname [info script]] clear_wires.tcl]
proc repair_clear_around { block pin margin } {
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr { $split - 1 }]]
  if { $inst_name eq "PIN" } {
    set bterm [$block findBTerm [string range $pin [expr { $split + 1 }] end]]
    if { $bterm eq "NULL" } {
      utl::error FLW 7175 "Repair: no port for $pin."
    }
    set box [$bterm getBBox]
  } else {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      utl::error FLW 7175 "Repair: no cell for $pin."
    }
    set box [$inst getBBox]
  }
  set bloat [ord::microns_to_dbu $margin]
  set x_low [expr { [$box xMin] - $bloat }]
  set y_low [expr { [$box yMin] - $bloat }]
  set x_high [expr { [$box xMax] + $bloat }]
  set y_high [expr { [$box yMax] + $bloat }]
  set cleared [clear_wires_in_box $block $x_low $y_low $x_high $y_high]
  utl::info FLW 7176 "Repair: $pin had no access point; wires removed from $cleared nets around it."
}

set clear_margin [expr { [env_var_exists_and_non_empty REPAIR_CLEAR_MARGIN] ? $::env(REPAIR_CLEAR_MARGIN) : 2.0 }]
# Pins that stopped an earlier run of the same round
# REPAIR_CLEAR_FILE names a file that collects the pins of every DRT-1231
# stop. The router stops on the same pins again when the same round runs
# again at the same thread count, so a rerun clears around them before its
# first attempt and routes as the earlier run's next attempt would have; a
# cell that is no longer there is passed over. Lines that begin with # are
# notes.
set clear_file [expr { [env_var_exists_and_non_empty REPAIR_CLEAR_FILE] ? $::env(REPAIR_CLEAR_FILE) : "" }]
if { $clear_file ne "" && [file exists $clear_file] } {
  set file [open $clear_file]
  set known {}
  foreach line [split [read $file] "\n"] {
    if { [string match "#*" [string trim $line]] } {
      continue
    }
    lappend known {*}$line
  }
  close $file
  foreach pin $known {
    set inst_name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    if { $inst_name ne "PIN" && [$block findInst $inst_name] eq "NULL" } {
      utl::warn FLW 7181 "Repair: $pin from $clear_file has no cell; passed over."
      continue
    }
    repair_clear_around $block $pin $clear_margin
  }
  utl::info FLW 7182 "Repair: [llength $known] pins from earlier stops of this round cleared around before the first attempt."
}

# The global router routes only the nets without wires and takes the kept
# wires off its capacity. Its incremental mode is not used because a cell
# that had moved under it left its net without a segment at the pin
# (GRT-0703, R23).
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set route_odb $::env(RESULTS_DIR)/6_0_repair_route.odb
set route_pins $::env(RESULTS_DIR)/6_0_repair_route.pins
set ::env(REPAIR_ROUTE_ARGS) [list -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt -verbose 1 {*}$additional_args]
# REPAIR_ROUTE_END_ITER caps the router's passes. Each route of R42's rounds
# ran all 64 with the same three violations, about 40 minutes, where a full
# route of the top reaches its last few by the fourth pass (R32, R33); what a
# capped route leaves goes to the clean-up after the last round.
if { [env_var_exists_and_non_empty REPAIR_ROUTE_END_ITER] } {
  lappend ::env(REPAIR_ROUTE_ARGS) -droute_end_iter $::env(REPAIR_ROUTE_END_ITER)
}
set ::env(REPAIR_ROUTE_PINS) $route_pins
for { set attempt 1 } { 1 } { incr attempt } {
  write_db $route_odb
  file delete -force $route_pins
  set ::env(REPAIR_ROUTE_ODB) $route_odb
  set failed [catch { exec {*}$::env(OPENROAD_CMD) -no_splash [info script] >@ stdout 2>@ stderr } message]
  unset ::env(REPAIR_ROUTE_ODB)
  if { !$failed } {
    break
  }
  set pins {}
  if { [file exists $route_pins] } {
    set file [open $route_pins]
    set pins [read -nonewline $file]
    close $file
  }
  if { $pins eq "" || $attempt >= 5 } {
    utl::error FLW 7174 "Repair: detailed route failed on attempt $attempt: $message"
  }
  if { $clear_file ne "" } {
    set file [open $clear_file a]
    puts $file $pins
    close $file
  }
  foreach pin $pins {
    repair_clear_around $block $pin $clear_margin
  }
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
}
file delete $route_odb

if { $design_slew ne "" } {
  log_cmd set_max_transition $design_slew [current_design]
}
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
