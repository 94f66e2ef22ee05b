# Die outline as rectangles, for L-shaped and rectangular dies alike

# Rectangles in DBU, one per span of each horizontal band between the
# outline's corners
proc outline_rects { block } {
  set points [[$block getDieAreaPolygon] getPoints]
  set count [$points size]
  set edges {}
  set heights {}
  for { set i 0 } { $i < $count } { incr i } {
    set from [$points get $i]
    set to [$points get [expr { ($i + 1) % $count }]]
    lappend heights [$from getY]
    if { [$from getX] == [$to getX] && [$from getY] != [$to getY] } {
      lappend edges [list [$from getX] {*}[lsort -integer [list [$from getY] [$to getY]]]]
    }
  }
  set heights [lsort -integer -unique $heights]

  set rects {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if { $low <= $bottom && $high >= $top } {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rects [list $left $bottom $right $top]
    }
  }
  return $rects
}
