# SLVT share of the standard cells of one level
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set limit $::env(OWN_LIMIT)

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "SLVT FAIL no standard cells in $::env(OWN_ODB)"
  exit 1
}
set percent [expr {100.0 * $slvt / $cells}]
if {$percent > $limit} {
  puts [format "SLVT FAIL %.1f%% (%d of %d cells) over %s%% in %s" $percent $slvt $cells $limit [file tail $::env(OWN_ODB)]]
  exit 1
}
puts [format "SLVT PASS %.1f%% (%d of %d cells) against %s%% in %s" $percent $slvt $cells $limit [file tail $::env(OWN_ODB)]]
