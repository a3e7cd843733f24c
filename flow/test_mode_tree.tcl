# test_mode buffer tree
#
# test_mode holds the SRAM enables inactive, bounds the main TLB's read data
# and the walk cache's read valid, masks the MBIST compares and bypasses the
# reset synchronizers, some 450 pins over the whole block. Every mode holds it
# constant, so repair sees neither its paths nor its slew. Placement's buffers
# on it go, and it gets a placed tree of at most six levels: leaves by copy
# and polarity, then branches, until one buffer at the port drives the rest.
set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tm_leaf_limit 32
set tm_leaf_span [expr {20 * $dbu}]
set tm_branch_limit 12
set tm_branch_span [expr {60 * $dbu}]
set tm_leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set tm_inverter_master [$db findMaster INVx4_ASAP7_75t_L]
set tm_branch_master [$db findMaster BUFx12f_ASAP7_75t_L]

set tm_port_net [[$block findBTerm test_mode] getNet]

# Loads through the buffers and inverters that repair put on the port
set tm_sinks {}
set tm_old_buffers {}
set work [list [list $tm_port_net 0]]
while {[llength $work] > 0} {
  set next {}
  foreach item $work {
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} {
        lappend tm_old_buffers $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
      } else {
        lappend tm_sinks [list $iterm $parity]
      }
    }
  }
  set work $next
}

proc tm_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tm_clusters {points limit span} {
  if {[llength $points] == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && max($x_spread, $y_spread) <= $span} {
    return [list $points]
  }
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tm_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [tm_clusters [lrange $sorted $half end] $limit $span]]
}

proc tm_buffer {block master name loads label} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [tm_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$sum_x / $count - [[$inst getBBox] getDX] / 2}] \
    [expr {$sum_y / $count - [[$inst getBBox] getDY] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$label ne "shared"} {
    [$block findGroup $label] addInst $inst
  }
  return [$inst findITerm A]
}

# Leaves by copy and polarity
set labels [copy_labels $block]
set points {}
set index 0
foreach label {u_main u_check shared} {
  foreach parity {0 1} {
    set group {}
    foreach sink $tm_sinks {
      lassign $sink iterm sink_parity
      set inst [$iterm getInst]
      if {$sink_parity != $parity || [dict get $labels [$inst getId]] ne $label} {
        continue
      }
      lappend group [concat [tm_center $inst] [list $iterm]]
    }
    set master [expr {$parity ? $tm_inverter_master : $tm_leaf_master}]
    foreach cluster [tm_clusters $group $tm_leaf_limit $tm_leaf_span] {
      set input [tm_buffer $block $master test_mode_tree_0_$index [lmap point $cluster {lindex $point 2}] $label]
      lappend points [concat [tm_center [$input getInst]] [list $input]]
      incr index
    }
  }
}
set counts [list $index]

# Branches, until one buffer can take what is left
set level 1
while {[llength $points] > 1} {
  set span [expr {[llength $points] <= $tm_branch_limit ? 1 << 40 : $tm_branch_span}]
  set next {}
  set index 0
  foreach cluster [tm_clusters $points $tm_branch_limit $span] {
    set input [tm_buffer $block $tm_branch_master test_mode_tree_${level}_$index [lmap point $cluster {lindex $point 2}] shared]
    lappend next [concat [tm_center [$input getInst]] [list $input]]
    incr index
  }
  lappend counts $index
  set points $next
  incr level
}

# The old buffers go, and the port drives the top of the tree
set old_nets [lmap inst $tm_old_buffers {[$inst findITerm Y] getNet}]
foreach inst $tm_old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach iterm [$tm_port_net getITerms] {
  $iterm disconnect
}
foreach point $points {
  [lindex $point 2] connect $tm_port_net
}

# Kept as built
foreach inst [$block getInsts] {
  if {[string match test_mode_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

utl::report "test_mode tree: [llength $tm_sinks] pins, [llength $tm_old_buffers] old buffers and inverters removed, buffers by level from the leaves: $counts"
