# Hold repair on the routed layout
# Repair after global routing keeps 15 ps of hold margin on estimated wires,
# and detailed routing can take 20 ps of it from a short scan hop once the
# clock wires are drawn. The routed layout is extracted here, each endpoint
# that still misses hold gets delay buffers, and only the nets that the
# repair touched are routed again.
set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set hold_slack [sta::worst_slack_cmd min]
utl::report [format "Routed hold WNS before the repair: %.2f ps" [expr {$hold_slack * 1e12}]]
report_checks -path_delay min -group_path_count 5 -format end
if {$hold_slack >= 0} {
  return
}

# Places before the repair
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin 5 -skip_cell_moves -verbose
source $flow_dir/regions_update.tcl
detailed_placement
check_placement

# Wires of every net that meets a new or moved cell are drawn again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $rerouted [$net getName]] < 0} {
      lappend rerouted [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
utl::report "Nets routed again after the hold repair: [llength $rerouted]"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
utl::report [format "Routed hold WNS after the repair: %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
