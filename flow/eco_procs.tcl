# Procedures of the ECO stage

# Master, place and orientation of every cell
proc eco_record_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers in series ahead of each input pin of a register, latch, clock gate
# or macro, nearest first. Only buffers that drive nothing else count.
proc eco_record_input_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ASYNC|DLL|DHL|ICG)} [$master getName]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set chain {}
      set net [$iterm getNet]
      while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![eco_is_repeater [$driver getInst]]} {
          break
        }
        set buffer [$driver getInst]
        lappend chain [list [$buffer getName] [[$buffer getMaster] getName] [$buffer getLocation] [$buffer getOrient]]
        set net [[$buffer findITerm A] getNet]
      }
      if {[llength $chain] > 0} {
        dict set chains [list [$inst getName] [[$iterm getMTerm] getName]] $chain
      }
    }
  }
  return $chains
}

# Buffers of a chain that the update removed come back in their places and
# in their order, between the pin's new driver and the pin
proc eco_restore_input_chains {block chains} {
  set db [ord::get_db]
  set restored 0
  dict for {key chain} $chains {
    lassign $key inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set missing {}
    foreach buffer $chain {
      if {[$block findInst [lindex $buffer 0]] eq "NULL"} {
        lappend missing $buffer
      }
    }
    if {[llength $missing] == 0} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    foreach buffer [lreverse $missing] {
      lassign $buffer name master_name location orient
      set cell [odb::dbInst_create $block [$db findMaster $master_name] $name]
      $cell setOrient $orient
      $cell setLocation {*}$location
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block "${name}_eco"]
      [$cell findITerm Y] connect $net
      incr restored
    }
    $iterm connect $net
  }
  return $restored
}

# Cells added, removed, moved and resized against a record
proc eco_changes {block record} {
  set added {}
  set moved {}
  set resized {}
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $record $name]} {
      lappend added $name
      continue
    }
    dict set seen $name 1
    lassign [dict get $record $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name item} $record {
    if {![dict exists $seen $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added removed $removed moved $moved resized $resized]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters of at most limit points and at most span across, by halving along
# the wider spread. Each point is {x y payload}.
proc eco_clusters {points limit span} {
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
  return [concat [eco_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [eco_clusters [lrange $sorted $half end] $limit $span]]
}

# A placed buffer tree under one net for the given loads (iterms). Each level
# clusters the pins below it by place and drives each cluster from one buffer
# at its centre, until one buffer drives the rest, which hangs on the root
# net. With keep, the tree is marked dont-touch, so that repair, which cannot
# see the slew of a net that is constant in every mode, leaves it as built. Returns
# the number of buffers on each level, the leaves first.
proc eco_buffer_tree {block root_net loads prefix leaf_master branch_master leaf_limit leaf_span branch_limit branch_span {keep 1}} {
  set points [lmap iterm $loads {concat [eco_center [$iterm getInst]] [list $iterm]}]
  set built {}
  set level 0
  set counts {}
  set master $leaf_master
  set limit $leaf_limit
  set span $leaf_span
  while {[llength $points] > 1 || $level == 0} {
    if {$level > 0 && [llength $points] <= $limit} {
      # One buffer drives the last few branches wherever they lie
      set span [expr {1 << 40}]
    }
    set next {}
    set index 0
    foreach cluster [eco_clusters $points $limit $span] {
      set name ${prefix}_${level}_$index
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set inst [odb::dbInst_create $block $master $name]
      set box [$inst getBBox]
      set x [expr {$sum_x / [llength $cluster] - [$box getDX] / 2}]
      set y [expr {$sum_y / [llength $cluster] - [$box getDY] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      [$inst findITerm Y] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend built $inst $net
      lappend next [concat [eco_center $inst] [list [$inst findITerm A]]]
      incr index
    }
    lappend counts $index
    set points $next
    set master $branch_master
    set limit $branch_limit
    set span $branch_span
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $root_net
  }
  if {$keep} {
    foreach object $built {
      $object setDoNotTouch 1
    }
  }
  return $counts
}

# Pins of cells not in the record that a net reaches through buffers and
# inverters, each with the parity of the inverters on its way, and the
# buffers and inverters on the way that are not in the record
proc eco_new_loads {block net record} {
  set loads {}
  set cells {}
  set work [list [list $net 0]]
  while {[llength $work] > 0} {
    set next {}
    foreach item $work {
      lassign $item net parity
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set old [dict exists $record [$inst getName]]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] kind]} {
          if {!$old} {
            lappend cells $inst
          }
          lappend next [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        } elseif {!$old} {
          lappend loads [list $iterm $parity]
        }
      }
    }
    set work $next
  }
  return [list $loads $cells]
}

# Each new gate at the centre of the cells that it connects, on nets of at
# most 24 pins, in a few rounds so that chains of new gates settle
proc eco_place_by_connections {block names skip_nets rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name $names {
      set inst [$block findInst $name]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $skip_nets [$net getName]]} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 24} {
          continue
        }
        foreach other $pins {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          lassign [eco_center $cell] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        set box [$inst getBBox]
        $inst setLocation [expr {$sum_x / $count - [$box getDX] / 2}] [expr {$sum_y / $count - [$box getDY] / 2}]
      }
    }
  }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc eco_clock_port {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set pin [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]
    if {[$cell findITerm $pin] eq "NULL"} {
      break
    }
    set net [[$cell findITerm $pin] getNet]
  }
  return none
}

