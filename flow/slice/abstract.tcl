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
