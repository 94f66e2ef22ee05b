# After the tree: each SRAM clock pin is hung on the ungated register tree,
# then timing is repaired against the measured clock arrival

set block [ord::get_db_block]

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a clock net reaches its root through buffers alone
proc on_ungated_tree {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Leaf nets of the ungated tree, with the registers on them
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  lappend leaves [list $net {*}[centre_of $inst]]
}

# Each SRAM clock pin gets a buffer of its own, a twin of the leaf buffer that
# drives the nearest register on the ungated tree, fed from that buffer's
# input and placed at the pin. The SRAM is then clocked with the registers
# beside it, and the leaf's load and slew stay as the tree builder made them.
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [centre_of $pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {![on_ungated_tree $net $root]} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 962 "no ungated clock leaf for [[$pin getInst] getName]"
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  # The group table's read clock is fed from the leaf net itself, a buffer
  # later than the registers. Its read address is the slice's longest cycle-1
  # path (-91 ps in R08), while its data has some 500 ps to spare into R3.
  if {[[$pin getInst] getName] eq "u_group/u_macro" && [[$pin getMTerm] getName] eq "rclk"} {
    set parent $best
  }
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$count"]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Left of the pin, since the SRAM pins face left; legalized below
  set site_x [expr {$x - 2 * [$master getWidth]}]
  $buffer setLocation $site_x [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 963 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$buffer getName] beside [$leaf_buffer getName]"
  incr count
}
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_restitch.tcl]

# Hold repair takes the delay cells, and setup repair SLVT where a path needs
# it. Flops, latches, clock gates and clock inverters stay LVT and RVT.
unset_dont_use {HB*_ASAP7_75t_* *_ASAP7_75t_SL}
set_dont_use $::env(SLICE_SLVT_KEEP_OUT)

# Port budgets now count from the measured arrival
set ::clock_tree_built 1
read_sdc $::env(IRT_SLICE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
