# Top scan chains 32 to 35, stitched by location after global placement

set block [ord::get_db_block]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock port that a register's clock pin comes from, through buffers and
# clock gates
proc clock_source { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  utl::error FLW 7140 "No clock port found for [[$iterm getInst] getName]."
}

proc net_pins { net drivers } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] == $drivers } {
      lappend found $iterm
    }
  }
  return $found
}

# Net that a port reaches through the input buffers that the flow put on it
proc port_load_net { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  while { 1 } {
    set loads [$net getITerms]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Input pin of the output buffer that drives a port, or NULL where the port
# hangs straight on its driver
proc port_driver_pin { bterm } {
  set pin NULL
  set net [$bterm getNet]
  while { 1 } {
    set drivers [net_pins $net 1]
    if { [llength $drivers] != 1 } {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# Chain order inside a group: vertical stripes of about equal count, climbed
# and descended in turn, an even number so that the chain ends low again,
# near the scan ports on the south edge
proc serpentine { group stripe_width } {
  set group [lsort -integer -index 1 $group]
  set left [lindex $group 0 1]
  set right [lindex $group end 1]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stripes [expr { max(2, 2 * int(round(($right - $left) / double($dbu) / $stripe_width / 2))) }]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $group [expr { $stripe * [llength $group] / $stripes }] \
      [expr { ($stripe + 1) * [llength $group] / $stripes - 1 }]]
    if { $stripe % 2 } {
      lappend order {*}[lsort -integer -decreasing -index 2 $members]
    } else {
      lappend order {*}[lsort -integer -index 2 $members]
    }
  }
  return $order
}

proc stitch { chain order } {
  set block [ord::get_db_block]
  set previous [port_load_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach entry $order {
    set si [[lindex $entry 0] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver_pin [port_driver_pin $output]
  if { $driver_pin eq "NULL" } {
    # A port that a tie held low has no buffer, so it gets one at the pin,
    # as the flow gives the others.
    set old [$output getNet]
    $output disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] \
      "scan_out_buffer_$chain"]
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
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 && ![llength [net_pins $old 0]] } {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  utl::info FLW 7141 "Scan chain $chain: [llength $order] flops"
}

# Scan flops by clock
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend domains [clock_source [$inst findITerm CLK]] [list $inst {*}[centre $inst]]
  }
}
if { [dict size $domains] != 2 } {
  utl::error FLW 7142 "Scan flops on clocks other than clk and pclk: [dict keys $domains]"
}

# Chains 32 to 34 share the clk flops by x, and chain 35 takes the pclk flops,
# so that no chain crosses between the clocks.
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < 3} {incr chain} {
  set group [lrange $core_flops [expr { $chain * $total / 3 }] [expr { ($chain + 1) * $total / 3 - 1 }]]
  stitch [expr { 32 + $chain }] [serpentine $group 6.0]
}
stitch 35 [serpentine [dict get $domains pclk] 6.0]

global_connect
