# Repair with the clock tree

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

# Tap balance
# The trees under the taps differ by a level or two, so each tap whose
# registers see the clock well before the latest tap's gets buffers ahead of
# it. A buffer adds about 25 ps here, and two rounds settle within a buffer.
# A tap more than 40 ps behind the median is not followed, so that one slow
# tree does not delay all the others.
proc tap_latency {names} {
  set total 0.0
  set count 0
  foreach name $names {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $value]} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set delay_master BUFx4_ASAP7_75t_L
set delay_step 25.0
set_propagated_clock [all_clocks]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set latencies {}
  foreach tap $::clock_tap_samples {
    lappend latencies [tap_latency [lindex $tap 2]]
  }
  set sorted [lsort -real $latencies]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set latest [tcl::mathfunc::max {*}[lmap latency $latencies {expr {$latency <= $median + 40.0 ? $latency : $median}}]]
  foreach tap $::clock_tap_samples latency $latencies {
    lassign $tap tap_name label sample
    set count [expr {max(0, int(($latest - $latency) / $delay_step + 0.5))}]
    utl::report [format "Tap %s round %d: %.1f ps, %d buffers ahead" $tap_name $round $latency $count]
    set tap_inst [$block findInst $tap_name]
    lassign [$tap_inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      set name ${tap_name}_delay_${round}_$k
      unset_dont_touch [get_cells $tap_name]
      set buffer [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $tap_name/A] \
        -buffer_name $name -net_name ${name}_out \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]]
      set name [get_property $buffer full_name]
      set_dont_touch [get_cells [list $tap_name $name]]
      if {$label ne "shared"} {
        [$block findGroup $label] addInst [$block findInst $name]
      }
      set tap_name $name
    }
  }
}

# SRAM clock pins on their taps
foreach pin $::clock_early_pins {
  lassign $pin inst_name pin_name tap_name
  set tap_net [[[$block findInst $tap_name] findITerm Y] getNet]
  [[$block findInst $inst_name] findITerm $pin_name] connect $tap_net
}

# Tree cells join their copies, and the regions are closed again
source $flow_dir/regions_update.tcl
foreach name {u_main u_check} {
  [$block findRegion $name] setRegionType EXCLUSIVE
}

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper {*}[env_var_or_empty REPAIR_TOOL_ARGS]

source $flow_dir/regions_update.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
