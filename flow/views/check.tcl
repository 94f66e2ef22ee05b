# Completeness of one hand-off folder: files, Liberty, LEF, SPEF, netlist, GDS and SDC

source [file join [file dirname [info script]] outline.tcl]

set folder $::env(VIEWS_FOLDER)
set level $::env(VIEWS_LEVEL)
set revision $::env(VIEWS_REVISION)
set highest $::env(VIEWS_HIGHEST_LAYER)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set corners {slow typical fast}
set failures 0

proc report { passed message } {
  global revision level failures
  puts "VIEWS [expr { $passed ? "PASS" : "FAIL" }] $revision $level $message"
  if { !$passed } {
    incr failures
  }
}

proc read_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Area of a rectangle that falls inside a list of disjoint rectangles
proc covered_area { rect cover } {
  lassign $rect x1 y1 x2 y2
  set area 0
  foreach other $cover {
    lassign $other ox1 oy1 ox2 oy2
    set width [expr { min($x2, $ox2) - max($x1, $ox1) }]
    set height [expr { min($y2, $oy2) - max($y1, $oy1) }]
    if { $width > 0 && $height > 0 } {
      incr area [expr { $width * $height }]
    }
  }
  return $area
}

proc rect_area { rect } {
  lassign $rect x1 y1 x2 y2
  return [expr { ($x2 - $x1) * ($y2 - $y1) }]
}

# Files
set expected [list $level.odb $level.gds $level.v $level.lef ${level}_func.sdc ${level}_shift.sdc]
foreach corner $corners {
  lappend expected ${level}_$corner.lib ${level}_$corner.spef
}
if { $level eq "irt_slice" } {
  lappend expected irt_slice_ports.sdc
}
if { $revision eq "eco" } {
  lappend expected irt_eco.sdc
}
set present {}
foreach name $expected {
  set path $folder/$name
  if { [file isfile $path] && [file size $path] > 0 } {
    report 1 "$name [file size $path] bytes"
    lappend present $name
  } else {
    report 0 "$name missing or empty"
  }
}

# Database: outline, signal ports and supplies
set ports {}
set supplies {}
if { "$level.odb" in $present } {
  read_db $folder/$level.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  report [expr { [$block getName] eq $level }] "$level.odb holds block [$block getName]"
  set die [$block getDieArea]
  set outline [outline_rects $block]
  set outline_area 0
  foreach rect $outline {
    incr outline_area [rect_area $rect]
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      lappend supplies [$bterm getName]
    } else {
      dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }
} else {
  report 0 "no database, so the Liberty, LEF and outline went unchecked"
}

# Liberty: the level's cell with the database's signal ports, at the corner
# named. write_timing_model gives the supplies as plain pins without arcs,
# which are left out of the count.
set voltages {slow 0.63 typical 0.70 fast 0.77}
foreach corner $corners {
  set name ${level}_$corner.lib
  if { $name ni $present || ![dict size $ports] } {
    report 0 "$name not checked"
    continue
  }
  set text [read_text $folder/$name]
  set voltage missing
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  report [expr { [string is double -strict $voltage] && abs($voltage - [dict get $voltages $corner]) < 0.001 }] \
    "$name nominal voltage $voltage V, [dict get $voltages $corner] V at this corner"
  if { [catch { read_liberty $folder/$name } error] } {
    report 0 "$name does not parse: $error"
    continue
  }
  set libraries [sta::liberty_library_iterator]
  while { [$libraries has_next] } {
    set library [$libraries next]
  }
  $libraries finish
  set cell [$library find_liberty_cell $level]
  if { $cell eq "NULL" } {
    report 0 "$name has no cell $level"
    continue
  }
  set found {}
  set members [$cell liberty_port_iterator]
  while { [$members has_next] } {
    set port [$members next]
    if { [$port is_bus] } {
      set bits [$port member_iterator]
      while { [$bits has_next] } {
        set bit [$bits next]
        dict set found [$bit bus_name] [sta::liberty_port_direction $bit]
      }
      $bits finish
    } elseif { ![$port is_pwr_gnd] && [$port bus_name] ni $supplies } {
      dict set found [$port bus_name] [sta::liberty_port_direction $port]
    }
  }
  $members finish
  set missing [lmap port [dict keys $ports] { expr { [dict exists $found $port] ? [continue] : $port } }]
  set extra [lmap port [dict keys $found] { expr { [dict exists $ports $port] ? [continue] : $port } }]
  set turned [lmap port [dict keys $ports] {
    expr { [dict exists $found $port] && [dict get $found $port] ne [dict get $ports $port] ? $port : [continue] }
  }]
  set detail ""
  foreach {label names} [list missing $missing extra $extra "wrong direction" $turned] {
    if { [llength $names] } {
      append detail ", $label [lrange $names 0 4]"
    }
  }
  report [expr { $detail eq "" }] "$name cell $level, [dict size $found] signal pins against [dict size $ports] in the database$detail"
}

