# Before the tree: clock wires on M5, and the SRAM clock pins off the clock
# net so that the tree builder puts no macro tree beside the register tree

set_wire_rc -clock -layer M5

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
