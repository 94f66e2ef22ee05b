# Long routed nets split at the middle of their route
#
# The post-route repair estimates the nets that it makes from placement, and
# the router may take such a net far longer. On R43's top, buffers that the
# repair had put in the channel between u_slice6 and u_slice7 fed buffers at
# u_slice7's north edge. The estimate was the 62 um straight line across the
# slice; the router, with no track free over the slice, took each net round
# its east edge, about 130 um, and nine load pins read up to 186 ps against
# the 100 ps limit. Rounds 3 and 4 rebuffered them the same way. Here a net
# whose load pin reads over the limit on its extracted parasitics gets a
# buffer where its route is halfway from the driver to that pin, so that the
# buffer stands where the router took the wire, not on the straight line.
# Only routes well over the straight distance are split, since the
# resizer's own estimate serves the rest.
# A midpoint inside a macro moves out across the macro's nearest edge.
# Sourced by flow/post_route_repair.tcl, whose procedures it uses.

# Point of a pin: the centre of its box
proc split_pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The wire as a graph on its points, layers merged: node "x y", and for each
# node a list of {neighbour length}. A path may start in the middle of
# another path's segment (a T junction), so every segment is cut at each
# point that lies on it.
proc split_wire_graph { wire } {
  set segments {}
  set points [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set last ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points $point 1
      if { $last ne "" && $last ne $point } {
        lappend segments [list $last $point]
      }
      set last $point
    }
  }
  set graph [dict create]
  foreach point [dict keys $points] {
    dict set graph $point {}
  }
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1
    lassign $to x2 y2
    set x_low [expr { min($x1, $x2) }]
    set x_high [expr { max($x1, $x2) }]
    set y_low [expr { min($y1, $y2) }]
    set y_high [expr { max($y1, $y2) }]
    # Points on the segment, by their distance from its start
    set on {}
    foreach point [dict keys $points] {
      lassign $point x y
      if { $x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high } {
        continue
      }
      if { ($x1 == $x2 && $x == $x1) || ($y1 == $y2 && $y == $y1) } {
        lappend on [list [expr { abs($x - $x1) + abs($y - $y1) }] $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    for { set index 1 } { $index < [llength $on] } { incr index } {
      lassign [lindex $on [expr { $index - 1 }]] near_distance near
      lassign [lindex $on $index] far_distance far
      set length [expr { $far_distance - $near_distance }]
      dict lappend graph $near [list $far $length]
      dict lappend graph $far [list $near $length]
    }
  }
  return $graph
}

proc split_nearest_node { graph point } {
  set best ""
  set best_distance 0
  foreach node [dict keys $graph] {
    set distance [expr { abs([lindex $node 0] - [lindex $point 0]) + abs([lindex $node 1] - [lindex $point 1]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Shortest distances and parents from one node
proc split_tree { graph start } {
  set distance [dict create $start 0]
  set parent [dict create $start ""]
  set done [dict create]
  while { 1 } {
    set node ""
    dict for {candidate value} $distance {
      if { [dict exists $done $candidate] } {
        continue
      }
      if { $node eq "" || $value < [dict get $distance $node] } {
        set node $candidate
      }
    }
    if { $node eq "" } {
      break
    }
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set value [expr { [dict get $distance $node] + $length }]
      if { ![dict exists $distance $next] || $value < [dict get $distance $next] } {
        dict set distance $next $value
        dict set parent $next $node
      }
    }
  }
  return [list $distance $parent]
}

proc split_in_macro { boxes point } {
  lassign $point x y
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if { $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high } {
      return $box
    }
  }
  return ""
}

# Macro boxes, each grown by its halo
proc split_macro_boxes { block halo } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
  return $boxes
}

# Timing pin of an iterm, as repair_pin_slew names it
proc split_sta_pin { iterm } {
  set name [[$iterm getInst] getName]
  if { [string first "\\\[" $name] < 0 } {
    set name [string map {[ \\[ ] \\]} $name]
  }
  return [get_pins "$name/[[$iterm getMTerm] getName]"]
}

# Splits one net; returns 1 when it placed a buffer
proc split_route_net { block net limit master boxes } {
  set wire [$net getWire]
  if { $wire eq "NULL" || [llength [$net getBTerms]] } {
    return 0
  }
  lassign [repair_driver_loads $net] driver loads
  if { $driver eq "" || $loads eq "" } {
    return 0
  }
  set worst ""
  set worst_slew 0
  foreach load $loads {
    set slew [get_property [split_sta_pin $load] slew_max]
    if { $slew > $worst_slew } {
      set worst $load
      set worst_slew $slew
    }
  }
  if { $worst_slew <= $limit } {
    return 0
  }
  set graph [split_wire_graph $wire]
  set start [split_nearest_node $graph [split_pin_point $driver]]
  lassign [split_tree $graph $start] distance parent
  set end [split_nearest_node $graph [split_pin_point $worst]]
  if { ![dict exists $distance $end] } {
    utl::warn FLW 7210 "Split: the route of [$net getName] does not join its driver to [[$worst getInst] getName]; passed over."
    return 0
  }
  # The route from the driver to the worst load, as points with their
  # distance from the driver
  set path {}
  for { set node $end } { $node ne "" } { set node [dict get $parent $node] } {
    set path [linsert $path 0 [list $node [dict get $distance $node]]]
  }
  set total [dict get $distance $end]
  set half [expr { $total / 2.0 }]
  # Only a long route well over the straight distance: the resizer
  # estimates the others close enough from placement, and sizes up the
  # drivers of short ones
  lassign [split_pin_point $driver] driver_x driver_y
  lassign [split_pin_point $worst] load_x load_y
  set straight [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
  if { $total < $::split_detour * $straight || $total < [ord::microns_to_dbu $::split_min_length] } {
    return 0
  }
  # The point half way along the route; one inside a macro goes out
  # across the macro's nearest edge, where the legalizer finds it a site
  set best ""
  set best_child ""
  for { set index 1 } { $index < [llength $path] } { incr index } {
    lassign [lindex $path [expr { $index - 1 }]] from from_distance
    lassign [lindex $path $index] to to_distance
    if { $to_distance < $half } {
      continue
    }
    set length [expr { $to_distance - $from_distance }]
    set fraction [expr { $length > 0 ? ($half - $from_distance) / $length : 0.0 }]
    set best [list [expr { round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])) }] \
      [expr { round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])) }]]
    set best_child $to
    break
  }
  if { $best eq "" } {
    utl::warn FLW 7211 "Split: no half way point on the route of [$net getName]; passed over."
    return 0
  }
  set box [split_in_macro $boxes $best]
  if { $box ne "" } {
    lassign $best x y
    lassign $box x_low y_low x_high y_high
    set outside {}
    foreach candidate [list [list [expr { $x_low - 1 }] $y] [list [expr { $x_high + 1 }] $y] \
                         [list $x [expr { $y_low - 1 }]] [list $x [expr { $y_high + 1 }]]] {
      if { [split_in_macro $boxes $candidate] eq "" } {
        lappend outside [list [expr { abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y) }] $candidate]
      }
    }
    if { $outside eq "" } {
      utl::warn FLW 7211 "Split: the half way point of [$net getName] has no way out of the macros; passed over."
      return 0
    }
    set best [lindex [lsort -integer -index 0 $outside] 0 1]
  }
  # The loads whose route from the driver passes the split point
  set far_pins {}
  foreach load $loads {
    set node [split_nearest_node $graph [split_pin_point $load]]
    while { $node ne "" && $node ne $best_child } {
      set node [dict get $parent $node]
    }
    if { $node ne "" } {
      lappend far_pins [split_sta_pin $load]
    }
  }
  set x [expr { [lindex $best 0] - [$master getWidth] / 2 }]
  set y [expr { [lindex $best 1] - [$master getHeight] / 2 }]
  utl::info FLW 7212 "Split: [$net getName], [[$worst getInst] getName] at [format %.1f $worst_slew] ps,\
    route [format %.1f [ord::dbu_to_microns $total]] um, [llength $far_pins] of [llength $loads] loads beyond\
    ([format %.1f [ord::dbu_to_microns [lindex $best 0]]], [format %.1f [ord::dbu_to_microns [lindex $best 1]]]) um."
  if { [info exists ::split_dry_run] && $::split_dry_run } {
    return 1
  }
  insert_buffer -buffer_cell [$master getName] -net [sta::find_net [$net getName]] -load_pins $far_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name route_split -net_name route_split_net
  return 1
}

# Every signal net with a load pin over the limit (ps), judged on the
# parasitics that the session has read, whose route to that pin is at least
# detour times the straight distance and min_length (um) long
proc split_routes { block limit master_name halo_um { detour 1.25 } { min_length 50 } } {
  set ::split_detour $detour
  set ::split_min_length $min_length
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 7213 "Split: no cell $master_name."
  }
  set boxes [split_macro_boxes $block [ord::microns_to_dbu $halo_um]]
  set names {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "SIGNAL" && ![$net isSpecial] } {
      lappend names [$net getName]
    }
  }
  set split 0
  foreach name $names {
    set net [$block findNet $name]
    set worst 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set worst [expr { max($worst, [get_property [split_sta_pin $iterm] slew_max]) }]
      }
    }
    if { $worst > $limit } {
      incr split [split_route_net $block $net $limit $master $boxes]
    }
  }
  return $split
}
