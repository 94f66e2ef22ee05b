# Southeast copy of the configuration bus
# Each configuration bit is one net from its staging register to all eight
# slices, and the resize step split its tree wherever its Steiner points fell:
# the copy for u_slice6 and u_slice7 came down the central channel with the
# west column's, which then carried about 620 wires on its 620 tracks beside
# u_slice1 and u_slice7 and would not route (R30). So every such net gets a
# buffer for the two southeast slices at the hub slot's south edge, above
# their pins, whose wire crosses u_slice7 on M7. The buffers are held in two
# rows through global placement and legalized with the rest.

set ::southeast_buffers {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [top_geometry]
lassign [dict get $geometry hub] hub_x hub_y
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set margin [expr { round(1.08 * $dbu) }]
set first_row_y [expr { [$core yMin] + int(ceil(double($hub_y + $margin - [$core yMin]) / [$site getHeight])) * [$site getHeight] }]
set buffer_master BUFx4_ASAP7_75t_R
set buffer_width [[[ord::get_db] findMaster $buffer_master] getWidth]

# Nets that reach both southeast slices and at least one other
set southeast_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set southeast_pins {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] || ![$iterm isInputSignal]
         || ![string match cfg_* [[$iterm getMTerm] getName]] } {
      continue
    }
    if { [$inst getName] in {u_slice6 u_slice7} } {
      lappend southeast_pins $iterm
    } else {
      incr others
    }
  }
  if { [llength $southeast_pins] == 2 && $others > 0 } {
    set box [[lindex $southeast_pins 0] getBBox]
    lappend southeast_nets [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $southeast_pins]
  }
}

# Two rows, west to east, each buffer at or east of its pins
set row_ends [list 0 0]
foreach item [lsort -integer -index 0 $southeast_nets] {
  lassign $item pin_x southeast_pins
  set row [expr { [llength $::southeast_buffers] % 2 }]
  set x [expr { max($pin_x - $buffer_width / 2, [dict get $geometry east_x] + $margin, [lindex $row_ends $row]) }]
  set x [expr { [$core xMin] + int(ceil(double($x - [$core xMin]) / [$site getWidth])) * [$site getWidth] }]
  set y [expr { $first_row_y + $row * [$site getHeight] }]
  set load_pins {}
  foreach iterm $southeast_pins {
    lappend load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name southeast -net_name southeast]
  set inst [sta::sta_to_db_inst $buffer]
  $inst setLocation $x $y
  foreach block_row [$block getRows] {
    if { [lindex [$block_row getOrigin] 1] == $y } {
      $inst setOrient [$block_row getOrient]
      break
    }
  }
  $inst setPlacementStatus FIRM
  lappend ::southeast_buffers $inst
  lset row_ends $row [expr { $x + $buffer_width }]
}
utl::info FLW 7191 "[llength $::southeast_buffers] configuration nets with a southeast buffer at the hub slot's south edge."
