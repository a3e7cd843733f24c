# Global route of the detailed placement, to judge congestion before the tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/route_check_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/route_check.guide

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end

write_def $::env(RESULTS_DIR)/route_check.def
