# Global route of the top with its congestion allowed
# The flow's own step reroutes incrementally after its repairs, and that
# reroute stops on the overflow that the full route was allowed to keep
# (GRT-0116, GRT-0232 in R30). So this step routes once, and the repairs
# come after the detailed route, on extracted parasitics.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args

log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
