# Scan flops of irt_top: every DFFHQN becomes the SDFH of its drive and Vt

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 7120 "scan_en drives nothing in the netlist."
}

# The first stage of every synchronizer stays a plain flop, because it
# samples a foreign signal and must not take part in a chain. The database
# keeps the brackets of a name escaped, so names are matched without them.
set unscanned [list {*.first_stage*} {*_reset_sync.stage\[0\]*}]

# SE joins scan_en, and SI loops to the flop's own QN until scan_stitch.tcl
# builds the chains after global placement, so that the placer sees no long
# scan nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set first_stage 0
  foreach pattern $unscanned {
    if { [string match $pattern [string map {\\ {}} $name]] } {
      set first_stage 1
    }
  }
  if { $first_stage } {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] eq "NULL" } {
    dict set nets QN [odb::dbNet_create $block ${name}_scan]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Four one-bit synchronizers and the two reset synchronizers give exactly
# six first stages.
if { [llength $kept] != 6 } {
  utl::error FLW 7121 "Expected six synchronizer first stages, found [llength $kept]: $kept"
}
set plain 0
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    incr plain
  }
}
if { $plain != [llength $kept] } {
  utl::error FLW 7122 "[expr { $plain - [llength $kept] }] flops other than synchronizer first stages have no scan twin."
}
utl::info FLW 7123 "Swapped $swapped flops to SDFH, kept [llength $kept] first stages: $kept"
