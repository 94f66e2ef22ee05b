# Share of standard-cell area in hold buffers, counted as the instances that
# repair_timing named hold*
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(OWN_LIMIT)

set area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
    incr hold_count
  }
}

if {$area <= 0} {
  puts "HOLD FAIL no standard cells in $::env(OWN_ODB)"
  exit 1
}
set percent [expr {100.0 * $hold_area / $area}]
set figure [format "%.1f%% (%d buffers, %.1f of %.1f um2)" $percent $hold_count $hold_area $area]
if {$percent >= $limit} {
  puts "HOLD FAIL $figure, limit under $limit% in [file tail $::env(OWN_ODB)]"
  exit 1
}
puts "HOLD PASS $figure, limit under $limit% in [file tail $::env(OWN_ODB)]"
