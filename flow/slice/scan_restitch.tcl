# Scan chains stitched again after the tree, in clock-leaf order
#
# Each chain keeps its flops, its scan_in and its scan_out. Stitched by place
# alone, a chain crossed leaves at almost every link, so its flops saw the
# skew between two leaves against a clock-to-output of 30 ps at FF, and hold
# repair put a buffer on 2,822 of the 2,940 scan inputs (R24). Taken leaf by
# leaf, a link crosses leaves only once per leaf.

set block [ord::get_db_block]
set chains 4

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Scan input pins that a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Net that a port reaches through its input buffers
proc port_load_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Buffer input that drives a port through its output buffers, or NULL. A
# buffer whose output also feeds logic belongs to the function and ends the
# walk: relinking its input would feed that logic from another flop.
proc port_driver_pin {bterm} {
  set net [$bterm getNet]
  set pin NULL
  while {1} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || ![is_buffer $driver] || $loads > 1} break
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# Net of the flop output that drives a net through buffers
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Nearest-neighbour order of items {key x y}, from a point
proc tour {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] key item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    lassign $item key x y
    set items [lreplace $items $best $best]
  }
  return $order
}

set links 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Present order
  set flops {}
  set loads [scan_loads [$scan_in getNet]]
  while {[llength $loads] == 1} {
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    utl::error FLW 941 "scan chain $chain forks after [llength $flops] flops"
  }
  set tail_pin [port_driver_pin $scan_out]
  if {$tail_pin eq "NULL" || [source_net [$tail_pin getNet]] ne [[[lindex $flops end] findITerm QN] getNet]} {
    utl::error FLW 942 "scan chain $chain does not end at scan_out\[$chain\]"
  }

  # Flops by clock leaf
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend groups [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  # Leaves in a tour from scan_in, flops in a tour inside each leaf
  set box [$scan_in getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set order {}
  foreach leaf [tour $groups $x $y] {
    set items {}
    foreach flop [dict get $leaves $leaf] {
      lappend items [list $flop {*}[centre $flop]]
    }
    foreach flop [tour $items $x $y] {
      lappend order $flop
      lassign [centre $flop] x y
    }
  }

  # Relink, and drop buffers that fed only a scan input
  set previous [port_load_net $scan_in]
  set previous_leaf ""
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {![is_buffer $driver]} break
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
    }
    set previous [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} { incr crossings }
    set previous_leaf $leaf
    incr links
  }
  $tail_pin disconnect
  $tail_pin connect $previous
  utl::info FLW 943 "scan chain $chain: [llength $order] flops on [dict size $leaves] leaves"
}
utl::info FLW 944 "scan chains relinked: $links links, $crossings leaf changes"
