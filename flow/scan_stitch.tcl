# Scan chain stitching by placement

# Clock source of a clock pin, through buffers, inverters and clock gates
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set hops 0} {$hops < 64} {incr hops} {
    if {$net eq "NULL"} {
      return [list none 0]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list none 0]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set pin A
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set pin A
    } elseif {[regexp {^ICG} $master]} {
      set pin CLK
    } else {
      return [list "cell:[$driver getName]" $inverted]
    }
    set net [[$driver findITerm $pin] getNet]
  }
  return [list none 0]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_box_distance {box x y} {
  lassign $box lx ly ux uy
  set dx [expr {max($lx - $x, 0, $x - $ux)}]
  set dy [expr {max($ly - $y, 0, $y - $uy)}]
  return [expr {hypot($dx, $dy)}]
}

# Column-major serpentine: columns run west to east, up in even columns and
# down in odd ones. Each item is {name x y}.
proc scan_serpentine {items column} {
  set x0 [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
  set keyed {}
  foreach item $items {
    lassign $item name x y
    set col [expr {int(($x - $x0) / $column)}]
    set key [expr {$col % 2 ? -$y : $y}]
    lappend keyed [list $col $key $name]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Net on an instance pin, made if the pin is open
proc scan_pin_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 20

# Scan flops and their clocks
set scan_flops {}
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [scan_clock_source $clock_pin] source inverted
  set falling [expr {[regexp {^(SDFL|DFFL|DLL)} $master] != $inverted}]
  set name [$inst getName]
  set domain [expr {$falling ? "$source:fall" : $source}]
  set domain_of($name) $domain
  set clock_net_of($name) [$clock_pin getNet]

  if {[regexp {^SDF} $master] && $source ne "tck"} {
    lappend scan_flops $name
    continue
  }
  if {$source eq "tck"} {
    set reason "TAP flop on tck, kept out of the chains"
  } elseif {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    if {[regexp {reset_sync\w*\.stage[12]} $name]} {
      set reason "reset synchronizer flop with an asynchronous reset, which no scan flop has"
    } elseif {[regexp {stage[12]} $name]} {
      set reason "synchronizer flop with an asynchronous reset, which no scan flop has"
    } else {
      set reason "asynchronous set or reset, which no scan flop has"
    }
  } else {
    set reason "$master has no scan twin"
  }
  lappend excluded [list $name $domain $reason]
}
set flop_total [llength $scan_flops]
if {$flop_total < $chain_count} {
  utl::error FLW 931 "Only $flop_total scan flops for $chain_count chains"
}
foreach name $scan_flops {
  if {[regexp {^(none|cell:)} $domain_of($name)]} {
    utl::warn FLW 932 "Scan flop $name has no clock port behind it ($domain_of($name))"
  }
}

# Synchronizer pairs
# A synchronizer's first stage may feed only its second stage, so the two sit
# next to each other in a chain, first stage ahead, and move as one unit
# through the grouping and the cut into chains. sync_cell flops are found by
# their names, stage1 and stage2 under a u_sync instance.
set sync_first {^(.*u_sync\w*\.)stage1(.*)$}
foreach name $scan_flops {
  set is_scan($name) 1
}
set units {}
foreach name $scan_flops {
  if {[regexp {^(.*u_sync\w*\.)stage2(.*)$} $name -> head tail] && [info exists is_scan(${head}stage1$tail)] \
      && $domain_of(${head}stage1$tail) eq $domain_of($name)} {
    continue
  }
  if {[regexp $sync_first $name -> head tail] && [info exists is_scan(${head}stage2$tail)] \
      && $domain_of(${head}stage2$tail) eq $domain_of($name)} {
    set partner($name) ${head}stage2$tail
    lappend units [list $name $partner($name)]
  } else {
    lappend units [list $name]
  }
}

# Copy groups
# A flop belongs to a copy by its name, the same rule the regions follow.
array set members {u_main {} u_check {} shared {}}
array set member_flops {u_main 0 u_check 0 shared 0}
foreach name $scan_flops {
  lassign [scan_center [$block findInst $name]] x y
  set location($name) [list $x $y]
}
foreach unit $units {
  set copy shared
  regexp {^(u_main|u_check)[./\\]} [lindex $unit 0] -> copy
  lappend members($copy) $unit
  incr member_flops($copy) [llength $unit]
}

foreach copy {u_main u_check} {
  set region [$block findRegion $copy]
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set region_box($copy) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[llength $members($copy)] > 0} {
    set xs [lmap unit $members($copy) {lindex $location([lindex $unit 0]) 0}]
    set ys [lmap unit $members($copy) {lindex $location([lindex $unit 0]) 1}]
    set region_box($copy) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}

# Chain lengths
# The first (total mod 20) chains are one flop longer. Each copy takes just
# enough chains for its own flops, and these are topped up with the shared
# flops nearest its region.
set base [expr {$flop_total / $chain_count}]
set longer [expr {$flop_total % $chain_count}]
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend lengths [expr {$i < $longer ? $base + 1 : $base}]
}

set next_chain 0
set group_chains(u_main) {}
set group_chains(u_check) {}
foreach copy {u_main u_check} {
  set capacity 0
  while {$capacity < $member_flops($copy)} {
    if {$next_chain >= $chain_count} {
      utl::error FLW 933 "Copy $copy needs more than $chain_count chains"
    }
    lappend group_chains($copy) $next_chain
    incr capacity [lindex $lengths $next_chain]
    incr next_chain
  }
  set topup($copy) [expr {$capacity - $member_flops($copy)}]
}
set group_chains(shared) {}
for {set i $next_chain} {$i < $chain_count} {incr i} {
  lappend group_chains(shared) $i
}
if {$topup(u_main) + $topup(u_check) > $member_flops(shared)} {
  utl::error FLW 934 "Too few shared flops ($member_flops(shared)) to top up the copy chains"
}

set remaining $members(shared)
foreach copy {u_main u_check} {
  set ranked [lsort -real -index 1 [lmap unit $remaining {
    list $unit [scan_box_distance $region_box($copy) {*}$location([lindex $unit 0])]
  }]]
  set taken 0
  set remaining {}
  foreach item $ranked {
    set unit [lindex $item 0]
    if {$taken + [llength $unit] <= $topup($copy)} {
      lappend members($copy) $unit
      incr taken [llength $unit]
    } else {
      lappend remaining $unit
    }
  }
  if {$taken != $topup($copy)} {
    utl::error FLW 934 "Copy $copy topped up with $taken shared flops of $topup($copy)"
  }
}
set members(shared) $remaining

# Placement order
# The column width sqrt(3 A / n) roughly balances the wire along the columns
# against the wire between them. A synchronizer pair that does not fit in the
# last place of a chain goes into the next one.
foreach group {u_main shared u_check} {
  if {[llength $group_chains($group)] == 0} {
    continue
  }
  set items {}
  set index 0
  foreach unit $members($group) {
    lappend items [list $index {*}$location([lindex $unit 0])]
    incr index
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu) * \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
  set column [expr {max(2 * $dbu, min(20 * $dbu, int(sqrt(3.0 * $area / [llength $items]))))}]
  set path [lmap index [scan_serpentine $items $column] {lindex $members($group) $index}]

  set pending {}
  set next 0
  foreach chain $group_chains($group) {
    set target [lindex $lengths $chain]
    set flops {}
    set deferred {}
    while {[llength $flops] < $target} {
      if {[llength $pending] > 0} {
        set unit [lindex $pending 0]
        set pending [lrange $pending 1 end]
      } elseif {$next < [llength $path]} {
        set unit [lindex $path $next]
        incr next
      } else {
        utl::error FLW 937 "Chain $chain cannot be filled to $target flops"
      }
      if {[llength $flops] + [llength $unit] > $target} {
        lappend deferred $unit
      } else {
        lappend flops {*}$unit
      }
    }
    set pending [concat $deferred $pending]
    set chain_group($chain) $group
    set chain_flops($chain) $flops
  }
  if {[llength $pending] > 0 || $next < [llength $path]} {
    utl::error FLW 937 "Flops of group $group left over after the cut into chains"
  }
}

# Clock order within a chain
# Flops are grouped by clock, falling-edge groups first, keeping the placement
# order inside each group. A falling-edge flop ahead of a rising-edge one of
# the same clock shifts correctly, so only a change of clock needs a latch.
# Within a clock, the flops behind one clock gate follow each other, in the
# order in which the path first meets the gate. Each gate has its own tree,
# so a shift path between two gates sees their skew and needs hold buffers.
proc scan_domain_rank {domain} {
  set fall [string match *:fall $domain]
  return [list [expr {$fall ? 0 : 1}] [string map {:fall ""} $domain]]
}

proc scan_gate_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {![info exists ::scan_gate_cache($net)]} {
    set ::scan_gate_cache($net) ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set ::scan_gate_cache($net) [[$iterm getInst] getName]
        break
      }
    }
  }
  return $::scan_gate_cache($net)
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set keyed {}
  set position 0
  array unset gate_first
  foreach name $chain_flops($chain) {
    set gate [scan_gate_of $clock_net_of($name)]
    if {![info exists gate_first($gate)]} {
      set gate_first($gate) $position
    }
    lassign [scan_domain_rank $domain_of($name)] edge clock
    lappend keyed [list $edge $clock $gate_first($gate) $position $name]
    incr position
  }
  set sorted [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]]
  set order [lmap item $sorted {lindex $item 4}]

  # The last flop drives scan_out, so a lone first stage moves back a place
  set end [expr {[llength $order] - 1}]
  if {[regexp $sync_first [lindex $order $end]]} {
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
      set other [lindex $order $k]
      if {![regexp $sync_first $other] && $domain_of($other) eq $domain_of([lindex $order $end])} {
        set order [lreplace $order $k $k [lindex $order $end]]
        set order [lreplace $order $end $end $other]
        break
      }
    }
  }
  for {set k 0} {$k <= $end} {incr k} {
    set name [lindex $order $k]
    if {![regexp $sync_first $name]} {
      continue
    }
    if {$k == $end || ([info exists partner($name)] && [lindex $order [expr {$k + 1}]] ne $partner($name))} {
      utl::error FLW 935 "Chain $chain: synchronizer stage $name is not followed by its second stage"
    }
  }
  set chain_flops($chain) $order
}

