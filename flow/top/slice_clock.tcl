# Insertion delay of the slice, from its abstract: the mean of its shortest
# and longest clock tree paths

proc slice_insertion { file } {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {max_clock_tree_path min_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 7150 "$file has no $type, so it is not the abstract of a slice with its tree."
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2 }]
}
