# Outline, slots and strips of irt_top, from the size of the slice macro

# Strips and channels in um
# The row channel is a lower bound, because the row pitch is rounded up to
# whole standard-cell rows. place_macro later moves a slice up by less than
# one M4 track to put its pins on the top's tracks, so neither channel can
# pass 10 um.
set ::top_west_strip 5.4
set ::top_center_channel 9.72
set ::top_row_channel 9.45
set ::top_core_inset 0.54

proc top_slice_master {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      dict set masters [$master getName] $master
    }
  }
  if { [dict size $masters] != 1 } {
    utl::error FLW 7101 "Expected one hardened slice master, found [dict keys $masters]."
  }
  return [lindex [dict values $masters] 0]
}

# Slot of each slice instance: column, row and orientation. Rows r0, r2 and
# r4 are mirrored so that each pair's service edges face one channel.
proc top_slots {} {
  set slots {}
  for {set row 0} {$row < 6} {incr row} {
    dict set slots u_slice$row [list west $row [expr { $row % 2 ? "R0" : "MX" }]]
  }
  dict set slots u_slice6 {east 0 MX}
  dict set slots u_slice7 {east 1 R0}
  return $slots
}

proc top_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [top_slice_master]
  # Site of the rows once they exist, else the platform's
  set rows [$block getRows]
  if { [llength $rows] } {
    set site [[lindex $rows 0] getSite]
  } else {
    foreach lib [[ord::get_db] getLibs] {
      set site [$lib findSite $::env(PLACE_SITE)]
      if { $site ne "NULL" } {
        break
      }
    }
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set w [$master getWidth]
  set h [$master getHeight]
  set m [expr { round($::top_west_strip * $dbu) }]
  set inset [expr { round($::top_core_inset * $dbu) }]

  # Columns: W = 2 (m + w + c), half width on the site grid
  set half_width [expr { $m + $w + round($::top_center_channel * $dbu) }]
  set half_width [expr { (($half_width + $site_width - 1) / $site_width) * $site_width }]
  set width [expr { 2 * $half_width }]

  # Rows: six slots of pitch P, south strip equal to the row channel
  set pitch [expr { $h + round($::top_row_channel * $dbu) }]
  set pitch [expr { (($pitch + $row_height - 1) / $row_height) * $row_height }]
  set height [expr { 6 * $pitch }]
  set half_height [expr { 3 * $pitch }]

  dict set g dbu $dbu
  dict set g slice_width $w
  dict set g slice_height $h
  dict set g width $width
  dict set g height $height
  dict set g half_width $half_width
  dict set g half_height $half_height
  dict set g row_pitch $pitch
  dict set g west_x $m
  dict set g east_x $half_width
  dict set g die [list 0 0 $width 0 $width $half_height $half_width $half_height \
    $half_width $height 0 $height]
  # Core two rows inside the die, so that no rail or strap leaves it. The
  # slices in r5 reach the north edge of the die, outside the core.
  dict set g core [list $inset $inset [expr { $width - $inset }] $inset \
    [expr { $width - $inset }] [expr { $half_height - $inset }] \
    [expr { $half_width - $inset }] [expr { $half_height - $inset }] \
    [expr { $half_width - $inset }] [expr { $height - $inset }] \
    $inset [expr { $height - $inset }]]

  # Slots, lower left corner in DBU
  dict for {name slot} [top_slots] {
    lassign $slot column row orient
    set x [expr { $column eq "west" ? $m : $half_width }]
    set y [expr { ($row + 1) * $pitch - $h }]
    dict set g slot $name [list $x $y $orient]
  }
  dict set g hub [list $half_width [expr { $half_height - $h }] \
    [expr { $half_width + $w }] $half_height]
  return $g
}

proc top_microns { values dbu } {
  set result {}
  foreach value $values {
    lappend result [format %.3f [expr { double($value) / $dbu }]]
  }
  return $result
}
