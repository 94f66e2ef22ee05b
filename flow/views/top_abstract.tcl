# Timing view and LEF of irt_top for one corner, from its routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] outline.tcl]

set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/irt_top_$corner.spef

# The view comes from the mode's SDC without its port drivers, because
# write_timing_model counts the clock port's driving cell into every arc
set source [open $::env(VIEWS_SDC)]
set lines [split [read $source] "\n"]
close $source
set views_sdc [open $::env(RESULTS_DIR)/irt_top_views.sdc w]
foreach line $lines {
  if { ![string match "*set_driving_cell*" $line] } {
    puts $views_sdc $line
  }
}
close $views_sdc

# Port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/irt_top_views.sdc
set_propagated_clock [all_clocks]

report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -scene $corner $::env(RESULTS_DIR)/irt_top_$corner.lib

# Abstract over the L
# The database reserves the notch on every layer, so write_abstract_lef
# obstructs the whole bounding box up to Pad and the station could place
# nothing in the notch. The obstructions are written again over the L alone,
# on the implant layers and the routing layers up to the top's highest.
set lef_path $::env(RESULTS_DIR)/irt_top.lef
write_abstract_lef -bloat_occupied_layers $lef_path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set highest [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set obstruction "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if { $type eq "IMPLANT" || ($type eq "ROUTING" && [$layer getRoutingLevel] <= $highest) } {
    append obstruction "    LAYER [$layer getName] ;\n"
    foreach rect [outline_rects $block] {
      set microns [lmap value $rect { expr { double($value) / $dbu } }]
      append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$microns]
    }
  }
}
append obstruction "  END\n"

set lef_file [open $lef_path]
set lef [read $lef_file]
close $lef_file
if { ![regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef] } {
  utl::error FLW 7201 "No obstruction section in $lef_path."
}
set lef_file [open $lef_path w]
puts -nonewline $lef_file $lef
close $lef_file