# Connects a pin to a net that may be dont-touch, such as a scan-enable leaf
proc eco_connect {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Chains of a scan description: index -> {group length head_clock head tail_clock tail}
proc eco_read_chains {path} {
  set chains {}
  set channel [open $path]
  set chain ""
  set first ""
  set last ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} {
      set first ""
    } elseif {[regexp {^  group +(\S+)} $line -> group]} {
    } elseif {[regexp {^  length +(\d+)} $line -> length]} {
    } elseif {[regexp {^ +(\d+) [+-] (\S+) +(\S+)$} $line -> stage clock name]} {
      if {$first eq ""} {
        set first [list $clock $name]
      }
      set last [list $clock $name]
    } elseif {$line eq "end" && $chain ne ""} {
      dict set chains $chain [concat [list $group $length] $first $last]
      set chain ""
    }
  }
  close $channel
  return $chains
}

# New flops become scan flops and join the shortest chain of their region
# whose head or tail runs on the same clock, at that end, so that no lockup
# latch is needed and the chains stay within one flop of each other. Each
# insertion is written as "chain end flop clock".
proc eco_stitch_new_flops {block released description insertions_file} {
  set db [ord::get_db]
  set chains [eco_read_chains $description]
  set lines {}
  set new_flops {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [regexp {^DFF[HL]QNx} [[$inst getMaster] getName]]} {
      lappend new_flops [$inst getName]
    }
  }
  foreach name [lsort $new_flops] {
    set inst [$block findInst $name]
    set clock [eco_clock_port [$inst findITerm CLK]]
    set group [copy_by_name $name]
    set choice ""
    foreach chain [lsort -integer [dict keys $chains]] {
      lassign [dict get $chains $chain] chain_group length head_clock head tail_clock tail
      if {$chain_group ne $group} {
        continue
      }
      foreach end {head tail} end_clock [list $head_clock $tail_clock] {
        if {$end_clock eq $clock && ($choice eq "" || $length < [lindex $choice 2])} {
          set choice [list $chain $end $length]
        }
      }
    }
    if {$choice eq ""} {
      utl::error ECO 2 "no chain of $group has an end on $clock for $name"
    }
    lassign $choice chain end length
    lassign [dict get $chains $chain] chain_group length head_clock head tail_clock tail

    # Scan twin of the same drive
    regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> edge drive vt
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    set output [dict get $nets QN]

    # Into the chain
    if {$end eq "head"} {
      set neighbour [$block findInst $head]
      set si [$neighbour findITerm SI]
      eco_connect [$inst findITerm SI] [$si getNet]
      $si disconnect
      eco_connect $si $output
      dict set chains $chain [list $chain_group [expr {$length + 1}] $clock $name $tail_clock $tail]
    } else {
      set neighbour [$block findInst $tail]
      set tail_net [[$neighbour findITerm QN] getNet]
      eco_connect [$inst findITerm SI] $tail_net
      set moved 0
      foreach iterm [$tail_net getITerms] {
        if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} {
          $iterm disconnect
          eco_connect $iterm $output
          incr moved
        }
      }
      if {$moved != 1} {
        utl::error ECO 3 "the tail of chain $chain drives no scan output buffer directly"
      }
      dict set chains $chain [list $chain_group [expr {$length + 1}] $head_clock $head $clock $name]
    }
    eco_connect [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
    lappend lines "$chain $end [string map {\\ {}} $name] $clock"
    utl::report "Scan: $name joins chain $chain at its $end"
  }
  set channel [open $insertions_file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  return [llength $lines]
}
