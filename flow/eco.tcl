# Release 1.1: functional ECO on the routed database of release 1.0
#
# The netlist synthesized from the patched RTL, with the layout's scan
# structure written into it (scripts/eco_netlist.py), is brought into 1.0's
# routed database by the netlist update hook: registers, macros and ports
# get the signals of the new netlist, the changed cones come in as new gates,
# and gates that no longer drive anything go. Every cell of 1.0 is then
# locked, and only the new cells are placed, repaired and routed.
set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl
source $flow_dir/eco_procs.tcl

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# The layout as released
set released [eco_record_cells $block]
set chains [eco_record_input_chains $block]
utl::report "Released layout: [dict size $released] cells, [dict size $chains] pins behind series buffers"

# New netlist
source $::env(ECO_UPDATE_TCL)
eco_update_netlist $::env(ECO_NETLIST)

# Hold buffers ahead of changed pins
# A pin whose logic changed loses the buffers that hold repair put ahead of
# it, although its new driver leaves the path much as it was. The buffers
# come back under their names, in their places, between the new driver and
# the pin.
set restored [eco_restore_input_chains $block $chains]
utl::report "Series buffers restored ahead of changed pins: $restored"

# Changes against the release
set changes [eco_changes $block $released]
foreach kind {added removed moved resized} {
  utl::report "Cells $kind by the update: [llength [dict get $changes $kind]]"
}
foreach name [dict get $changes moved] {
  utl::report "  moved: $name"
}

write_db $::env(RESULTS_DIR)/5_2_eco_update.odb
foreach name [dict get $changes resized] {
  set inst [$block findInst $name]
  utl::report "  resized: $name [lindex [dict get $released $name] 0] -> [[$inst getMaster] getName]"
}

# New flops into the scan chains
set stitched [eco_stitch_new_flops $block $released $::env(RESULTS_DIR)/scan_chains.txt \
  $::env(RESULTS_DIR)/scan_insertions.txt]
utl::report "New flops stitched into the scan chains: $stitched"

