# Repair on global-route parasitics
# The stock repair after global routing legalizes without the copy regions,
# so it is turned off and done here, with the new cells put in their regions
# before they are legalized.
set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl
source $flow_dir/clock_balance.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

global_route -start_incremental

# Clock groups again
# Repair after the tree and the first global route move each group's arrival
# by up to 40 ps, which leaves the small gated groups of the checker early
# and the shared taps late, so the groups are balanced again on global-route
# wires before the last repair. Delay buffers load the feeds that the taps
# hang on, which moves the latest group as well, and three rounds are needed.
# cfg_clk and tck are left as the tree's step set them. Their small trees
# hardly change once drawn, while this estimate puts clk's registers about 40
# ps later than the drawn wires do, so a balance here left tck 42 ps after clk
# in the routed layout. The routed stage balances them.
set block [ord::get_db_block]
balance_clock_groups [clock_groups $block] 3 clk_route_delay -global_routing

# The stage sets the list of cells to avoid again
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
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
