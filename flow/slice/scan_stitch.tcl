# Four scan chains, stitched by location after global placement
#
# The scan flops are split by x into four groups of equal length, one for each
# quarter of the slice, so that chain j runs from scan_in[j] to scan_out[j] on
# the south edge below its own quarter. Inside a group the chain climbs and
# descends vertical stripes in turn and ends near the south edge again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set stripe_width 6.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output pins (drivers 1) or input pins (drivers 0) of a net
proc net_pins {net drivers} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $drivers} { lappend found $iterm }
  }
  return $found
}

# Net that a port reaches through the input buffers that the flow put on it
proc port_load_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Input pin that drives a port, past the output buffers that the flow put on it;
# NULL when the port connects straight to its driver
proc port_driver_pin {bterm} {
  set pin NULL
  set net [$bterm getNet]
  while {1} {
    set drivers [net_pins $net 1]
    if {[llength $drivers] != 1} break
    set inst [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# Scan flops, by x
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 931 "only $total scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set group [lrange $flops $first $last]

  # Stripes of about equal count, an even number so that the chain ends low
  set left [lindex $group 0 1]
  set right [lindex $group end 1]
  set stripes [expr {max(2, 2 * int(round(($right - $left) / double($dbu) / $stripe_width / 2)))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $group [expr {$stripe * [llength $group] / $stripes}] \
      [expr {($stripe + 1) * [llength $group] / $stripes - 1}]]
    if {$stripe % 2} {
      lappend order {*}[lsort -integer -decreasing -index 2 $members]
    } else {
      lappend order {*}[lsort -integer -index 2 $members]
    }
  }

  # Link scan_in, each flop's QN to the next SI, and the last QN to scan_out
  set previous [port_load_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach entry $order {
    set si [[lindex $entry 0] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver_pin [port_driver_pin $output]
  if {$driver_pin eq "NULL"} {
    # The port had no buffer (the flow leaves a port that a tie drives
    # unbuffered): give it one at the pin, as the flow gives the others
    set old [$output getNet]
    $output disconnect
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $output connect $net
    set box [$output getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    set old [$driver_pin getNet]
    $driver_pin disconnect
    $driver_pin connect $previous
  }

  # The tie that held scan_out low goes once nothing else uses it
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    if {![llength [net_pins $old 0]]} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 932 "scan chain $chain: [llength $order] flops in $stripes stripes"
}

# Port buffers and the cells above join the supplies
global_connect
