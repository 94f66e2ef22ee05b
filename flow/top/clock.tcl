# Clock trunk of irt_top, built before the tree builder runs

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set pitch [dict get $geometry row_pitch]
set half_width [dict get $geometry half_width]
set slice_width [dict get $geometry slice_width]
set slice_height [dict get $geometry slice_height]
set row_channel [expr { $pitch - $slice_height }]
set trunk_x [expr { ([dict get $geometry west_x] + $slice_width + $half_width) / 2 }]
set buffer BUFx12f_ASAP7_75t_L
set clock_net [[$block findBTerm clk] getNet]

# New buffer driving the given loads, which hang on the given net; its input
# pin. insert_buffer adds a number to the names that it is given. The tree
# builder skips a net whose driver it takes for one of its own buffers
# (CTS-0105), so the trunk's buffers are marked as netlist cells.
proc clock_buffer_on { net_name name loads location } {
  set inst [insert_buffer -buffer_cell $::clock_buffer_cell -net $net_name \
    -load_pins $loads -location $location -buffer_name $name -net_name $name]
  set name [get_full_name $inst]
  [[ord::get_db_block] findInst $name] setSourceType NETLIST
  return $name/A
}

proc clock_buffer { name loads location } {
  return [clock_buffer_on $::clock_net_name $name $loads $location]
}

set ::clock_buffer_cell $buffer
set ::clock_net_name [$clock_net getName]

# Clock wire lengths
# ASAP7's M4 and M5 have about 20 ohm/um, so a clock wire of 150 um edges at
# about 240 ps at SS whatever drives it, and one of 70 um at about 40 ps. R32's
# global route had its slowest clock nets there: pclk's port wire (443 ps,
# 275 um from the port to the tree's root), the southeast branch (173 ps, a
# 55 um leaf net that the router put on M2, since the clock layers M4 and up
# serve only nets that drive buffers), delay buffers that stood at their
# drivers and drove the whole wire (163 ps), and the hub tree's lowest level,
# whose branch points stood at the hub's south edge and drove leaf buffers
# 130 um down the east strip (234 ps). So no clock wire here is meant to pass
# about 60 um, every slice pin pair has a buffer of its own beside it, the
# east strip has a tree of its own, and delay buffers stand at their loads
# (clock_balance.tcl).
set ::max_clock_wire [expr { 60 * $dbu }]

# A point over a slice moves to the middle of a channel beside it, in DBU:
# the one ahead when the point travels along y (direction 1 up, -1 down),
# else the nearer one.
proc clock_free_point { x y { direction 0 } } {
  set geometry $::clock_geometry
  set w [dict get $geometry slice_width]
  set h [dict get $geometry slice_height]
  set pitch [dict get $geometry row_pitch]
  set channel [expr { $pitch - $h }]
  dict for {name slot} [dict get $geometry slot] {
    lassign $slot slot_x slot_y
    if { $x > $slot_x && $x < $slot_x + $w && $y > $slot_y && $y < $slot_y + $h } {
      set below [expr { $slot_y - $channel / 2 }]
      set above [expr { $slot_y + $h + $channel / 2 }]
      if { $direction > 0 } {
        set y $above
      } elseif { $direction < 0 } {
        set y $below
      } else {
        set y [expr { $y - $below < $above - $y ? $below : $above }]
      }
      break
    }
  }
  return [list $x $y]
}
set ::clock_geometry $geometry

# Repeaters along a path of axis-parallel legs (points in DBU), one at its
# start and then one every max_clock_wire or less, each later one driving the
# one before, the last one driving the loads. A repeater that would stand over
# a slice moves ahead to the next channel. Returns the first one's input pin
# and the last one's output net.
proc clock_chain { net_name name loads path } {
  set limit $::max_clock_wire
  set points [list [lindex $path 0]]
  # Distance travelled since the last repeater
  set travelled 0
  lassign [lindex $path 0] x0 y0
  foreach corner [lrange $path 1 end] {
    lassign $corner x1 y1
    while { $travelled + abs($x1 - $x0) + abs($y1 - $y0) > $limit } {
      set step [expr { $limit - $travelled }]
      if { $x1 != $x0 } {
        set x0 [expr { $x0 + ($x1 > $x0 ? $step : -$step) }]
        lassign [clock_free_point $x0 $y0] x0 y0
      } else {
        set direction [expr { $y1 > $y0 ? 1 : -1 }]
        set y0 [expr { $y0 + $direction * $step }]
        lassign [clock_free_point $x0 $y0 $direction] x0 y0
        if { ($y0 - $y1) * $direction > 0 } {
          set y0 $y1
        }
      }
      lappend points [list $x0 $y0]
      set travelled 0
    }
    set travelled [expr { $travelled + abs($x1 - $x0) + abs($y1 - $y0) }]
    set x0 $x1
    set y0 $y1
  }
  # The last leg's rest is left to the loads' own wire
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $points]
  for {set k [expr { $count - 1 }]} {$k >= 0} {incr k -1} {
    set input [clock_buffer_on $net_name ${name}_$k $loads [top_microns [lindex $points $k] $dbu]]
    if { $k == $count - 1 } {
      set last [file dirname $input]
    }
    set loads [list $input]
  }
  set output [[[[ord::get_db_block] findInst $last] findITerm Y] getNet]
  return [list $input [$output getName]]
}

