# After the tree: each SRAM clock pin joins the leaf net of the nearest
# register on the ungated tree, then timing is repaired against the measured
# clock arrival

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
  $pin connect $best
  utl::info FLW 963 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName]"
}

# Hold repair takes the delay cells, and setup repair SLVT where a path needs it
unset_dont_use {HB*_ASAP7_75t_* *_ASAP7_75t_SL}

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
