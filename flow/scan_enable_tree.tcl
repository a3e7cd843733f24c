# scan_en buffer tree
#
# scan_en reaches the SE pin of every scan flop and the test enable of every
# clock gate, about 19,400 pins. The functional mode holds it at 0, so repair
# sees neither its paths nor its slew, and buffers it for load alone: placement
# leaves buffer and inverter trees on it, and later repair gave chains more
# than 30 buffers deep with 0.35 ns of slew at their ends. Here those cells go,
# and it gets a placed tree after global placement. Each level clusters the
# pins or buffers below it by location, within a copy for the two lowest
# levels, and keeps each cluster's count and extent small enough for the slew
# limit without repair. A spine of buffers along the strip under the SRAM row
# carries scan_en east from its pin in the south-west corner, and each top
# branch hangs on the nearest spine buffer. The tree is marked dont-touch, so
# that repair, which cannot see its slew, leaves it as built.
set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set se_leaf_limit 64
set se_leaf_span [expr {40 * $dbu}]
set se_branch_limit 12
set se_branch_span [expr {50 * $dbu}]
set se_top_span [expr {60 * $dbu}]
set se_spine_pitch [expr {80 * $dbu}]
set se_leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set se_branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set se_inverter_master [$db findMaster INVx6_ASAP7_75t_L]

set se_bterm [$block findBTerm scan_en]
set se_port_net [$se_bterm getNet]

# Loads of scan_en, through the buffers and inverters that placement's repair
# put on it, each with the parity of the inverters on its way
set se_sinks {}
set se_old_buffers {}
set work [list [list $se_port_net 0]]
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
        lappend se_old_buffers $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
      } else {
        lappend se_sinks [list $iterm $parity]
      }
    }
  }
  set work $next
}

