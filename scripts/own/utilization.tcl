# Slice utilization: standard cells, taps and macros over the core area
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* $name] && ![string match FILLER* $name]} {
    set cells [expr {$cells + $area}]
  }
}

set used [expr {$cells + $taps + $macros}]
if {$core_area <= 0 || $used <= 0} {
  puts "UTILIZATION FAIL nothing measured in $::env(OWN_ODB)"
  exit 1
}
set percent [expr {100.0 * $used / $core_area}]
set limit $::env(OWN_LIMIT)
puts [format "core %.1f um2, cells %.1f, taps %.1f, macros %.1f um2" $core_area $cells $taps $macros]
if {$percent > $limit} {
  puts [format "UTILIZATION FAIL %.1f%% over %s%% in %s" $percent $limit [file tail $::env(OWN_ODB)]]
  exit 1
}
puts [format "UTILIZATION PASS %.1f%% against %s%% in %s" $percent $limit [file tail $::env(OWN_ODB)]]
