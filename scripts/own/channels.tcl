# Channel widths between neighbouring slice instances at the top
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(OWN_LIMIT)

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
if {[llength $slices] < 2} {
  puts "CHANNELS FAIL [llength $slices] hardened instances in $::env(OWN_ODB)"
  exit 1
}

# The nearest slice to the east and to the north of each one that shares
# some of its extent across the channel
set widest 0.0
set count 0
set failures 0
foreach inst $slices {
  set box [$inst getBBox]
  set east {}
  set north {}
  foreach other $slices {
    if {$other eq $inst} continue
    set facing [$other getBBox]
    set shared_y [expr {min([$box yMax], [$facing yMax]) - max([$box yMin], [$facing yMin])}]
    set shared_x [expr {min([$box xMax], [$facing xMax]) - max([$box xMin], [$facing xMin])}]
    set gap_x [expr {[$facing xMin] - [$box xMax]}]
    set gap_y [expr {[$facing yMin] - [$box yMax]}]
    if {$shared_y > 0 && $gap_x >= 0 && ($east eq "" || $gap_x < [lindex $east 1])} {
      set east [list $other $gap_x]
    }
    if {$shared_x > 0 && $gap_y >= 0 && ($north eq "" || $gap_y < [lindex $north 1])} {
      set north [list $other $gap_y]
    }
    if {$shared_x > 0 && $shared_y > 0} {
      puts "[$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
  foreach {side neighbour} [list east $east north $north] {
    if {$neighbour eq ""} continue
    set width [expr {double([lindex $neighbour 1]) / $dbu}]
    set widest [expr {max($widest, $width)}]
    incr count
    set verdict [expr {$width > $limit ? "over" : "ok"}]
    if {$width > $limit} {
      incr failures
    }
    puts [format "%s to %s (%s): %.3f um, %s" [$inst getName] [[lindex $neighbour 0] getName] $side $width $verdict]
  }
}

if {$count == 0} {
  puts "CHANNELS FAIL no two slices face each other in $::env(OWN_ODB)"
  exit 1
}
if {$failures} {
  puts [format "CHANNELS FAIL widest %.2f um of %d channels, limit %s um" $widest $count $limit]
  exit 1
}
puts [format "CHANNELS PASS widest %.2f um of %d channels, limit %s um" $widest $count $limit]
