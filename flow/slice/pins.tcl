# Slice pins by edge: header link west, results and credit east, and the
# configuration bus, scan, clock and reset on the south service edge
#
# Pins go on after the grid so that the south pins can keep off the M5 straps.
# Every copy of the slice has the same pin order; the top mirrors rows r0, r2
# and r4 about the x axis.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Track positions in um of a layer, between two bounds, that keep clear of
# the given intervals
proc free_tracks {layer from to blocked} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {[[$grid getTechLayer] getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set free {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $from || $position > $to} continue
    set clear 1
    foreach interval $blocked {
      lassign $interval low high
      if {$position > $low && $position < $high} { set clear 0 }
    }
    if {$clear} { lappend free $position }
  }
  return $free
}

# Puts the pins in order on evenly spread free tracks of one edge
proc spread_pins {names edge layer tracks} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  set available [llength $tracks]
  if {$count > $available} {
    utl::error FLW 921 "$count pins need more than the $available free tracks of $layer on the $edge edge"
  }
  set step [expr {double($available) / $count}]
  set depth 0.3
  set index 0
  foreach name $names {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list [expr {$depth / 2}] $position]; set size [list $depth 0.024] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $position]; set size [list $depth 0.024] }
      south { set location [list $position [expr {$depth / 2}]]; set size [list 0.024 $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# M5 straps and their spacing, to keep south pins off their tracks
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]]
    }
  }
}
set straps [lsort -unique $straps]

# Header link, west edge
set header_pins [concat hdr_valid hdr_ready [bits hdr_port_class 8] [bits hdr_tag 16] [bits hdr_header 128]]
spread_pins $header_pins west M4 [free_tracks M4 [expr {$core_ly + 1}] [expr {$core_uy - 1}] {}]

# Result bus and credit, east edge
set result_pins [concat res_credit res_valid res_readback [bits res_status 8] [bits res_tag 16] [bits res_ports 64]]
spread_pins $result_pins east M4 [free_tracks M4 [expr {$core_ly + 1}] [expr {$core_uy - 1}] {}]

# Service edge: clock and reset in the middle, each scan chain's ends at the
# ends of its quarter of the width, the configuration bus spread between
set middle [expr {$die_width / 2}]
set special [list [list scan_en [expr {$middle - 1.0}]] [list clk $middle] [list rst_n [expr {$middle + 1.0}]]]
set quarter [expr {($core_ux - $core_lx) / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  lappend special [list "scan_in\[$chain\]" [expr {$core_lx + $chain * $quarter + 1.5}]]
  lappend special [list "scan_out\[$chain\]" [expr {$core_lx + ($chain + 1) * $quarter - 1.5}]]
}
set kept_clear $straps
foreach pin $special {
  lassign $pin name position
  set tracks [free_tracks M5 [expr {$position - 0.5}] [expr {$position + 0.5}] $straps]
  if {![llength $tracks]} {
    utl::error FLW 922 "no free M5 track near $position for $name"
  }
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} { set best $track }
  }
  set position $best
  spread_pins [list $name] south M5 [list $position]
  lappend kept_clear [list [expr {$position - 0.4}] [expr {$position + 0.4}]]
}

set configuration_pins [concat cfg_write cfg_read cfg_select [bits cfg_table 3] [bits cfg_index 8] \
  [bits cfg_word 2] [bits cfg_wdata 256] cfg_ready]
spread_pins $configuration_pins south M5 [free_tracks M5 [expr {$core_lx + 1}] [expr {$core_ux - 1}] $kept_clear]

# Every port has its pin
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 923 "port [$bterm getName] has no pin"
  }
}
