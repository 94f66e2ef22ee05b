# Eight slice instances in their slots

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set slots [dict get $geometry slot]
set master [top_slice_master]
set slice_height [$master getHeight]

# Centre of the first signal pin shape of the slice on a layer, in its own
# frame, and the top's track origin and pitch on that layer
proc slice_pin_centre { master layer_name } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq $layer_name } {
          return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
            [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
      }
    }
  }
  utl::error FLW 7109 "[$master getName] has no signal pin on $layer_name."
}

proc top_track_grid { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set coords [lsort -integer [$grid getGridY]]
  } else {
    set coords [lsort -integer [$grid getGridX]]
  }
  return [list [lindex $coords 0] [expr { [lindex $coords 1] - [lindex $coords 0] }]]
}

# Slot corners move down and left by less than one track, so that the
# slice's M4 and M5 pins lie on the top's tracks in either orientation.
set header_pin_y [lindex [slice_pin_centre $master M4] 1]
set service_pin_x [lindex [slice_pin_centre $master M5] 0]
lassign [top_track_grid M4] y_origin y_pitch
lassign [top_track_grid M5] x_origin x_pitch

set placed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $slots $name] } {
    utl::error FLW 7103 "Slice instance $name has no slot."
  }
  lassign [dict get $slots $name] x y orient

  set pin_x [expr { $x + $service_pin_x }]
  set x [expr { $x - ($pin_x - $x_origin) % $x_pitch }]
  if { $orient eq "MX" } {
    set pin_y [expr { $y + $slice_height - $header_pin_y }]
  } else {
    set pin_y [expr { $y + $header_pin_y }]
  }
  set y [expr { $y - ($pin_y - $y_origin) % $y_pitch }]

  # The slices in r5 touch the die's north edge, outside the core, where
  # place_macro refuses them, so every location is set directly.
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  utl::info FLW 7110 "$name $orient at [join [top_microns [list $x $y] $dbu] {, }] um"
  lappend placed $name
}

if { [llength $placed] != [dict size $slots] } {
  utl::error FLW 7104 "Placed [llength $placed] slices, expected [dict size $slots]."
}
