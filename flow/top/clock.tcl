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
set west_branch_x [expr { $trunk_x - $slice_width / 4 }]
set east_branch_x [expr { $trunk_x + $slice_width / 4 }]
set buffer BUFx12f_ASAP7_75t_L
set clock_net [[$block findBTerm clk] getNet]

# New buffer on clk driving the given loads; its input pin. insert_buffer
# adds a number to the names that it is given. The tree builder skips a net
# whose driver it takes for one of its own buffers (CTS-0105), so the trunk's
# buffers are marked as netlist cells.
proc clock_buffer { name loads location } {
  set inst [insert_buffer -buffer_cell $::clock_buffer_cell -net $::clock_net_name \
    -load_pins $loads -location $location -buffer_name $name -net_name $name]
  set name [get_full_name $inst]
  [[ord::get_db_block] findInst $name] setSourceType NETLIST
  return $name/A
}

set ::clock_buffer_cell $buffer
set ::clock_net_name [$clock_net getName]

# Sinks of the top's own tree
# Every sink of clk but the slices is a register or clock gate of the top,
# built into a tree below the hub tap by the tree builder.
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if { ![[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal] } {
    lappend top_sinks [$iterm getName]
  }
}

# Slice branches
# Each pair of rows shares one channel, where its slices' clock pins face
# each other in the middle of their edges. A branch buffer halfway between
# the trunk and those pins drives them. Pair 0 also feeds the southeast
# slices.
set slots [top_slots]
set branches {}
for {set pair 0} {$pair < 3} {incr pair} {
  set y [expr { (2 * $pair + 1) * $pitch + $row_channel / 2 }]
  foreach side {west east} x [list $west_branch_x $east_branch_x] {
    set pins {}
    dict for {name slot} $slots {
      lassign $slot column row
      if { $column eq $side && $row / 2 == $pair } {
        lappend pins $name/clk
      }
    }
    if { [llength $pins] } {
      dict lappend branches $pair [clock_buffer clk_pair${pair}_$side $pins [top_microns [list $x $y] $dbu]]
    }
  }
}

# Hub tap
set hub [dict get $geometry hub]
set hub_x [expr { ([lindex $hub 0] + [lindex $hub 2]) / 2 }]
set hub_y [expr { ([lindex $hub 1] + [lindex $hub 3]) / 2 }]
set hub_tap [clock_buffer clk_hub $top_sinks [top_microns [list $hub_x $hub_y] $dbu]]

# Trunk
# Up and down the central channel from the inner corner, with one stage on
# every route, so that every slice pin and the hub tap lie five buffers from
# the clk pin.
set corner_y [expr { 3 * $pitch + $row_channel / 2 }]
set down [clock_buffer clk_trunk_down [dict get $branches 0] \
  [top_microns [list $trunk_x [expr { 2 * $pitch + $row_channel / 2 }]] $dbu]]
set middle [clock_buffer clk_trunk_middle [dict get $branches 1] [top_microns [list $trunk_x $corner_y] $dbu]]
set up [clock_buffer clk_trunk_up [dict get $branches 2] \
  [top_microns [list $trunk_x [expr { 4 * $pitch + $row_channel / 2 }]] $dbu]]
set to_hub [clock_buffer clk_trunk_hub $hub_tap [top_microns [list [expr { $trunk_x + 2000 }] $corner_y] $dbu]]
set corner [clock_buffer clk_trunk_corner [list $down $middle $up $to_hub] [top_microns [list $trunk_x $corner_y] $dbu]]
set riser [clock_buffer clk_trunk_riser $corner [top_microns [list $trunk_x [expr { 3 * $pitch / 2 }]] $dbu]]
clock_buffer clk_trunk_root $riser [top_microns [list $trunk_x [expr { $row_channel / 2 }]] $dbu]

# Tree below the hub tap and behind its clock gates, and pclk's tree in the
# hub. With -clk_nets the builder builds only the nets listed, so pclk,
# left out, reached its 91 registers with no tree (R17).
set hub_inst [[ord::get_db_block] findInst [file dirname $hub_tap]]
set tree_nets [[[$hub_inst findITerm Y] getNet] getName]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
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
