# Transition on signal nets and on the clock tree, apart, for one corner and
# mode of a routed level
#
# The ECO revision limits transition to 75 ps on signal nets, and its
# constraints say so with set_max_transition -data_path, since the clock tree
# stays frozen with the base and keeps the base's 100 ps. OpenSTA applies a
# limit that names clocks to a pin as a clock pin only while the clock is
# ideal, so with the propagated clock of a routed level every clock pin is
# held to the data paths' limit. This check reads the level as routed, with
# its own extracted parasitics, and holds each pin to its own limit: a pin on
# the clock network (sta::is_clock) to OWN_CLOCK_SLEW, every other pin to
# OWN_SIGNAL_SLEW.
#
# OWN_ODB, OWN_SPEF: routed database and its parasitics
# OWN_SDC: the mode's constraints, then the revision's (a list)
# OWN_SIGNAL_SLEW, OWN_CLOCK_SLEW: limits in ps
# CORNERS: the one corner that the session reads

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OWN_ODB)
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(OWN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set mode [file rootname [file tail [lindex $::env(OWN_SDC) 0]]]
set signal_limit $::env(OWN_SIGNAL_SLEW)
set clock_limit $::env(OWN_CLOCK_SLEW)
if {$signal_limit > $clock_limit} {
  puts "SLEW FAIL the signal limit $signal_limit ps is above the clock limit $clock_limit ps"
  exit 1
}

# Every pin over the lower of the two limits, from the timer's own list:
# the constraints' design-wide limit is set to it for this list alone
set_max_transition $signal_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]

set counts [dict create signal 0 clock 0 clock_over 0]
set worst [dict create signal {0 -} clock {0 -}]
foreach line [split $report "\n"] {
  if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s|-+$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
    puts "SLEW FAIL unparsed line of the timer's report: $line"
    exit 1
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "SLEW FAIL no pin or port $name"
    exit 1
  }
  set kind [expr {[sta::is_clock $pin] ? "clock" : "signal"}]
  dict incr counts $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$kind eq "clock" && $slew > $clock_limit} {
    dict incr counts clock_over
  }
}

lassign [dict get $worst signal] signal_slew signal_pin
lassign [dict get $worst clock] clock_slew clock_pin
puts "SLEW $corner $mode signal pins over $signal_limit ps: [dict get $counts signal]\
  (worst $signal_slew ps at $signal_pin); clock pins over $signal_limit ps: [dict get $counts clock]\
  (worst $clock_slew ps at $clock_pin), over $clock_limit ps: [dict get $counts clock_over]"
if {[dict get $counts signal] > 0 || [dict get $counts clock_over] > 0} {
  puts "SLEW FAIL $corner $mode"
  exit 1
}
puts "SLEW PASS $corner $mode"
