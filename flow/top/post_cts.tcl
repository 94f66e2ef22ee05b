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

# Setup first with the delay cells barred, then hold with them free
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]

detailed_placement
check_placement -verbose
