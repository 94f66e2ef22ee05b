# Removal of the wires around a point of the routed database, for the
# post-route repair's restart after DRT-1231 and for the clean-up of the
# router's last violations

# Removes the wires of every net on a cell whose box meets the box from
# (x_low, y_low) to (x_high, y_high) in DBU, and returns how many nets lost
# their wires. Macros are passed over when skip_macros is set.
proc clear_wires_in_box { block x_low y_low x_high y_high { skip_macros 0 } } {
  set cleared 0
  foreach inst [$block getInsts] {
    if { $skip_macros && [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] < $x_low || [$box xMin] > $x_high
         || [$box yMax] < $y_low || [$box yMin] > $y_high } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}
