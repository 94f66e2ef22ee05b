# Timing view and LEF of the slice for one corner, from a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ABSTRACT_SOURCE)

# The views come from the stage's SDC without its port drivers, because
# write_timing_model counts the clock port's driving cell into every arc
set source [open $::env(RESULTS_DIR)/$stem.sdc]
set lines [split [read $source] "\n"]
close $source
set views_sdc [open $::env(RESULTS_DIR)/$stem.views.sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} { puts $views_sdc $line }
}
close $views_sdc

load_design $stem.odb $stem.views.sdc

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
report_clock_latency -include_internal_latency
write_timing_model -scene $corner $::env(RESULTS_DIR)/irt_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/irt_slice.lef

# The obstructions are widened to the die on every layer that has them.
# Bloated, they ended at the routed extent, which moved by 90 nm between two
# routes of the slice (R18, R24), so a top placed on one route's abstract
# differed from the next route's in 12 places. The north edge has no pins.
set die [[ord::get_db_block] getDieArea]
set die_rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] \
  [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
set lef_file [open $::env(RESULTS_DIR)/irt_slice.lef]
set lef_lines [split [read $lef_file] "\n"]
close $lef_file
set in_obstruction 0
set widened {}
foreach line $lef_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*)RECT} $line -> indent]} {
    set line "$indent$die_rect"
  }
  lappend widened $line
}
set lef_file [open $::env(RESULTS_DIR)/irt_slice.lef w]
puts -nonewline $lef_file [join $widened "\n"]
close $lef_file
