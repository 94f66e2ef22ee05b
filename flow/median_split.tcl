# Two halves of a set of loads, cut at the median of their box's longer side.
# Each item is {load x y}, in any units; returns the two lists of items.
proc median_halves { items } {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set items [lsort -integer -index $axis $items]
  set half [expr { [llength $items] / 2 }]
  return [list [lrange $items 0 [expr { $half - 1 }]] [lrange $items $half end]]
}
