# Stops the flow on a placed slice that has an unconstrained endpoint, an SDC
# name that matches nothing, an illegal macro or an unconnected supply

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set failures {}

# Constraints
utl::redirectStringBegin
read_sdc $::env(GATE_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-} $line]} {
    lappend failures "SDC: $line"
  }
}

if {$::env(GATE_SETUP)} {
  utl::redirectStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    lappend failures "check_setup: [lindex [split [string trim $messages] "\n"] 0]"
  }
} else {
  utl::report "check_setup left to sign-off for [file tail $::env(GATE_SDC)]"
}

# Macros: fixed, inside the core, upright and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name stands [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
# Cells from global placement are off their rows, so only the grid itself,
# the macros and the fixed cells are checked there.
set grid_options [expr {$::env(GATE_LEGAL) ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
    lappend failures "$net_name grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "GATE FAIL $failure" }
  utl::error FLW 941 "[llength $failures] gate failures on [file tail $::env(GATE_ODB)] with [file tail $::env(GATE_SDC)]"
}
puts "GATE PASS [file tail $::env(GATE_ODB)] with [file tail $::env(GATE_SDC)]"
