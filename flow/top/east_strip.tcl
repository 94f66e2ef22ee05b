# East strip: each link's output registers and credit input register beside
# their pins, as the floorplan puts them, before global placement
#
# The placer weighs a result register's pull toward the hub (the read-back
# divert and the log's input registers) against its pin, and left the worst
# ones 300 um from the east edge: vec_ports[352] reached its pin 111 ps late
# (R20). Moved into the strip after global placement, the registers left
# their output inverters where the placer had put them, and the path to the
# pin crossed the die twice (R21, -142 ps). So every register of a result
# field, vec_valid and the credit input register now stands in the strip at
# its pin's height, on a legal site, fixed while the placer places the rest
# around it; global_place_post.tcl frees them again for legalization and
# repair.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]

# The strip lies between the southeast column's slots and the core's east
# edge, less a halo of one site column at each side.
set strip_x0 [expr { [dict get $geometry half_width] + [dict get $geometry slice_width] \
  + round(1.08 * $dbu) }]
set strip_x1 [expr { [dict get $geometry width] - round(($::top_core_inset + 0.54) * $dbu) }]
if { $strip_x1 - $strip_x0 < round(4.0 * $dbu) } {
  utl::error FLW 7160 "East strip [top_microns [list $strip_x0 $strip_x1] $dbu] um is too narrow."
}

# Register of a pin, by the netlist name: the database keeps the escaped
# brackets of the flattened names
proc strip_port { name } {
  if { [regexp {^u_output_stage\.(vec_ports|vec_tag|vec_status|vec_valid|res_credit)\\?\[([0-9]+)\\?\]} \
      $name -> field bit] } {
    if { $field eq "res_credit" } {
      set field vec_credit
    }
    return "$field\[$bit\]"
  }
  return ""
}

set moves {}
foreach inst [$block getInsts] {
  set port [strip_port [$inst getName]]
  if { $port eq "" } {
    continue
  }
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 7161 "No port $port for [$inst getName]."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend moves [list $inst [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength $moves] != 8 * (64 + 16 + 8 + 1 + 1) } {
  utl::error FLW 7162 "Expected 720 output and credit registers, found [llength $moves]."
}

# Registers in the order of their pins, dealt across the strip's width in
# turn, so that neighbours in height stand side by side, each on a row and
# site of its own
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_y0 [lindex [lsort -integer [dict keys $row_orient]] 0]
set columns [expr { max(1, int(($strip_x1 - $strip_x0) / round(2.5 * $dbu))) }]
set step [expr { (($strip_x1 - $strip_x0) / $columns / $site_width) * $site_width }]
set taken {}
set rank 0
foreach move [lsort -integer -index 1 $moves] {
  lassign $move inst y
  set master [$inst getMaster]
  set column [expr { $rank % $columns }]
  set x [expr { $strip_x0 + (($column * $step) / $site_width) * $site_width }]
  set x [expr { min($x, $strip_x1 - [$master getWidth]) }]
  set x [expr { ($x / $site_width) * $site_width }]
  set row_index [expr { int(round(double($y - $row_height / 2 - $row_y0) / $row_height)) }]
  # Next free row of this column, alternately above and below
  for {set offset 0} {[dict exists $taken $column,[expr { $row_index + $offset }]]} {} {
    set offset [expr { $offset > 0 ? -$offset : 1 - $offset }]
  }
  incr row_index $offset
  dict set taken $column,$row_index 1
  set y [expr { $row_y0 + $row_index * $row_height }]
  if { ![dict exists $row_orient $y] } {
    utl::error FLW 7164 "No row at [expr { double($y) / $dbu }] um for [$inst getName]."
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr rank
}
set ::east_strip_registers [lmap move $moves { lindex $move 0 }]
utl::info FLW 7163 "East strip [join [top_microns [list $strip_x0 $strip_x1] $dbu] { to }] um:\
  [llength $moves] output and credit registers fixed beside their pins, $columns columns."
