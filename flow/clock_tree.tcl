# Clock trunk and taps of clk

# clk enters at the middle of the north edge. A root buffer there drives one
# trunk buffer for each half of the block, placed in the strip above the SRAM
# row, and each trunk buffer drives the feeds of the taps of its half. Every
# tap takes an equal share of one copy's registers (or of the shared ones) by
# x, so the trees that the tree builder grows under the taps are of about one
# depth. The clock gate pins are taken off the net here and hung on the feeds
# once the trees exist, so that a gate's own tree starts about where the
# tap's tree does. The SRAMs are sinks of the taps' trees like the registers.
# Clocked a tree depth early, as they were in release 1.1, their read data
# reached the read registers too soon once the balance had delayed the taps,
# and hold repair put about 2,000 buffers on the read data, while the SRAM
# inputs, launched a tree depth late, had over 200 ps of hold to spare.
set flow_dir [file dirname [info script]]
source $flow_dir/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::clock_buffer_master $buffer_master
set sinks_per_tap $::env(CLOCK_TAP_SINKS)

set_wire_rc -clock -layer M5

proc clock_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_buffer {block name x y} {
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Nets of a clock behind clock gates
# Nets behind inverters are left out, because the flow copies those inverters
# under new names right after this hook.
proc clock_network_nets {net} {
  set nets [list $net]
  set work [list $net]
  while {[llength $work] > 0} {
    set next {}
    foreach current $work {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {![regexp {^ICG} [$master getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
            lappend nets [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set work $next
  }
  return $nets
}

# Keep-out of the copy regions, for taps of shared registers
set region_spans {}
foreach name {u_main u_check} {
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    lappend region_spans [list [$box xMin] [$box xMax]]
  }
}

# Strip above the SRAM row
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set trunk_y [expr {($row_top + [$core yMax]) / 2}]

# Clock gates
# The RTL's gates are the smallest ICG, whose output drives a gate's whole tree.
# A stronger one takes 30 to 50 ps off each gated tree, which the other taps
# would otherwise be delayed to match.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
utl::report "Clock gates made stronger: $gate_count"

# Sinks of clk by copy
# The lockstep shell's registers that feed each other (the three hold stages,
# the compare and the first stage of the checker's input delay, whose second
# stage sits in u_check) get taps of their own on the east trunk, beside the
# checker. Their hops then share the clock down to the tap, and the only hop
# across the root is the main copy's result into the first hold stage, a
# long wire whose own delay covers the unshared part of the tree.
set shell_pattern {^u_(hold|compare|input_delay[./\\]stage1|reset_delay[./\\]stage1)}
set port_net [[$block findBTerm clk] getNet]
array set sinks {u_main {} u_check {} shared {} shell {}}
set early_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  lassign [clock_center $inst] x y
  if {$sinks_per_tap > 0 && [regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend early_pins [list $iterm $x [copy_by_name [$inst getName]]]
    $iterm disconnect
    continue
  }
  set label [copy_by_name [$inst getName]]
  if {$label eq "shared" && [regexp $shell_pattern [$inst getName]]} {
    set label shell
  }
  lappend sinks($label) [list $iterm $x]
}
utl::report "Clock sinks: u_main [llength $sinks(u_main)], shared [llength $sinks(shared)], shell [llength $sinks(shell)], u_check [llength $sinks(u_check)], clock gate pins [llength $early_pins]"

# Taps
set taps {}
set ::clock_tap_samples {}
set tap_index 0
foreach label [expr {$sinks_per_tap > 0 ? {u_main shared shell u_check} : {}}] {
  set sorted [lsort -integer -index 1 $sinks($label)]
  set count [llength $sorted]
  if {$count == 0} {
    continue
  }
  set tap_count [expr {max(1, round(double($count) / $sinks_per_tap))}]
  for {set part 0} {$part < $tap_count} {incr part} {
    set first [expr {$part * $count / $tap_count}]
    set last [expr {($part + 1) * $count / $tap_count - 1}]
    set members [lrange $sorted $first $last]
    set x [lindex $members [expr {[llength $members] / 2}] 1]
    if {$label in {shared shell}} {
      foreach span $region_spans {
        lassign $span span_lx span_ux
        if {$x >= $span_lx && $x <= $span_ux} {
          set x [expr {$x - $span_lx < $span_ux - $x ? $span_lx - 2 * $dbu : $span_ux + 2 * $dbu}]
        }
      }
    }
    set tap [clock_buffer $block clk_tap_$tap_index $x $trunk_y]
    set tap_net [[$tap findITerm Y] getNet]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    set feed [clock_buffer $block clk_feed_$tap_index $x $trunk_y]
    [$tap findITerm A] connect [[$feed findITerm Y] getNet]
    if {$label in {u_main u_check}} {
      [$block findGroup $label] addInst $tap
      [$block findGroup $label] addInst $feed
    }
    lappend taps [list $feed $label $x [llength $members] $tap]
    set step [expr {max(1, [llength $members] / 100)}]
    set sample {}
    for {set k 0} {$k < [llength $members]} {incr k $step} {
      set iterm [lindex $members $k 0]
      lappend sample "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend ::clock_tap_samples [list [$tap getName] $label $sample [$feed getName]]
    incr tap_index
  }
}

# Root and trunk
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root [clock_buffer $block clk_root $root_x [expr {[$core yMax] - 2 * $dbu}]]
[$root findITerm A] connect $port_net
set trunk_buffers [list $root]
# Without taps the registers of each half hang on its trunk buffer, and the
# tree builder grows one tree under each trunk, gated branches included.
# The shell's registers hang on the east trunk, as their taps do.
set direct_sinks {}
if {$sinks_per_tap == 0} {
  foreach label {u_main shared shell u_check} {
    foreach sink $sinks($label) {
      lappend direct_sinks [list {*}$sink $label]
    }
  }
}
foreach side {west east} {
  set side_taps [lmap tap $taps {
    set west [expr {[lindex $tap 2] < $root_x && [lindex $tap 1] ne "shell"}]
    if {($side eq "west") != $west} continue
    set tap
  }]
  set side_sinks [lmap sink $direct_sinks {
    set west [expr {[lindex $sink 1] < $root_x && [lindex $sink 2] ne "shell"}]
    if {($side eq "west") != $west} continue
    set sink
  }]
  set xs [concat [lmap tap $side_taps {lindex $tap 2}] [lmap sink $side_sinks {lindex $sink 1}]]
  if {[llength $xs] == 0} {
    continue
  }
  set trunk_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set trunk [clock_buffer $block clk_trunk_$side $trunk_x $trunk_y]
  [$trunk findITerm A] connect [[$root findITerm Y] getNet]
  foreach tap $side_taps {
    [[lindex $tap 0] findITerm A] connect [[$trunk findITerm Y] getNet]
  }
  foreach sink $side_sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect [[$trunk findITerm Y] getNet]
  }
  if {[llength $side_sinks] > 0} {
    lappend taps [list $trunk shared $trunk_x [llength $side_sinks] $trunk]
  }
  lappend trunk_buffers $trunk
  utl::report [format "Trunk %s at x %.1f um, %d taps, %d registers" $side [expr {$trunk_x / double($dbu)}] [llength $side_taps] [llength $side_sinks]]
}
foreach tap $taps {
  lassign $tap feed label x members inst
  utl::report [format "Tap %s (%s) at x %.1f um, %d sinks" [$inst getName] $label [expr {$x / double($dbu)}] $members]
}

# The tree builder and repair keep the trunk as it is
set kept_cells [concat $trunk_buffers [lmap tap $taps {lindex $tap 0}] [lmap tap $taps {lindex $tap 4}]]
set_dont_touch [get_cells [lmap inst $kept_cells {$inst getName}]]

# Clock gate pins go on the feed of the nearest tap of their copy after the
# tree, the shared ones on a shared or shell tap. The feed drives
# the tap, so a tap can be delayed without delaying the gates and SRAMs that
# hang on its feed.
set ::clock_early_pins {}
foreach pin $early_pins {
  lassign $pin iterm x label
  set best ""
  foreach tap $taps {
    set tap_label [lindex $tap 1]
    if {$tap_label ne $label && !($label eq "shared" && $tap_label eq "shell")} {
      continue
    }
    set distance [expr {abs([lindex $tap 2] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[lindex $tap 0] getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [[lindex $taps 0 0] getName]
  }
  lappend ::clock_early_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $best]
}

# Tree builder settings
set tree_nets [lmap tap $taps {[[[lindex $tap 4] findITerm Y] getNet] getName}]
foreach pin $early_pins {
  set inst [[lindex $pin 0] getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    foreach net [clock_network_nets [[$inst findITerm GCLK] getNet]] {
      lappend tree_nets [$net getName]
    }
  }
}
foreach port {cfg_clk tck} {
  foreach net [clock_network_nets [[$block findBTerm $port] getNet]] {
    lappend tree_nets [$net getName]
  }
}
set found_nets {}
foreach name $tree_nets {
  if {[llength [get_nets -quiet $name]] > 0} {
    lappend found_nets $name
  } else {
    utl::warn FLW 941 "Clock net $name is not known to the timer and gets no tree"
  }
}
set tree_nets $found_nets
set ::env(CTS_ARGS) [list {*}[expr {$sinks_per_tap > 0 ? [list -clk_nets $tree_nets] : {}}] -buf_list [$buffer_master getName] -root_buf [$buffer_master getName] \
  -sink_clustering_enable -repair_clock_nets]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
utl::report "Tree nets: $tree_nets"
