# Placed timing and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
utl::report [format "Placed utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