# test_mode tree
# test_mode now gates the SRAM enables, the main TLB's read registers, the
# walk-cache read data and the MBIST compares, some 560 pins. It is a
# constant in every mode, so repair never sees its slew. The new pins get a
# placed tree like scan_en's under the port's buffer, with inverting leaves
# for pins that synthesis fed through an inverter, and the new buffers and
# inverters that the update put on the way go. The pins of release 1.0 stay
# where they were.
set test_mode_port [[$block findBTerm test_mode] getNet]
set test_mode_root $test_mode_port
foreach iterm [$test_mode_root getITerms] {
  if {[eco_is_repeater [$iterm getInst]] && [dict exists $released [[$iterm getInst] getName]]} {
    set test_mode_root [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
lassign [eco_new_loads $block $test_mode_port $released] test_mode_loads test_mode_cells
foreach inst $test_mode_cells {
  odb::dbInst_destroy $inst
}
set dbu [$block getDbUnitsPerMicron]
foreach parity {0 1} {
  set loads [lmap load $test_mode_loads {if {[lindex $load 1] != $parity} continue; lindex $load 0}]
  if {[llength $loads] == 0} {
    continue
  }
  set leaf [expr {$parity ? "INVx4_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
  set tree [eco_buffer_tree $block $test_mode_root $loads test_mode_tree_$parity \
    [$db findMaster $leaf] [$db findMaster BUFx12f_ASAP7_75t_L] 32 [expr {20 * $dbu}] 12 [expr {60 * $dbu}]]
  utl::report "test_mode tree of polarity $parity under [$test_mode_root getName]: [llength $loads] pins, buffers by level from the leaves: $tree"
}
utl::report "Buffers and inverters of the update removed from test_mode: [llength $test_mode_cells]"

# Other new nets of high fanout
# The update leaves the new gates unbuffered. A new net of more than 24 pins
# gets a tree of the same kind under its driver, which repair may then size.
foreach net [$block getNets] {
  set driver [eco_driver $net]
  if {$driver eq "NULL" || [dict exists $released [[$driver getInst] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
  if {[llength $loads] <= 24 || [string match test_mode_tree* [$net getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} "fanout_[[$driver getInst] getName]" _ name
  set tree [eco_buffer_tree $block $net $loads $name \
    [$db findMaster BUFx4f_ASAP7_75t_R] [$db findMaster BUFx12f_ASAP7_75t_R] 24 [expr {20 * $dbu}] 12 [expr {60 * $dbu}] 0]
  utl::report "Tree under [$net getName] ([llength $loads] pins): $tree"
}

# Placement of the new cells
# A new gate starts at the centre of the cells on its nets; test_mode's nets
# do not count, since it is constant in every mode. Detailed placement then
# moves it to the nearest free sites, with every cell of release 1.0 locked.
# The strip under the SRAM row and the lower channels, along the SRAMs' read
# pins, carried most of 1.0's routing overflow: 1,177 of the 1,228 gcells
# that global routing left over capacity lie within the row's span and less
# than 35 um above its bottom edge. A blockage keeps new cells out of that
# strip while they are placed, and they go to the free rows beside the SRAM
# row instead.
set changes [eco_changes $block $released]
set skip_nets {}
foreach net [$block getNets] {
  if {[string match test_mode_tree* [$net getName]] || [$net getName] eq [$test_mode_root getName]} {
    dict set skip_nets [$net getName] 1
  }
}
set gates [lmap name [dict get $changes added] {
  if {[regexp {^(test_mode_tree|fanout_)} $name]} continue
  set name
}]
eco_place_by_connections $block $gates $skip_nets 3

set row_bottom [[$block getCoreArea] yMax]
set row_west [[$block getCoreArea] xMax]
set row_east [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_west [expr {min($row_west, [$box xMin])}]
    set row_east [expr {max($row_east, [$box xMax])}]
  }
}
set strip [odb::dbBlockage_create $block $row_west [[$block getCoreArea] yMin] $row_east [expr {$row_bottom + 35 * $dbu}]]

proc eco_legalize {block released} {
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

global_route -start_incremental
source $flow_dir/regions_update.tcl
eco_legalize $block $released
set changes [eco_changes $block $released]
utl::report "After placement: [llength [dict get $changes added]] cells added, [llength [dict get $changes moved]] moved"

# Wires of every net that meets a new cell are drawn again
proc eco_unroute_new {block changes} {
  set count 0
  foreach name [dict get $changes added] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}
utl::report "Nets whose wires were drawn again after placement: [eco_unroute_new $block $changes]"
global_route -end_incremental

# Timing on global-route wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair of the new logic
# Cells of release 1.0 keep their size and place. Repair buffers and sizes
# only new cells, and may buffer a released net that drives new gates.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves -skip_gate_cloning -skip_pin_swap -setup_margin 10
repair_timing -hold -skip_cell_moves -hold_margin 15
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
source $flow_dir/regions_update.tcl
eco_legalize $block $released
odb::dbBlockage_destroy $strip
check_placement
set changes [eco_changes $block $released]
utl::report "After repair: [llength [dict get $changes added]] cells added, [llength [dict get $changes moved]] moved, [llength [dict get $changes resized]] resized"
eco_unroute_new $block $changes
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/5_1_eco_grt.odb

# Detailed routing of the nets that changed
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max
report_worst_slack -min

# Repair on extracted wires
# Global-route estimates read the new cells' paths up to 20 ps apart from the
# extracted wires. Two rounds repair what is still short on extracted wires,
# with the same aims, and route again only the nets that the repair touched.
set setup_aim 15e-12
set hold_aim 10e-12
set rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::report [format "Routed round %d: setup WNS %.2f ps, hold WNS %.2f ps" $round [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {$setup >= $setup_aim && $hold >= $hold_aim} {
    break
  }
  set before [eco_record_cells $block]
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  if {$setup < $setup_aim} {
    repair_timing -setup -skip_cell_moves -skip_gate_cloning -skip_pin_swap -setup_margin 25
  }
  if {$hold < $hold_aim} {
    repair_timing -hold -skip_cell_moves -hold_margin 10
  }
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  source $flow_dir/regions_update.tcl
  eco_legalize $block $released
  check_placement
  set touched [eco_changes $block $before]
  eco_unroute_new $block $touched
  foreach name [dict get $touched resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set changes [eco_changes $block $released]
foreach kind {added removed moved resized} {
  utl::report "ECO cells $kind: [llength [dict get $changes $kind]]"
}
set channel [open $::env(RESULTS_DIR)/eco_changes.txt w]
foreach kind {added removed moved resized} {
  foreach name [lsort [dict get $changes $kind]] {
    puts $channel "$kind $name"
  }
}
close $channel
write_db $::env(RESULTS_DIR)/5_2_route.odb
