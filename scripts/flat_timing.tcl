# Flat timing of irt_top with each slice's final netlist and parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Cell and SRAM abstracts, which OpenROAD needs before it reads a netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# The design is linked flat, its slices' cells named u_slice<N>/<name> and
# each net across a slice's boundary one net with the top's name, and read
# with the one flat file of parasitics of scripts/flat_spef.py, in which each
# such net is one network. Linked with its hierarchy instead, and read with
# the slice's file once for each instance and then the top's, those nets stay
# in pieces (OpenROAD's hierarchical mode does not join them), and the
# annotation check below fails.
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
  link_design irt_top
  set slices [lsort -unique [lmap cell [get_cells -quiet u_slice*] {
    lindex [split [get_full_name $cell] /] 0
  }]]
} else {
  link_design -hier irt_top
  set slices [lmap cell [get_cells u_slice?] { get_full_name $cell }]
}
if {[llength $slices] != 8} {
  puts "FLAT ERROR: [llength $slices] slice instances, 8 expected"
  exit 1
}
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
} else {
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}

# Port budgets count from the propagated clock, as at sign-off, and from the
# same register: sign-off times the top with each slice a macro, so the mean
# that its SDC's at_mean_arrival takes is that of the top's own registers. In
# the design linked flat the slices' registers are registers too, and their
# mean lies about 70 ps later at slow (R41b), which would hold every port to
# a clock that the neighbours never see. The session therefore reads the SDC
# with at_mean_arrival in the flat design replaced by flat_port_reference:
# the register nearest the mean of the registers outside the slices at every
# corner, chosen as at_mean_arrival chooses among all of them.
proc flat_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set top {}
  dict for {pin corners} $pins {
    if {![string match u_slice* [sta::get_full_name $pin]]} { dict set top $pin $corners }
  }
  if {![dict size $top]} {
    puts "FLAT ERROR: no register of $clock outside the slices"
    exit 1
  }
  set times {}
  dict for {pin corners} $top { dict for {corner time} $corners { dict lappend times $corner $time } }
  set top_means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $top {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] { set off [expr {max($off, abs($time - [dict get $top_means $corner]))}] }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    puts "FLAT ERROR: $clock reaches every register outside the slices inverted"
    exit 1
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner mean} $top_means {
    puts [format "FLAT reference %s %s: %s, mean of %d registers outside the slices %.1f ps, of all %d %.1f ps" \
      $name $corner $label [dict size $top] [expr {$mean * 1e12}] [dict size $pins] [expr {[dict get $means $corner] * 1e12}]]
  }
  return [list -clock $name -reference_pin $pin]
}
set ::clock_tree_built 1
set handle [open $::env(FLAT_SDC)]
set sdc [read $handle]
close $handle
set count [regsub -all {\[at_mean_arrival } $sdc {[flat_port_reference } sdc]
if {$count == 0} {
  puts "FLAT ERROR: $::env(FLAT_SDC) takes no port reference from at_mean_arrival"
  exit 1
}
set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "flat"}]
set flat_sdc $::env(LOG_DIR)/${stem}.sdc
set handle [open $flat_sdc w]
puts -nonewline $handle $sdc
close $handle
read_sdc $flat_sdc

# Revision constraints
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  if {![file readable $::env(FLAT_EXTRA_SDC)]} {
    puts "FLAT ERROR: no constraints file $::env(FLAT_EXTRA_SDC)"
    exit 1
  }
  read_sdc $::env(FLAT_EXTRA_SDC)
  puts "FLAT constraints: $::env(FLAT_SDC), then $::env(FLAT_EXTRA_SDC)"
}
set_propagated_clock [all_clocks]

# Every driver with loads, and every load that the report lists under a
# driver annotated in part, must have parasitics. A driver whose net has no
# load (the tree's dummy loads, clkload*, and unused inputs) needs none. The
# report's names are looked up in the database: in the design linked flat a
# slice's cell is named u_slice<N>/<name>, with any divider inside <name>
# escaped.
set annotation_file $::env(LOG_DIR)/${stem}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FLAT ERROR: no annotation report in $annotation_file"
  exit 1
}
set block [ord::get_db_block]
proc flat_db_name { name } {
  if {[regexp {^(u_slice\d+)/(.+)$} $name -> slice rest]} {
    return "$slice/[string map {/ \\/} $rest]"
  }
  return $name
}
set missing {}
set loadless 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net "NULL"
  set bterm [$block findBTerm $name]
  set split [string last / $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {$split > 0} {
    set inst [$block findInst [flat_db_name [string range $name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    }
    if {$inst eq "NULL"} {
      puts "FLAT ERROR: no cell for the annotation report's line: $line"
      exit 1
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
      puts "FLAT ERROR: no pin for the annotation report's line: $line"
      exit 1
    }
    set net [$iterm getNet]
  } else {
    puts "FLAT ERROR: unparsed line of the annotation report: $line"
    exit 1
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    foreach other [$net getBTerms] {
      if {[$other getIoType] eq "OUTPUT"} { incr loads }
    }
  }
  if {$loads == 0} {
    incr loadless
  } else {
    lappend missing $name
  }
}
puts "FLAT annotation: $unannotated drivers without parasitics, $partial in part; $loadless of them drive no load"
puts "FLAT annotation: [llength $missing] pins with loads lack parasitics"
if {[llength $missing] > 0} {
  puts "FLAT annotation missing: [lrange $missing 0 19]"
  puts "FLAT FAIL"
  exit 1
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_clock_skew -digits 1

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set corner $::env(CORNERS)
puts [format "FLAT %s %s setup_wns_ps %.1f hold_wns_ps %.1f tns_ps %.1f" $corner $::env(FLAT_MODE) \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
