# Slowest load edge of each clock net at SS, on one stage's database: global
# route parasitics from 5_1_grt on, placement ones before. Prints the 25
# slowest nets with their load counts.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
    continue
  }
  set worst 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set name [[$iterm getInst] getName]
    if { [string first "\\\[" $name] < 0 } {
      set name [string map {[ \\[ ] \\]} $name]
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      utl::error FLW 7195 "Clock slews: no timing pin for $name/[[$iterm getMTerm] getName]."
    }
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  lappend rows [list [$net getName] $loads $worst]
}
if { [llength $rows] == 0 } {
  utl::error FLW 7196 "Clock slews: no clock nets in $stage."
}
puts "Clock nets of $stage, slowest load edge at SS (ps)"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 24] {
  puts [format "%-50s %3d loads %7.1f" {*}$row]
}
