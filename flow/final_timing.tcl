# Routed timing at each corner
# The stock report reads the extracted parasitics once, which leaves the fast
# corner's hold a few ps off. Each corner reads them again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach group {clk cfg_clk tck} {
  report_checks -path_delay max -corner slow -path_group $group -group_path_count 5 -format end
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_clock_latency
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
