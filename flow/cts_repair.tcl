# Repair with the clock tree

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree buffers into their copies
# The tree builder keeps its buffers out of the copy regions, so those that
# clock one copy alone stand in a line along the region's edge. Each goes to
# the middle of its loads, leaves first, and joins the copy's group.
source $flow_dir/regions.tcl
set labels [copy_labels $block]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf} [$inst getName]] && [dict get $labels [$inst getId]] ne "shared"} {
    lappend tree_buffers $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $tree_buffers {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $tree_buffers {
  if {[$inst getGroup] eq "NULL"} {
    [$block findGroup [dict get $labels [$inst getId]]] addInst $inst
  }
}
utl::report "Tree buffers moved into their copies: [llength $tree_buffers]"
detailed_placement

# SRAM and clock gate pins on their taps
foreach pin $::clock_early_pins {
  lassign $pin inst_name pin_name tap_name
  set tap_net [[[$block findInst $tap_name] findITerm Y] getNet]
  [[$block findInst $inst_name] findITerm $pin_name] connect $tap_net
}

# Tap and gate balance
# The trees under the taps differ by a level or two, and a clock gate's tree
# starts at its feed, a tap delay ahead of the tap's own tree. Buffers go
# ahead of each tap, and ahead of each gate's clock pin, until its registers
# see the clock with the latest group. A buffer adds about 25 ps here, and
# two rounds settle within a buffer. A group more than 40 ps behind the
# median is not followed, so that one slow tree does not delay all others.
proc mean_arrival {names} {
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

proc gate_sinks {inst} {
  set sinks {}
  set work [list [[$inst findITerm GCLK] getNet]]
  while {[llength $work] > 0 && [llength $sinks] < 40} {
    set next {}
    foreach net $work {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[copy_sequential $load]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set work $next
  }
  return $sinks
}

# Each group: the pin that buffers go ahead of, and a sample of its registers
set groups {}
foreach tap $::clock_tap_samples {
  lassign $tap tap_name label sample
  lappend groups [list $tap_name/A $sample]
}
foreach pin $::clock_early_pins {
  set inst [$block findInst [lindex $pin 0]]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set sinks [gate_sinks $inst]
    if {[llength $sinks] > 0} {
      lappend groups [list [lindex $pin 0]/[lindex $pin 1] $sinks]
    }
  }
}

set_propagated_clock [all_clocks]
set delay_master BUFx4_ASAP7_75t_L
set delay_step 25.0
set delay_count 0
for {set round 0} {$round < 2 && [llength $groups] > 0} {incr round} {
  estimate_parasitics -placement
  set latencies [lmap group $groups {mean_arrival [lindex $group 1]}]
  set sorted [lsort -real $latencies]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set latest [tcl::mathfunc::max {*}[lmap latency $latencies {expr {$latency <= $median + 40.0 ? $latency : $median}}]]
  utl::report [format "Balance round %d: %d groups, median %.1f ps, target %.1f ps, latest %.1f ps" \
    $round [llength $groups] $median $latest [tcl::mathfunc::max {*}$latencies]]
  foreach group $groups latency $latencies {
    set load_pin [lindex $group 0]
    set owner [file dirname $load_pin]
    set count [expr {max(0, int(($latest - $latency) / $delay_step + 0.5))}]
    lassign [[$block findInst $owner] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set k 0} {$k < $count} {incr k} {
      unset_dont_touch [get_cells $owner]
      set buffer [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $load_pin] \
        -buffer_name clk_delay_$delay_count -net_name clk_delay_${delay_count}_out -location $location]
      set_dont_touch [get_cells [list $owner [get_property $buffer full_name]]]
      incr delay_count
    }
  }
}
utl::report "Clock delay buffers: $delay_count"

# Delay and repair cells join their copies
source $flow_dir/regions_update.tcl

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