# LEF: size of the die, the database's pins, and obstructions over the
# outline alone on every routing layer up to the level's highest
if { "$level.lef" in $present && [dict size $ports] } {
  set text [read_text $folder/$level.lef]
  set to_dbu { expr { round($value * $dbu) } }
  if { [regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height] } {
    set width [expr { round($width * $dbu) }]
    set height [expr { round($height * $dbu) }]
    report [expr { $width == [$die dx] && $height == [$die dy] }] \
      "$level.lef SIZE [expr { $width / double($dbu) }] by [expr { $height / double($dbu) }] um,\
      die [expr { [$die dx] / double($dbu) }] by [expr { [$die dy] / double($dbu) }] um"
  } else {
    report 0 "$level.lef has no SIZE"
  }
  report [regexp "\nMACRO $level\n" $text] "$level.lef macro $level"

  set section ""
  set layer ""
  set pins {}
  set obstructions {}
  set stray {}
  set unread {}
  foreach line [split $text "\n"] {
    if { [regexp {^  PIN (\S+)$} $line -> pin] } {
      set section pin
    } elseif { [regexp {^  OBS$} $line] } {
      set section obstruction
    } elseif { [regexp {^  END} $line] } {
      set section ""
    } elseif { $section eq "pin" && [regexp {USE (\S+) ;} $line -> use] } {
      if { $use eq "SIGNAL" } {
        lappend pins $pin
      }
    } elseif { $section ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> name] } {
      set layer $name
    } elseif { $section ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] } {
      set rect [lmap value [list $x1 $y1 $x2 $y2] $to_dbu]
      if { [covered_area $rect $outline] != [rect_area $rect] } {
        lappend stray "$layer [join [list $x1 $y1 $x2 $y2]]"
      }
      if { $section eq "obstruction" } {
        dict lappend obstructions $layer $rect
      }
    } elseif { $section eq "obstruction" && [string trim $line] ne "" } {
      lappend unread [string trim $line]
    }
  }
  report [expr { ![llength $unread] }] "$level.lef obstruction lines unread: [llength $unread] [lrange $unread 0 2]"
  set missing [lmap port [dict keys $ports] { expr { $port in $pins ? [continue] : $port } }]
  report [expr { [llength $pins] == [dict size $ports] && ![llength $missing] }] \
    "$level.lef [llength $pins] signal pins against [dict size $ports] in the database[expr { [llength $missing] ? ", missing [lrange $missing 0 4]" : "" }]"
  report [expr { ![llength $stray] }] "$level.lef shapes outside the die's outline: [llength $stray] [lrange $stray 0 2]"
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $highest] getRoutingLevel] } {
      continue
    }
    set covered 0
    if { [dict exists $obstructions [$layer getName]] } {
      foreach rect [dict get $obstructions [$layer getName]] {
        incr covered [covered_area $rect $outline]
      }
    }
    report [expr { $covered >= $outline_area }] \
      "$level.lef obstruction on [$layer getName] covers [format %.1f [expr { 100.0 * $covered / $outline_area }]]% of the outline"
  }
} elseif { "$level.lef" in $present } {
  report 0 "$level.lef not checked"
}

# Parasitics: the level's design, written to the end
foreach corner $corners {
  set name ${level}_$corner.spef
  if { $name ni $present } {
    continue
  }
  set channel [open $folder/$name]
  set head [read $channel 1000]
  seek $channel -200 end
  set tail [read $channel]
  close $channel
  report [expr { [regexp "\\*DESIGN \"$level\"" $head] && [regexp {\*END\s*$} $tail] }] "$name design $level, complete"
}

# Netlist and layout
if { "$level.v" in $present } {
  report [regexp "(^|\n)module $level\\s*\\(" [read_text $folder/$level.v]] "$level.v module $level"
}
if { "$level.gds" in $present } {
  set channel [open $folder/$level.gds rb]
  binary scan [read $channel 4] H8 head
  seek $channel -4 end
  binary scan [read $channel 4] H8 tail
  close $channel
  report [expr { $head eq "00060002" && $tail eq "00040400" }] "$level.gds stream from HEADER to ENDLIB"
}

# Constraints, as the project keeps them
foreach name [lsearch -all -inline -glob $present *.sdc] {
  set source [expr { $name eq "irt_eco.sdc" ? "$root/eco/$name" : "$root/constraints/$name" }]
  report [expr { [file isfile $source] && [read_text $source] eq [read_text $folder/$name] }] "$name equals the project's"
}

puts "VIEWS [expr { $failures ? "FAIL" : "PASS" }] $revision $level: $failures failed"
exit [expr { $failures ? 1 : 0 }]
