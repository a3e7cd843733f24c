# Clock balance, slew and hold repair on the routed layout
# The balance after global routing reads clock wires from the global-route
# estimate, which overstates the long trunk nets by 15 to 40 ps, the more the
# further a group sits from the root. The routed layout is extracted here, and
# each clk group, test clock or leaf of clk that is still early gets
# delay buffers ahead of its gate, root or leaf buffer.
# Slew is repaired on the same extraction, since a few nets that met the
# limit on global-route wires end up to 50 ps over it once drawn.
# Hold is first repaired after global routing, with 5 ps of margin on
# estimated wires, and detailed routing can take that and more from a short
# scan hop once the clock wires are drawn, so each endpoint that misses the
# routed margin on extracted wires gets delay buffers here. The resets'
# removal checks of the scan modes, which the layout constraints leave out,
# are mended last on their own branches (reset_removal.tcl). Only the nets
# that these steps touched are routed again.
set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl
source $flow_dir/clock_balance.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
set hold_slack [sta::worst_slack_cmd min]
utl::report [format "Routed hold WNS before the repair: %.2f ps" [expr {$hold_slack * 1e12}]]
report_checks -path_delay min -group_path_count 5 -format end

# Places and sizes of every cell, and the wires of every net that meets a
# new, moved or resized cell drawn again after a repair
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc clear_changed_wires {block places} {
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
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
  return [llength $rerouted]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock leaves over the slew aim
# The tree builder estimates leaf wires on M5, and a leaf drawn lower with far
# registers can end well over its 60 ps aim: in the first layout of the
# repaired RTL one leaf of 15 registers reached 77 ps at SS, and 69 ps at the
# typical corner against sign-off's 60. Each leaf buffer with a clock pin over
# 60 ps at SS gets a twin on its input net, placed among the half of its pins
# that lie further along the leaf's longer side, which it then drives.
set leaf_slew_limit 60.0
set_propagated_clock [all_clocks]
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend clock_pins [get_pins [$inst getName]/CLK]
  }
}
set slow_leaves {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $leaf_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        && [lsearch -exact $slow_leaves [$driver getInst]] < 0} {
      lappend slow_leaves [$driver getInst]
    }
  }
}

set places [cell_places $block]
global_route -start_incremental
set twin_count 0
foreach leaf $slow_leaves {
  set leaf_net [[$leaf findITerm Y] getNet]
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set sinks {}
      break
    }
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  lassign [$leaf getLocation] leaf_x leaf_y
  set leaf_position [expr {$axis == 1 ? $leaf_x : $leaf_y}]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set low_mid [lindex $low end $axis]
  set high_mid [lindex $high 0 $axis]
  set far [expr {abs($leaf_position - $low_mid) > abs($leaf_position - $high_mid) ? $low : $high}]
  if {[llength $far] == 0} {
    continue
  }

  set name clk_leaf_twin_$twin_count
  set twin [odb::dbInst_create $block [$leaf getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_out]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    set kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $twin_net
    [$iterm getInst] setDoNotTouch $kept
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  $twin setDoNotTouch [$leaf isDoNotTouch]
  if {[$leaf getGroup] ne "NULL"} {
    [$leaf getGroup] addInst $twin
  }
  set wire [$leaf_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::report "Leaf [$leaf getName]: [llength $far] of [llength $sinks] clock pins to $name"
  incr twin_count
}
utl::report "Clock leaves split for slew: $twin_count"
if {$twin_count > 0} {
  source $flow_dir/regions_update.tcl
  detailed_placement
  check_placement
  utl::report "Nets routed again after the leaf split: [clear_changed_wires $block $places]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set places [cell_places $block]
  global_route -start_incremental
}

# Clock groups on extracted wires
# One round, aimed one delay buffer (25 ps) below the latest group, or below
# the sample of clk's registers where clk has no taps, so that only groups
# more than a buffer and a half early take one. The rest of the tree, with
# the hold and setup repair made on it, stays as it is. Aimed 5 ps above the
# sample, 31 buffers took the registers' spread from 68 to 61 ps and the
# routed hold from 7.9 to 5.5 ps, too close to the 5 ps that the release
# keeps, so the aim stays a buffer below.
set_propagated_clock [all_clocks]
balance_clock_groups [concat [clock_groups $block] [test_clock_groups $block]] 1 clk_routed_delay "" 25.0

# Early leaves of clk
# The gated branches are balanced to a sample of the free-running registers,
# but a few of them still end 30 ps after clk's mean once drawn, and some
# leaves near the trunks 30 ps before it, which spread clk's registers over
# 66 ps against the plan's 60. A gated branch is balanced by its mean, so its
# nearest leaf can still lie 10 ps before it. Each leaf, free-running or
# behind a gate, with a register that sees the clock more than 45 ps before
# the latest register gets a delay buffer (about 20 ps at SS) ahead of its
# leaf buffer, for each 20 ps that its earliest register lies early.
set latest_register 0.0
foreach pin [all_registers -edge_triggered -rise_clock [get_clocks clk] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > $latest_register} {
    set latest_register $arrival
  }
}
utl::report [format "Latest clk register: %.1f ps" $latest_register]
lift_early_groups [leaf_groups $block] [expr {$latest_register - 45.0}] 20.0 clk_leaf_delay

# Port budgets count from the register nearest the mean on the routed tree,
# as in sign-off
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Slew, capacitance and fanout on extracted wires
repair_design -verbose

# Hold on extracted wires
# Sign-off reads clk's west trunk about 5 ps slower than this extraction, so
# a scan hop from the east half into a register under the west trunk had
# 9.6 ps here and 3.7 ps at sign-off. The release keeps 5 ps, so the routed
# repair aims at 12 ps. It may take setup slack down to 30 ps only, since
# the delay buffers of a port's hold land on the input net that also feeds
# the issue register's encoder.
set routed_hold_margin 12
set routed_setup_margin 30

repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin {*}[env_var_or_empty REPAIR_TOOL_ARGS] -verbose

# Removal of the resets as the scan modes time them. The aim of 10 ps keeps
# the margin that sign-off shows on the other hold checks; this session reads
# these checks 0 to 4 ps worse than sign-off does. From here on, the session
# keeps the scan modes' view of the resets, so the reports below include
# those checks.
source $flow_dir/reset_removal.tcl
scan_view_of_resets
report_reset_removal "Reset removal on extracted wires"
repair_reset_removal 10.0 4 reset_delay
source $flow_dir/regions_update.tcl
detailed_placement
check_placement

utl::report "Nets routed again after the balance and hold repair: [clear_changed_wires $block $places]"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
utl::report [format "Routed hold WNS after the repair: %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_reset_removal "Reset removal after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slew after the hold repair
# The hold repair slows paths by sizing their drivers down, and the drawn
# wires of the cells it added can run longer than the estimate, so a pin can
# end over the limit again (0.39 ns at one pin at sign-off). One more round
# of repair on the new extraction mends it, with its nets drawn again.
set places [cell_places $block]
global_route -start_incremental
repair_design -verbose
source $flow_dir/regions_update.tcl
detailed_placement
check_placement
utl::report "Nets routed again after the second slew repair: [clear_changed_wires $block $places]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
utl::report [format "Routed hold WNS after the second slew repair: %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
