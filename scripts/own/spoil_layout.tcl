# Copy of a database made to fail one layout measure, for the checks' bad-input runs
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(OWN_SPOIL)

proc standard_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    lappend found $inst
  }
  return $found
}

switch $mode {
  utilization {
    # Unplaced buffers worth a third of the core
    set master [$db findMaster BUFx16f_ASAP7_75t_R]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    set core [$block getCoreArea]
    set count [expr {int(double([$core dx]) * [$core dy] / 3 / $size) + 1}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master "spoil_fill_$index"
    }
  }
  channel {
    # The northernmost slice moves 6 um north
    set top_inst ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ($top_inst eq "" || [[$inst getBBox] yMax] > [[$top_inst getBBox] yMax])} {
        set top_inst $inst
      }
    }
    set location [$top_inst getLocation]
    $top_inst setPlacementStatus PLACED
    $top_inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 6 * $dbu}]
  }
  slvt {
    # Every second standard cell that has an SLVT twin takes it
    set index 0
    foreach inst [standard_cells $block] {
      set name [[$inst getMaster] getName]
      if {![regsub {_(R|L)$} $name _SL twin]} continue
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [incr index] % 2 == 0} {
        $inst swapMaster $master
      }
    }
  }
  hold {
    # Unplaced hold buffers worth a fifth of the standard-cell area
    set area 0.0
    foreach inst [standard_cells $block] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    set count [expr {int(0.2 * $area / ([$master getWidth] * [$master getHeight])) + 1}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master "hold_spoil_$index"
    }
  }
  default {
    puts "spoil_layout: unknown mode $mode"
    exit 1
  }
}
write_db $::env(OWN_SPOILED)
puts "spoil_layout: $mode, written to $::env(OWN_SPOILED)"
