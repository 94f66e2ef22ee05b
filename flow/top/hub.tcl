# Hub registers in their slot below the notch

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [top_geometry]
lassign [dict get $geometry hub] x0 y0 x1 y1

# Only registers keep their module's name after synthesis, so the region
# holds them, and their logic follows by wire length. It stays open to other
# cells, because the west column's result buses cross the slot.
set region [odb::dbRegion_create $block hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 [expr { $y1 - round($::top_core_inset * [$block getDbUnitsPerMicron]) }]
set group [odb::dbGroup_create $region hub]

set members 0
foreach inst [$block getInsts] {
  if { [regexp {^u_(apb_slave|register_file|violation_log|core_reset_sync|apb_reset_sync)\.} \
    [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 7111 "Hub region holds $members registers."
