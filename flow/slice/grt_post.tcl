# After the flow's repairs at global route: its hold buffers came after its
# slew repair, and R04 found 267 pins over the 100 ps limit, among them hold
# buffers driving long wires. One more slew repair, toward 75 ps, on the
# global-route parasitics, and the changed nets routed again.

estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
utl::info FLW 970 "slew violations after the last repair: [sta::max_slew_violation_count]"
