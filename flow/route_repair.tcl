# Repair on global-route parasitics
# The stock repair after global routing legalizes without the copy regions,
# so it is turned off and done here, with the new cells put in their regions
# before they are legalized.
set flow_dir [file dirname [info script]]

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

global_route -start_incremental
repair_design_helper
repair_timing_helper {*}[env_var_or_empty REPAIR_TOOL_ARGS]
source $flow_dir/regions_update.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
