# Flat timing of irt_top with each slice's final netlist and parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Cell and SRAM abstracts, which OpenROAD needs before it reads a netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier irt_top

# Parasitics, one copy of the slice's for each instance
set slices [get_cells u_slice?]
if {[llength $slices] != 8} {
  puts "FLAT ERROR: [llength $slices] slice instances, 8 expected"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Port budgets count from the propagated clock, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_clock_skew -digits 1

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set corner $::env(CORNERS)
puts [format "FLAT %s %s setup_wns_ps %.1f hold_wns_ps %.1f tns_ps %.1f" $corner $::env(FLAT_MODE) \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