# Old scan_out drivers
# Before stitching scan_out is tied low, often through a buffer. Those cells
# are removed once nothing else reads them.
proc scan_release_port {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL"} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set next NULL
    if {[$driver findITerm A] ne "NULL"} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitching
set latch_master(rise) [$db findMaster DLLx1_ASAP7_75t_R]
set latch_master(fall) [$db findMaster DHLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set description {}
set latch_total 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 936 "Port scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }

  # A port buffer that reads nothing yet becomes the head of the chain
  set port_loads [$net getITerms]
  if {[llength $port_loads] == 1} {
    set head [[lindex $port_loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$head getMaster] getName]]} {
      set head_net [[$head findITerm Y] getNet]
      if {$head_net eq "NULL"} {
        set head_net [scan_pin_net $block $head Y "scan_in_${chain}_buffered"]
      }
      if {[llength [$head_net getITerms]] == 1} {
        set net $head_net
      }
    }
  }

  set lines {}
  set changes {}
  set previous ""
  set stage 0
  set latch_index 0
  foreach name $chain_flops($chain) {
    set inst [$block findInst $name]
    if {$previous ne "" && [string map {:fall ""} $domain_of($previous)] ne [string map {:fall ""} $domain_of($name)]} {
      # Lockup latch on the launching clock, transparent in its second half
      set edge [expr {[string match *:fall $domain_of($previous)] ? "fall" : "rise"}]
      set latch_name "scan_lockup_${chain}_$latch_index"
      set latch [odb::dbInst_create $block $latch_master($edge) $latch_name]
      lassign [scan_center [$block findInst $previous]] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $clock_net_of($previous)
      set net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $net
      set polarity [expr {$stage % 2 ? "-" : "+"}]
      lappend lines [format "    %5s %s %-10s %s" L $polarity [string map {:fall ""} $domain_of($previous)] $latch_name]
      lappend changes [format "  lockup     %s after stage %d, %s to %s" $latch_name [expr {$stage - 1}] \
        $domain_of($previous) $domain_of($name)]
      incr latch_index
      incr latch_total
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set polarity [expr {$stage % 2 ? "-" : "+"}]
    lappend lines [format "    %5d %s %-10s %s" $stage $polarity $domain_of($name) [string map {\\ ""} $name]]
    set net [scan_pin_net $block $inst QN "scan_chain_${chain}_$stage"]
    set previous $name
    incr stage
  }

  # Output buffer next to the last flop
  scan_release_port $block $out_term
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [scan_center [$block findInst $previous]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $out_net
  $out_term connect $out_net

  lappend description "chain $chain"
  lappend description "  scan_in    scan_in\[$chain\]"
  lappend description "  scan_out   scan_out\[$chain\]"
  lappend description "  group      $chain_group($chain)"
  lappend description "  length     $stage"
  lappend description "  inversion  [expr {$stage % 2}]"
  lappend description {*}$changes
  lappend description "  order"
  lappend description {*}$lines
  lappend description "end"
  lappend description ""
}

# Chain description
set lengths_made [lmap chain [lsort -integer [array names chain_flops]] {llength $chain_flops($chain)}]
set header [list \
  "# Scan chains of [$block getName], stitched after global placement" \
  "#" \
  "# Each flop line gives the shift stage, the polarity, the clock and the" \
  "# instance. Polarity + means the flop holds the bit that entered at scan_in," \
  "# - its complement, because every scan flop drives the chain from QN. A" \
  "# lockup latch (L) adds no stage. scan_out gives the bit that entered" \
  "# length shifts earlier, inverted when inversion is 1." \
  "" \
  "chains     $chain_count" \
  "flops      $flop_total" \
  "lengths    [tcl::mathfunc::min {*}$lengths_made] to [tcl::mathfunc::max {*}$lengths_made]" \
  "latches    $latch_total" \
  "excluded   [llength $excluded]" \
  ""]
set excluded_lines [list "excluded"]
foreach item [lsort -index 0 $excluded] {
  lassign $item name domain reason
  lappend excluded_lines [format "    %-10s %s  (%s)" $domain [string map {\\ ""} $name] $reason]
}
lappend excluded_lines "end"

if {[info exists ::env(RESULTS_DIR)]} {
  set description_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set description_file scan_chains.txt
}
set channel [open $description_file w]
puts $channel [join [concat $header $description $excluded_lines] "\n"]
close $channel

utl::report "Scan chains: $chain_count, $flop_total flops, lengths $lengths_made, $latch_total lockup latches, [llength $excluded] sequential cells left out"
utl::report "Scan chain groups: u_main [llength $group_chains(u_main)] chains, shared [llength $group_chains(shared)], u_check [llength $group_chains(u_check)]"
utl::report "Scan chain description: $description_file"

# The scan enable's tree, now that the flops have their places
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# test_mode's tree
source [file join [file dirname [info script]] test_mode_tree.tcl]
