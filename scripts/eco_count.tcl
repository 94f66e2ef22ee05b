# ECO revision's targets on a routed base: hold with 10 ps of uncertainty and
# 75 ps transition, one corner per session, and what would need changing
# against the 3% ceiling on instances

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
# Port budgets count from the propagated clock, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Revision targets
foreach clock [all_clocks] {
  set_clock_uncertainty -hold 10 $clock
}
set_max_transition 75 [current_design]

set corner $::env(CORNERS)
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr instances
}

# Slew: one change for each net whose driver misses 75 ps at a pin
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # A port's net carries the port's name
    dict set slew_nets $name 1
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} { dict set slew_nets [get_full_name $net] 1 }
}
set slew_pins [sta::max_slew_violation_count]

# Hold: one buffer for each failing endpoint, at the least
set hold_endpoints [sta::endpoint_violation_count min]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]

set changes [expr {[dict size $slew_nets] + $hold_endpoints}]
set ceiling [expr {int(0.03 * $instances)}]
puts [format "ECO %s instances %d ceiling %d slew_pins %d slew_nets %d hold_endpoints %d hold_wns_ps %.1f setup_wns_ps %.1f changes %d share_pct %.2f" \
  $corner $instances $ceiling $slew_pins [dict size $slew_nets] $hold_endpoints $hold_wns $setup_wns $changes \
  [expr {100.0 * $changes / $instances}]]
if {$slew_pins > 0 && [dict size $slew_nets] == 0} {
  puts "ECO ERROR: slew violators not read from the report"
  exit 1
}
