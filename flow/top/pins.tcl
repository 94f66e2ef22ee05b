# Top pins, on the west, east and south edges

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [top_geometry]
set dbu [dict get $geometry dbu]
set half_width [dict get $geometry half_width]
set half_height [dict get $geometry half_height]
set width [dict get $geometry width]
set slice_width [dict get $geometry slice_width]
set ::pin_used {}

# Free track coordinates of a layer along one edge
proc pin_tracks { edge layer_name lo hi step } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set tracks {}
  set count 0
  foreach coord [lsort -integer -unique $coords] {
    if { $coord < $lo || $coord > $hi } {
      continue
    }
    if { $count % $step == 0 && ![dict exists $::pin_used $edge,$layer_name,$coord] } {
      lappend tracks [list $coord $layer_name]
    }
    incr count
  }
  return $tracks
}

proc pin_place { name layer_name edge coord } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set thickness [expr { double([$layer getWidth]) / $dbu }]
  set at [expr { double($coord) / $dbu }]
  switch $edge {
    west  { set location [list 0 $at] }
    east  { set location [list $::pin_die_width $at] }
    south { set location [list $at 0] }
  }
  if { $edge eq "south" } {
    set size [list $thickness 0.192]
  } else {
    set size [list 0.192 $thickness]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary
  dict set ::pin_used $edge,$layer_name,$coord 1
}

# Pins spread evenly, in the order given, over the free tracks of an interval
proc pin_spread { names edge layers lo hi } {
  set slots {}
  foreach layer_name $layers {
    lappend slots {*}[pin_tracks $edge $layer_name $lo $hi 2]
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $names]
  if { $count > [llength $slots] } {
    utl::error FLW 7105 "$count pins do not fit between $lo and $hi on $layers."
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr { int(($i + 0.5) * [llength $slots] / $count) }]] coord layer_name
    pin_place [lindex $names $i] $layer_name $edge $coord
  }
}

# Centre of a slice pin across the edge that it lies on
proc slice_pin_coord { instance pin_name edge } {
  set iterm [$instance findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 7106 "[$instance getName] has no pin $pin_name."
  }
  set box [$iterm getBBox]
  if { $edge eq "south" } {
    return [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Nearest free track to a slice pin, so that the route runs straight
proc pin_facing { name layer_name edge coord } {
  set best {}
  foreach track [pin_tracks $edge $layer_name [expr { $coord - 2000 }] [expr { $coord + 2000 }] 1] {
    set distance [expr { abs([lindex $track 0] - $coord) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance [lindex $track 0]]
    }
  }
  if { $best eq "" } {
    utl::error FLW 7107 "No free $layer_name track near $name."
  }
  pin_place $name $layer_name $edge [lindex $best 1]
}

# Top port bits of one link, each with its slice pin, sorted along the edge
proc link_bits { link fields edge } {
  set instance [[ord::get_db_block] findInst u_slice$link]
  set bits {}
  foreach {port pin width} $fields {
    for {set bit 0} {$bit < $width} {incr bit} {
      set slice_pin [expr { $width == 1 ? $pin : "$pin\[$bit\]" }]
      set top_bit [expr { $link * $width + $bit }]
      lappend bits [list "$port\[$top_bit\]" [slice_pin_coord $instance $slice_pin $edge]]
    }
  }
  return [lsort -integer -index 1 $bits]
}

set ::pin_die_width [expr { double($width) / $dbu }]
set slots [top_slots]

# Placed box of the slice in a slot, as the slices sit a little off their
# nominal slots to put their pins on tracks
proc slot_box { slots column row } {
  dict for {name slot} $slots {
    if { [lrange $slot 0 1] eq [list $column $row] } {
      set box [[[ord::get_db_block] findInst $name] getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set header_fields {
  hdr_valid hdr_valid 1 hdr_header hdr_header 128 hdr_tag hdr_tag 16
  hdr_port_class hdr_port_class 8 hdr_ready hdr_ready 1
}
set result_fields {
  vec_valid res_valid 1 vec_ports res_ports 64 vec_tag res_tag 16
  vec_status res_status 8 vec_credit res_credit 1
}

# West edge: headers of the west column, level with the slice pins
for {set link 0} {$link < 8} {incr link} {
  if { [lindex [dict get $slots u_slice$link] 0] ne "west" } {
    continue
  }
  foreach bit [link_bits $link $header_fields west] {
    pin_facing [lindex $bit 0] M4 west [lindex $bit 1]
  }
}

# West edge: headers of the southeast column, at the mouth of the strip or
# channel that leads to each slice. The slice in r0 is fed along the south
# strip and the one in r1 along the channel between r1 and r2. These need
# two layers, because one channel is narrower than a slice's header pins.
foreach {link lo hi} [list \
  6 200 [lindex [slot_box $slots west 0] 1] \
  7 [lindex [slot_box $slots west 1] 3] [lindex [slot_box $slots west 2] 1]] {
  set names {}
  foreach bit [link_bits $link $header_fields west] {
    lappend names [lindex $bit 0]
  }
  pin_spread $names west {M4 M6} $lo $hi
}

# East edge below the notch: southeast results level with their slices
foreach link {6 7} {
  foreach bit [link_bits $link $result_fields east] {
    pin_facing [lindex $bit 0] M4 east [lindex $bit 1]
  }
}

# East edge below the notch: results of the west column, one group a slice
# from r0 upwards, beside the hub where their buses turn east
set lo [lindex [slot_box $slots east 1] 3]
set hi [expr { $half_height - 2000 }]
set group [expr { ($hi - $lo) / 6 }]
for {set link 0} {$link < 6} {incr link} {
  set names {}
  foreach bit [link_bits $link $result_fields east] {
    lappend names [lindex $bit 0]
  }
  set group_lo [expr { $lo + $link * $group }]
  pin_spread $names east M4 $group_lo [expr { $group_lo + $group - 200 }]
}
pin_spread vec_link_up east M4 $hi [expr { $half_height - 1000 }]

# South edge: clk below the central channel
set channel_west [expr { [dict get $geometry west_x] + $slice_width }]
pin_facing clk M5 south [expr { ($channel_west + $half_width) / 2 }]

# South edge: resets, scan, pclk and APB under the southeast column
set names {rst_n scan_en}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend names pclk presetn apb_psel apb_penable apb_pwrite
foreach {bus width} {apb_paddr 16 apb_pwdata 32 apb_prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
}
lappend names apb_pready apb_pslverr apb_irq
pin_spread $names south M5 [expr { $half_width + 1000 }] [expr { $half_width + $slice_width - 1000 }]

# Every port placed
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  utl::error FLW 7108 "Ports without a place: $missing"
}
