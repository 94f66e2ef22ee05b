# Where the top's scan_en goes. In shift mode scan_en takes its budget on clk
# and on pclk, and two setup false paths through the loads of its net keep
# each clock's budget off the other clock's registers
# (constraints/irt_top_shift.sdc). They may cut only paths that end at a
# scan enable: this check follows the port's net through buffers and
# inverters and fails on any other load. Every load must be the SE pin of a
# scan flop, the SE pin of a clock gate or the scan_en pin of a slice, and
# both kinds of flop, those on clk and those on pclk, must be reached.
#
# OWN_ODB: the top's database; OWN_PORT: the port to follow (scan_en; the
# must-fail run gives another)
read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set port_name [expr {[info exists ::env(OWN_PORT)] ? $::env(OWN_PORT) : "scan_en"}]
set bterm [$block findBTerm $port_name]
if {$bterm eq "NULL"} {
  puts "SCANEN FAIL no port $port_name in [file tail $::env(OWN_ODB)]"
  exit 1
}

# The clock port that reaches a flop's clock pin through buffers,
# inverters and clock gates, followed backwards
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      set name [[$input getMTerm] getName]
      if {[$input isInputSignal] && $name in {A CLK}} { set next $input; break }
    }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

set buffers 0
set flops(clk) 0
set flops(pclk) 0
set flops(other) 0
set gates 0
set slices 0
set wrong {}
set seen [dict create]
set queue [list [$bterm getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    } elseif {[string match SDF* $master] && $pin eq "SE"} {
      set root "other"
      foreach clock_pin [$inst getITerms] {
        if {[[$clock_pin getMTerm] getName] eq "CLK"} { set root [clock_root $clock_pin] }
      }
      if {$root ni {clk pclk}} { set root other }
      incr flops($root)
    } elseif {[string match ICG* $master] && $pin eq "SE"} {
      incr gates
    } elseif {$master eq "irt_slice" && $pin eq "scan_en"} {
      incr slices
    } else {
      lappend wrong "[$inst getName]/$pin ($master)"
    }
  }
}

set figure "$flops(clk) scan flops on clk, $flops(pclk) on pclk, $gates clock gates, $slices slices, $buffers buffers"
if {[llength $wrong]} {
  puts "SCANEN FAIL $port_name reaches [llength $wrong] pins that are no scan enable, such as [lrange $wrong 0 4]; $figure"
  exit 1
}
if {$flops(other)} {
  puts "SCANEN FAIL $flops(other) scan flops whose clock comes from neither clk nor pclk; $figure"
  exit 1
}
if {!$flops(clk) || !$flops(pclk)} {
  puts "SCANEN FAIL $port_name does not reach scan flops on both clocks; $figure"
  exit 1
}
puts "SCANEN PASS $port_name reaches only scan enables: $figure"
