# SRAM placement of the slice
#
# The macros stand upright along the north edge of the core. Every signal pin
# of a fakeram lies on its west edge, so each pair faces across a channel of
# logic: the window table (MY) faces the permission and group tables (R0)
# across the match channel, and the two bus tables face across the bus
# channel. Widths and their derivation are in the specification.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Channel widths in um
set west_band 22.0
set match_channel 24.0
set back_gap 4.0
set bus_channel 12.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no instance of $master_name in the slice"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lower edge that puts the macro's top at or just below the core's north
# edge, on the M4 track step that its pins follow
proc below_top {height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set step [lindex [$grid getGridPatternY 0] 2]
  set top [[$block getCoreArea] yMax]
  set lower [expr {($top - round($height * $dbu)) / $step * $step}]
  return [expr {$lower / double($dbu)}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macros, found by master
set window [macros_of fakeram7_64x256]
set permission [macros_of fakeram7_128x64]
set group [macros_of fakeregfile_64x64]
set bus [macros_of fakeram7_256x32]
if {[llength $window] != 1 || [llength $permission] != 1 || [llength $group] != 1 || [llength $bus] != 2} {
  utl::error FLW 902 "expected one window, one permission, one group and two bus tables"
}
lassign $bus bus_domain0 bus_domain1

# Match channel: window pins east, permission and group pins west
lassign [size_of $window] window_width window_height
set x [expr {$core_lx + $west_band}]
place_macro -macro_name [$window getName] -orientation MY \
  -location [list $x [below_top $window_height]]

set x [expr {$x + $window_width + $match_channel}]
lassign [size_of $permission] permission_width permission_height
place_macro -macro_name [$permission getName] -orientation R0 \
  -location [list $x [below_top $permission_height]]

# The group table sits below the permission table, flush with the south edge,
# and shares its pin edge.
place_macro -macro_name [$group getName] -orientation R0 \
  -location [list $x [expr {$core_ly + 0.048}]]

# Bus channel, back to back with the column above
set x [expr {$x + $permission_width + $back_gap}]
lassign [size_of $bus_domain0] bus_width bus_height
place_macro -macro_name [$bus_domain0 getName] -orientation MY \
  -location [list $x [below_top $bus_height]]

set x [expr {$x + $bus_width + $bus_channel}]
place_macro -macro_name [$bus_domain1 getName] -orientation R0 \
  -location [list $x [below_top $bus_height]]

# Every macro inside the core, clear of the others
set placed [concat $window $permission $group $bus]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 903 "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 904 "[$inst getName] overlaps [$other getName]"
    }
  }
}