# Centre of some pins' cells, in DBU
proc clock_centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# pclk
# A chain from the port to the middle of the hub's APB registers, so that the
# port's weak driver sees one buffer beside it and the tree's root no long
# wire: west along the south strip, then north across u_slice6 and u_slice7.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_iterms {}
foreach iterm [$pclk_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend pclk_iterms $iterm
  }
}
set box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pclk_port [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$core yMin] + $dbu }]]
lassign [clock_centre $pclk_iterms] centre_x centre_y
lassign [clock_chain [$pclk_net getName] pclk_chain [lmap iterm $pclk_iterms { $iterm getName }] \
  [list $pclk_port [list $centre_x [lindex $pclk_port 1]] [list $centre_x $centre_y]]] pclk_input pclk_tree_net

# Sinks of the top's own tree
# Every sink of clk but the slices is a register or clock gate of the top,
# built into a tree below the hub tap by the tree builder. The configuration
# data's clock gate has a tap of its own (below). A register that reaches into
# the east strip goes on the strip's tree: on R41b, 20 output registers that
# straddled its west edge hung on the hub tree's far leaves, 48 to 54 ps after
# the mean of the top's registers.
set cfg_gate u_register_file.u_cfg_data.u_clock_gate.u_cell
set strip_x [expr { $half_width + $slice_width }]
set top_sinks {}
set east_sinks {}
set cfg_sinks {}
foreach iterm [$clock_net getITerms] {
  if { ![[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal] } {
    if { [[$iterm getInst] getName] eq $cfg_gate } {
      lappend cfg_sinks $iterm
    } elseif { [[[$iterm getInst] getBBox] xMax] > $strip_x } {
      lappend east_sinks $iterm
    } else {
      lappend top_sinks $iterm
    }
  }
}
if { [llength $cfg_sinks] != 1 } {
  utl::error FLW 7197 "Expected one clock pin of $cfg_gate on clk, found [llength $cfg_sinks]."
}

# Link-state copies at the header links
# Each header link's copy of the link state stands at the west edge, about
# 150 um from the hub, and on the hub tree's farthest leaves it came 79 to
# 123 ps after the mean of the top's registers at the tree (R41b). So each
# gets a chain of its own from the nearest slice leaf buffer (below), which
# clock_balance.tcl then delays to the mean.
set link_sinks {}
set hub_sinks {}
foreach iterm $top_sinks {
  if { [string match hdr_link_up* [[$iterm getInst] getName]] } {
    lappend link_sinks $iterm
  } else {
    lappend hub_sinks $iterm
  }
}
set top_sinks $hub_sinks

# Slice branches
# Each pair of rows shares one channel, where its slices' clock pins face
# each other in the middle of their edges. In that channel a split buffer on
# the trunk feeds a branch buffer halfway to each side's pins, and that one a
# leaf buffer beside them, so that no wire passes about 55 um and the leaf net,
# the only one that the router may put below M4, is the channel's width.
# Pair 0 also feeds the southeast slices.
set slots [top_slots]
set splits {}
for {set pair 0} {$pair < 3} {incr pair} {
  set y [expr { (2 * $pair + 1) * $pitch + $row_channel / 2 }]
  set branches {}
  foreach side {west east} {
    set pins {}
    dict for {name slot} $slots {
      lassign $slot column row
      if { $column eq $side && $row / 2 == $pair } {
        lappend pins $name/clk
        lassign [dict get $geometry slot $name] slot_x
      }
    }
    if { [llength $pins] } {
      set pin_x [expr { $slot_x + $slice_width / 2 }]
      set leaf [clock_buffer clk_leaf_pair${pair}_$side $pins [top_microns [list $pin_x $y] $dbu]]
      lappend branches [clock_buffer clk_pair${pair}_$side $leaf \
        [top_microns [list [expr { ($trunk_x + $pin_x) / 2 }] $y] $dbu]]
    }
  }
  dict set splits $pair [clock_buffer clk_trunk_split$pair $branches [top_microns [list $trunk_x $y] $dbu]]
}

foreach iterm $link_sinks {
  lassign [clock_centre [list $iterm]] link_x link_y
  set nearest ""
  foreach leaf [$block getInsts] {
    if { ![string match clk_leaf_pair* [$leaf getName]] } {
      continue
    }
    lassign [clock_centre [list [$leaf findITerm Y]]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $link_x) + abs($leaf_y - $link_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
      set nearest_xy [list $leaf_x $leaf_y]
    }
  }
  lassign [clock_chain $::clock_net_name clk_link [list [$iterm getName]] \
    [list $nearest_xy [list $link_x [lindex $nearest_xy 1]] [list $link_x $link_y]]] link_input
  set input [[$block findInst [file dirname $link_input]] findITerm A]
  $input disconnect
  $input connect [[$nearest findITerm Y] getNet]
}
utl::info FLW 7206 "[llength $link_sinks] link-state registers clocked from the slice leaf buffers."

# Hub tap, east strip tap and the configuration data's tap
# The hub tap stands amid its registers, with one repeater between it and
# the trunk. The east strip's registers get a chain of their own from the
# same trunk buffer, down the central channel, east along the channel below
# the hub slot and down the strip. The configuration data's tap is fed one
# level earlier than the others, so that its registers can launch ahead of
# them (clock_balance.tcl).
lassign [clock_centre $top_sinks] hub_x hub_y
set hub_tap [clock_buffer clk_hub [lmap iterm $top_sinks { $iterm getName }] [top_microns [list $hub_x $hub_y] $dbu]]
set box [[$block findInst $cfg_gate] getBBox]
set cfg_tap [clock_buffer clk_cfg_tap [lmap iterm $cfg_sinks { $iterm getName }] \
  [top_microns [list [$box xMin] [$box yMin]] $dbu]]
set to_hub_x [expr { $trunk_x + 2000 }]
lassign [clock_centre $east_sinks] east_x east_y
set below_hub [expr { 2 * $pitch + $row_channel / 2 }]
lassign [clock_chain $::clock_net_name clk_east [lmap iterm $east_sinks { $iterm getName }] \
  [list [list $to_hub_x $hub_y] [list $to_hub_x $below_hub] [list $east_x $below_hub] [list $east_x $east_y]]] \
  east_input east_tree_net

# Trunk
# Up and down the central channel from the inner corner, with one stage on
# every route to a pair's split buffer, and two stages from the corner to the
# hub tap, down the central channel and east through the hub.
set corner_y [expr { 3 * $pitch + $row_channel / 2 }]
set down [clock_buffer clk_trunk_down [dict get $splits 0] \
  [top_microns [list $trunk_x [expr { 2 * $pitch + $row_channel / 2 }]] $dbu]]
set middle [clock_buffer clk_trunk_middle [dict get $splits 1] [top_microns [list $trunk_x $corner_y] $dbu]]
set up [clock_buffer clk_trunk_up [dict get $splits 2] \
  [top_microns [list $trunk_x [expr { 4 * $pitch + $row_channel / 2 }]] $dbu]]
set hub_entry [clock_buffer clk_trunk_hubentry $hub_tap \
  [top_microns [list [expr { ($trunk_x + $hub_x) / 2 }] $hub_y] $dbu]]
set to_hub [clock_buffer clk_trunk_hub [list $hub_entry $cfg_tap $east_input] \
  [top_microns [list $to_hub_x $hub_y] $dbu]]
set corner [clock_buffer clk_trunk_corner [list $down $middle $up $to_hub] [top_microns [list $trunk_x $corner_y] $dbu]]
set riser [clock_buffer clk_trunk_riser $corner [top_microns [list $trunk_x [expr { 3 * $pitch / 2 }]] $dbu]]
clock_buffer clk_trunk_root $riser [top_microns [list $trunk_x [expr { $row_channel / 2 }]] $dbu]

# Tree below the hub tap and behind its clock gates, and pclk's tree in the
# hub. With -clk_nets the builder builds only the nets listed, so pclk,
# left out, reached its 91 registers with no tree (R17).
set hub_inst [[ord::get_db_block] findInst [file dirname $hub_tap]]
set tree_nets [[[$hub_inst findITerm Y] getNet] getName]
lappend tree_nets $pclk_tree_net $east_tree_net
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net ne "NULL" } {
      lappend tree_nets [$net getName]
    }
  }
}
# The tree builder splits -clk_nets at spaces and takes the names as they
# stand in the database, escaped brackets included, so they are joined
# rather than passed as a Tcl list.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets]
# The hub's register tree spans the hub and the east strip, 200 um tall, and
# its lowest level drove leaf buffers up to 130 um away (234 ps at SS in R32's
# global route): TOP_CTS_BUFFER_DISTANCE (um) puts buffers along its wires.
if { [env_var_exists_and_non_empty TOP_CTS_BUFFER_DISTANCE] } {
  lappend ::env(CTS_ARGS) -distance_between_buffers $::env(TOP_CTS_BUFFER_DISTANCE)
}
