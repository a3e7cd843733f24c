# Repair with the clock tree

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree buffers into their copies
# The tree builder keeps its buffers out of the copy regions, so those that
# clock one copy alone stand in a line along the region's edge. Each goes to
# the middle of its loads, leaves first, and joins the copy's group.
source $flow_dir/regions.tcl
source $flow_dir/clock_balance.tcl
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

# Clock gate pins on their taps
foreach pin $::clock_early_pins {
  lassign $pin inst_name pin_name tap_name
  set tap_net [[[$block findInst $tap_name] findITerm Y] getNet]
  [[$block findInst $inst_name] findITerm $pin_name] connect $tap_net
}

# Tap and gate balance
# The trees under the taps differ by a level or two, and a clock gate's tree
# starts at its feed, a tap delay ahead of the tap's own tree. A delay buffer
# adds about 25 ps here, and two rounds settle within a buffer.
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
if {[llength $groups] == 0} {
  set groups [clock_groups $block]
}
set groups [concat $groups [test_clock_groups $block]]
balance_clock_groups $groups 2 clk_delay -placement

# Delay and repair cells join their copies
source $flow_dir/regions_update.tcl

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer M5
source $flow_dir/signal_rc.tcl
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup alone: hold waits for global-route wires, since the placement's
# estimate of the clock's wires is further off than the hold margin. The
# layout tool still pads the ends that miss hold by far here (1,338 buffers
# on the final netlist), so the delay cells are freed already at this step.
# The platform's list of cells to avoid bars them with the weak *xp* logic
# cells, and hold repair then pads with BUFx2 and BUFx4 at about 15 ps each:
# 2,178 hold cells in the final netlist's layout, 917 of them on the input
# ports' nets. With HB1 to HB4 the same flow needed 1,293 to 1,381.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -setup {*}[env_var_or_empty REPAIR_TOOL_ARGS]

source $flow_dir/regions_update.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
