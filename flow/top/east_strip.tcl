# East strip: each link's output registers and credit input register beside
# their pins, as the floorplan puts them, after global placement
#
# The placer weighs a result register's pull toward the hub (the read-back
# divert and the log's input registers) against its pin, and left the worst
# ones 300 um from the east edge: vec_ports[352] reached its pin 111 ps late
# (R20). Here every register of a result field, vec_valid and the credit input
# register moves into the strip at its pin's height. Legalization then settles
# them; the slice-to-register route keeps its whole cycle less the slice's
# result budget.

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
# turn, so that neighbours in height stand side by side
set columns [expr { max(1, int(($strip_x1 - $strip_x0) / round(2.5 * $dbu))) }]
set step [expr { ($strip_x1 - $strip_x0) / $columns }]
set rank 0
foreach move [lsort -integer -index 1 $moves] {
  lassign $move inst y
  set master [$inst getMaster]
  set x [expr { $strip_x0 + ($rank % $columns) * $step }]
  set x [expr { min($x, $strip_x1 - [$master getWidth]) }]
  $inst setLocation $x [expr { $y - [$master getHeight] / 2 }]
  incr rank
}
utl::info FLW 7163 "East strip [join [top_microns [list $strip_x0 $strip_x1] $dbu] { to }] um:\
  [llength $moves] output and credit registers beside their pins, $columns columns."
