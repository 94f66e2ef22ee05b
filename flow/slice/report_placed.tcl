# Placed timing of the slice in functional mode, from placement parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(IRT_CONSTRAINTS)/irt_slice_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
utl::teeFileBegin $report
utl::report "Setup at the slow corner"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_tns -max
report_wns -max
report_worst_slack -max
utl::report "Hold at the fast corner, ideal clock"
report_checks -path_delay min -corner fast -group_path_count 3
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
