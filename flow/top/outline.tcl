# L-shaped die and core of irt_top, sized from the slice macro

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set ::env(DIE_AREA) [top_microns [dict get $geometry die] $dbu]
set ::env(CORE_AREA) [top_microns [dict get $geometry core] $dbu]

utl::info FLW 7102 "Slice [join [top_microns [list [dict get $geometry slice_width] \
  [dict get $geometry slice_height]] $dbu] { x }] um, die [join [top_microns \
  [list [dict get $geometry width] [dict get $geometry height]] $dbu] { x }] um\
  with the northeast quarter cut out."
