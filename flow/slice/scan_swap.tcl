# Scan flops: every DFFHQN becomes the SDFH of its drive and Vt
#
# The new flop keeps the old name and its D, CLK and QN nets. SE joins
# scan_en, and SI loops to the flop's own QN until scan_stitch.tcl builds the
# chains after global placement, so that the placer sees no long scan nets.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_en drives nothing in the netlist"
}

# First stages of synchronizers stay plain flops, because a chain must not
# end on a stage that samples a foreign signal.
set unscanned {*u_sync*first_stage*}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set keep 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} { set keep 1 }
  }
  if {$keep} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFHQ}]]
utl::info FLW 912 "swapped $swapped flops to SDFH, $plain plain flops left"
