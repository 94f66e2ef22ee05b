# Keep-off strip along the notch's west edge
# The last vertical tracks before the notch (M3 at 27 nm and M5 at 36 nm from
# its edge) land their vias on M2 and M4 13 nm from the notch's obstruction,
# and the router leaves those spacings in violation (R34's ECO trial, R36,
# R41b, each repair round of R42). A strip on every routing layer takes those
# tracks out. It is laid once and kept in the database, so every later route
# sees it.
#
# With a set-back (um), the strip stands that far west of the edge instead of
# on it, so that a strip narrower than a layer's wide-metal width keeps the
# router's line ends its narrow spacing west of the strip (see
# flow/route_clean.tcl).
proc notch_keepoff { width { setback 0 } } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set keepoff [ord::microns_to_dbu $width]
  set notch ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$obstruction isSystemReserved] && [[$box getTechLayer] getName] eq "M2" } {
      set notch $box
    }
  }
  if { $notch eq "" } {
    utl::error FLW 7188 "No notch obstruction on M2."
  }
  set x_high [expr { [$notch xMin] - [ord::microns_to_dbu $setback] }]
  set x_low [expr { $x_high - $keepoff }]

  set laid {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] == $x_low && [$box xMax] == $x_high && [$box yMin] == [$notch yMin]
         && [$box yMax] == [$notch yMax] } {
      lappend laid [[$box getTechLayer] getName]
    }
  }

  set strips 0
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  for { set level $low } { $level <= $high } { incr level } {
    set layer [$tech findRoutingLayer $level]
    if { [lsearch -exact $laid [$layer getName]] < 0 } {
      odb::dbObstruction_create $block $layer $x_low [$notch yMin] $x_high [$notch yMax]
      incr strips
    }
  }
  utl::info FLW 7189 "Keep-off strip of $width um, $setback um west of the notch's west edge:\
    $strips layers laid, [llength $laid] already there."
}