proc se_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters of at most limit points and at most span across, by halving along
# the wider spread. Each point is {x y payload}.
proc se_clusters {points limit span} {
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
  return [concat [se_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [se_clusters [lrange $sorted $half end] $limit $span]]
}

# One buffer for a cluster, at the middle of its loads, driving them
# Each load is an iterm; the buffer's input is returned as the next level's load.
proc se_buffer {block master name loads label} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [se_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  set inst [odb::dbInst_create $block $master $name]
  set width [[$inst getBBox] getDX]
  set height [[$inst getBBox] getDY]
  $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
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

# Leaves, by copy and by polarity
# A pin that saw an odd number of inverters wants the complement, and gets an
# inverting leaf.
set labels [copy_labels $block]
array set se_by_label {}
foreach label {u_main u_check shared} {
  foreach parity {0 1} {
    set se_by_label($label,$parity) {}
  }
}
set se_inverted 0
foreach sink $se_sinks {
  lassign $sink iterm parity
  set inst [$iterm getInst]
  lassign [se_center $inst] x y
  lappend se_by_label([dict get $labels [$inst getId]],$parity) [list $x $y $iterm]
  incr se_inverted $parity
}
set index 0
array set se_inputs {u_main {} u_check {} shared {}}
foreach label {u_main u_check shared} {
  foreach parity {0 1} {
    set master [expr {$parity ? $se_inverter_master : $se_leaf_master}]
    foreach cluster [se_clusters $se_by_label($label,$parity) $se_leaf_limit $se_leaf_span] {
      set input [se_buffer $block $master se_tree_0_$index [lmap point $cluster {lindex $point 2}] $label]
      lassign [se_center [$input getInst]] x y
      lappend se_inputs($label) [list $x $y $input]
      incr index
    }
  }
}
set counts [list $index]

# Branches within each copy
set index 0
set branches {}
foreach label {u_main u_check shared} {
  foreach cluster [se_clusters $se_inputs($label) $se_branch_limit $se_branch_span] {
    set input [se_buffer $block $se_branch_master se_tree_1_$index [lmap point $cluster {lindex $point 2}] $label]
    lassign [se_center [$input getInst]] x y
    lappend branches [list $x $y $input]
    incr index
  }
}
lappend counts $index

# Top branches across the block
set index 0
set tops {}
foreach cluster [se_clusters $branches $se_branch_limit $se_top_span] {
  set input [se_buffer $block $se_branch_master se_tree_2_$index [lmap point $cluster {lindex $point 2}] shared]
  lassign [se_center [$input getInst]] x y
  lappend tops [list $x $y $input]
  incr index
}
lappend counts $index

# Spines
# Two spines run east in the strips under and over the SRAM row, with a buffer
# every 80 um, since no branch can reach across the 84 um row. The lower one
# starts by the pin in the south-west corner, and feeds the upper one through
# a riser in the west strip. Each spine buffer drives the next one and the top
# branches nearest to it.
set core [$block getCoreArea]
set row_bottom [$core yMax]
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set spine_y(lower) [expr {([$core yMin] + $row_bottom) / 2}]
set spine_y(upper) [expr {($row_top + [$core yMax]) / 2}]
set pin_box [lindex [[lindex [$se_bterm getBPins] 0] getBoxes] 0]
set spine_x [expr {max([$core xMin], [$pin_box xMax])}]
set east [tcl::mathfunc::max {*}[lmap top $tops {lindex $top 0}]]
set spine {}
for {set x $spine_x} {[llength $spine] == 0 || $x <= $east + $se_spine_pitch / 2} {incr x $se_spine_pitch} {
  lappend spine $x
}
array set spine_loads {}
foreach top $tops {
  lassign $top x y input
  set best ""
  foreach side {lower upper} {
    for {set k 0} {$k < [llength $spine]} {incr k} {
      set distance [expr {abs([lindex $spine $k] - $x) + abs($spine_y($side) - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $side,$k
        set best_distance $distance
      }
    }
  }
  lappend spine_loads($best) $input
}

proc se_spine {block master side spine spine_y loads_name first_load} {
  upvar $loads_name loads
  set core [$block getCoreArea]
  set next_input $first_load
  for {set k [expr {[llength $spine] - 1}]} {$k >= 0} {incr k -1} {
    set pins [expr {[info exists loads($side,$k)] ? $loads($side,$k) : {}}]
    if {$next_input ne ""} {
      lappend pins $next_input
    }
    if {[llength $pins] == 0} {
      continue
    }
    set next_input [se_buffer $block $master se_tree_${side}_$k $pins shared]
    set inst [$next_input getInst]
    $inst setLocation [expr {min([lindex $spine $k], [$core xMax] - [[$inst getBBox] getDX])}] \
      [expr {$spine_y - [[$inst getBBox] getDY] / 2}]
  }
  return $next_input
}

set upper_input [se_spine $block $se_branch_master upper $spine $spine_y(upper) spine_loads ""]
set riser_input ""
if {$upper_input ne ""} {
  set riser_input [se_buffer $block $se_branch_master se_tree_riser [list $upper_input] shared]
  set riser [$riser_input getInst]
  $riser setLocation [lindex $spine 0] [expr {($spine_y(lower) + $spine_y(upper)) / 2}]
}
set spine_loads(lower,0) [concat [expr {[info exists spine_loads(lower,0)] ? $spine_loads(lower,0) : {}}] $riser_input]
set next_input [se_spine $block $se_branch_master lower $spine $spine_y(lower) spine_loads ""]
lappend counts "spines of [llength $spine]"

# The old buffers go, and the port drives the spine alone
set old_nets [lmap inst $se_old_buffers {[$inst findITerm Y] getNet}]
foreach inst $se_old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach iterm [$se_port_net getITerms] {
  $iterm disconnect
}
$next_input connect $se_port_net

# Kept as built
foreach inst [$block getInsts] {
  if {[string match se_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

utl::report "scan_en tree: [llength $se_sinks] pins ($se_inverted inverted), [llength $se_old_buffers] old buffers and inverters removed, buffers by level from the leaves: $counts"
