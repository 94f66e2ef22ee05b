# Setup repair on the legal placement, ahead of the clock tree

# The flow repairs setup only after the tree. The top's long buses and its
# reset and scan enable nets reach across the whole L, and their buffering
# from the resize step misses by up to 200 ps, so the placement is repaired
# once against ideal clocks here.
source [file join [file dirname [info script]] slice_budgets.tcl]
slice_input_budgets
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
