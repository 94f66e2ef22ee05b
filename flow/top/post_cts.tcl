# Clock balance, port budgets and repair once the tree is built

if { [catch { source [file join [file dirname [info script]] clock_balance.tcl] } message] } {
  puts $::errorInfo
  error $message
}

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# scan_en reaches 2,578 scan flop and clock gate pins across the L. Held at 0
# by the functional constraints, it is a constant to the resizer, which then
# never buffers it: R17's output registers saw 117 ns edges on it. So its
# case analysis is lifted for one slew, capacitance and fanout repair, and
# put back; it has no timing target in either mode, since it is static.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Setup first with the delay cells barred, then hold with them free
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]

detailed_placement
check_placement -verbose
