# Holds the placed slice and the flow settings to the floorplan and scan
# targets of the specification. Run through ORFS (make check-floorplan), so
# that the settings come from the configuration as the flow reads it.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {ok item detail} {
  upvar failed failed
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} { incr failed }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Targets
set utilization_target 0.52
set utilization_tolerance 0.02
set halo_um 2.0
set top_layer M6
set chains 4
set pin_sides {
  hdr_* west
  res_* east
  cfg_* south
  scan_* south
  clk south
  rst_n south
}
set middle_pins {clk rst_n}
set middle_tolerance_um 2.0

# Outline in the settings is the one in the database
set core [$block getCoreArea]
set die [$block getDieArea]
set core_setting [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}]
set die_setting [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
verdict [expr {$core_setting eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] outline \
  "core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"
verdict [expr {$die_setting eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] die "DIE_AREA $::env(DIE_AREA)"

# Utilization: cells, taps and macros over the core. Since RTL freeze the
# outline is sized for the target on the routed slice, so the floorplan and
# the placement must stay within it.
proc utilization_of {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.odb]
set utilization [utilization_of [[$floorplan_db getChip] getBlock]]
verdict [expr {$utilization <= $utilization_target}] utilization \
  [format "%.1f%% at the floorplan, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
set utilization [utilization_of $block]
set placed_limit [expr {$utilization_target + $utilization_tolerance}]
verdict [expr {$utilization <= $placed_limit}] placed_utilization \
  [format "%.1f%% placed, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $placed_limit}]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Macros: upright, with their keep-out free of cells
verdict [expr {$::env(MACRO_ROWS_HALO_X) >= $halo_um && $::env(MACRO_ROWS_HALO_Y) >= $halo_um}] halo_setting \
  "MACRO_ROWS_HALO $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) um, at least $halo_um"
set halo [expr {round($halo_um * $dbu)}]
proc in_keep_out {box keep halo} {
  return [expr {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
    && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo}]
}

# Rows must be cut in every keep-out. Cells count once legalized, that is on
# a row's site grid; global placement still leaves some in the keep-outs.
set row_sites {}
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_sites [$box yMin] [list [$box xMin] [$row getSpacing]]
  foreach macro $macros {
    if {[in_keep_out $box [$macro getBBox] [expr {$halo - 1}]]} { incr cut_rows }
  }
}
verdict [expr {!$cut_rows}] keep_out_rows "$cut_rows rows reach into a keep-out"
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $row_sites $y]} continue
  lassign [dict get $row_sites $y] row_x site
  if {($x - $row_x) % $site} continue
  foreach macro $macros {
    if {[in_keep_out [$inst getBBox] [$macro getBBox] $halo]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict [expr {![llength $intruders]}] keep_out "[llength $intruders] legalized cells within $halo_um um of a macro [lrange $intruders 0 2]"
foreach macro $macros {
  verdict [expr {[$macro getOrient] in {R0 MY}}] orientation "[$macro getName] [[$macro getMaster] getName] [$macro getOrient]"
}

# Pins: each on its edge, clock and reset in the middle of the south edge
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {$expected eq "" && [string match $pattern $name]} { set expected $side }
  }
  if {$edge ne $expected} { lappend misplaced "$name on $edge" }
  if {$name in $middle_pins} {
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    verdict [expr {abs($offset) <= $middle_tolerance_um}] middle_pin [format "%s %.2f um from the middle" $name $offset]
  }
}
verdict [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Layers: signal routing and signal pins up to M6, supply pins on M6 alone
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing_layers \
  "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  set layers [lsort -unique $layers]
  if {$supply} {
    verdict [expr {$layers eq $top_layer}] supply_pins "[$bterm getName] on $layers"
  } else {
    foreach layer $layers {
      if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
        verdict 0 signal_pins "[$bterm getName] on $layer"
      }
    }
  }
}

# Scan: four chains from scan_in to scan_out through every scan flop, and
# every scan enable on scan_en

# Instance that drives a pin's net, past repair buffers; a port name if a port does
proc source_of {iterm_or_net} {
  set net $iterm_or_net
  while {1} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

set scan_flops {}
set plain_flops {}
set unscanned {*u_sync*first_stage*}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} { lappend scan_flops $inst }
  if {[string match DFF* $master_name]} {
    set expected 0
    foreach pattern $unscanned { if {[string match $pattern [$inst getName]]} { set expected 1 } }
    if {!$expected} { lappend plain_flops [$inst getName] }
  }
}
verdict [expr {![llength $plain_flops]}] scan_flops "[llength $scan_flops] scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 2]"

set off_enable 0
foreach inst $scan_flops {
  if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} { incr off_enable }
}
verdict [expr {!$off_enable}] scan_enable "$off_enable scan flops with SE not on scan_en"

set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set input "scan_in\[$chain\]"
  set length 0
  set current [source_of [$output getNet]]
  while {$current ne "" && $current ne $input && [string match SDFH* [[$current getMaster] getName]]} {
    if {[dict exists $visited $current]} break
    dict set visited $current $chain
    incr length
    set current [source_of [[$current findITerm SI] getNet]]
  }
  lappend lengths $length
  verdict [expr {$current eq $input && $length > 0}] scan_chain_$chain "$length flops from $input to scan_out\[$chain\]"
}
verdict [expr {[dict size $visited] == [llength $scan_flops]}] scan_coverage \
  "[dict size $visited] of [llength $scan_flops] scan flops on a chain, lengths $lengths"

if {$failed} {
  utl::error FLW 951 "$failed floorplan or scan targets missed by [file tail $::env(CHECK_ODB)]"
}
puts "check_floorplan: all targets met by [file tail $::env(CHECK_ODB)]"
