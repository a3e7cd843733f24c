# Clock group balance, used after the tree and again after global routing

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

# Registers under a clock net, nearest first, through tree buffers and inverters
proc clock_net_sinks {net} {
  set sinks {}
  set work [list $net]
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
        } elseif {[copy_sequential $load] && ![regexp {^ICG} [[$load getMaster] getName]]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set work $next
  }
  return $sinks
}

proc gate_sinks {inst} {
  return [clock_net_sinks [[$inst findITerm GCLK] getNet]]
}

# Groups of the built tree: each tap and each clock gate, with the pin that
# delay buffers go ahead of. Where clk has no taps, the tree builder has
# grown the whole tree, gated branches included, and the groups are the
# clock gates and a sample of clk's registers, which no buffer goes ahead of
# and which the gates and the test clocks follow. The builder left the gated
# branches of the west copy up to 45 ps before that sample, and registers
# 86 ps apart, against the plan's 60 ps.
proc clock_groups {block} {
  set groups {}
  if {[llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^clk_tap_\d+$}]] == 0} {
    lappend groups [list "" [clock_reference_sinks $block]]
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^clk_tap_\d+$} [$inst getName]]} {
      set sinks [clock_net_sinks [[$inst findITerm Y] getNet]]
      set load_pin [$inst getName]/A
    } elseif {[regexp {^ICG} $master]} {
      set sinks [gate_sinks $inst]
      set load_pin [$inst getName]/CLK
    } else {
      continue
    }
    if {[llength $sinks] > 0} {
      lappend groups [list $load_pin $sinks]
    }
  }
  return $groups
}

# Every 40th register under the trunks of clk, through the tree's buffers
proc clock_reference_sinks {block} {
  set sinks {}
  set work {}
  foreach name {clk_trunk_west clk_trunk_east} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend work [[$inst findITerm Y] getNet]
    }
  }
  set count 0
  while {[llength $work] > 0} {
    set next {}
    foreach net $work {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master]} {
          lappend next [[$load findITerm GCLK] getNet]
        } elseif {[copy_sequential $load] && [incr count] % 40 == 0} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set work $next
  }
  return $sinks
}

# Buffers go ahead of each group's pin until its registers see the clock with
# the latest group, or with the reference group that has no pin. A group more
# than 40 ps behind the median is not followed, so that one slow tree does
# not delay all others. An empty parasitics option keeps the parasitics that
# are loaded, which on a routed layout are the extracted ones. A positive offset aims that far below the
# latest group, so that rounding to whole buffers does not carry a group
# past it.
proc balance_clock_groups {groups rounds prefix parasitics {offset 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master BUFx4_ASAP7_75t_L
  set delay_step 25.0
  set delay_count 0
  for {set round 0} {$round < $rounds && [llength $groups] > 0} {incr round} {
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set latencies [lmap group $groups {mean_arrival [lindex $group 1]}]
    set sorted [lsort -real $latencies]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set latest [tcl::mathfunc::max {*}[lmap latency $latencies {expr {$latency <= $median + 40.0 ? $latency : $median}}]]
    foreach group $groups latency $latencies {
      if {[lindex $group 0] eq ""} {
        set latest $latency
      }
    }
    set latest [expr {$latest - $offset}]
    utl::report [format "Balance round %d: %d groups, earliest %.1f ps, median %.1f ps, target %.1f ps, latest %.1f ps" \
      $round [llength $groups] [lindex $sorted 0] $median $latest [lindex $sorted end]]
    foreach group $groups latency $latencies {
      set load_pin [lindex $group 0]
      if {$load_pin eq ""} {
        continue
      }
      set owner [file dirname $load_pin]
      # A group that took a chain of buffers last round gives its own step,
      # since a chain ahead of a test clock's root loads each buffer less than
      # one buffer ahead of a tap does.
      set step $delay_step
      if {[info exists added($load_pin)] && $added($load_pin) >= 4 && $latency > $before($load_pin)} {
        set step [expr {max(5.0, ($latency - $before($load_pin)) / $added($load_pin))}]
      }
      set count [expr {max(0, int(($latest - $latency) / $step + 0.5))}]
      set before($load_pin) $latency
      set added($load_pin) $count
      lassign [[$block findInst $owner] getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set k 0} {$k < $count} {incr k} {
        unset_dont_touch [get_cells $owner]
        set buffer [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $load_pin] \
          -buffer_name ${prefix}_$delay_count -net_name ${prefix}_${delay_count}_out -location $location]
        set_dont_touch [get_cells [list $owner [get_property $buffer full_name]]]
        incr delay_count
      }
    }
  }
  utl::report "Clock delay buffers: $delay_count"
}

# Registers of a test clock, nearest the root first, through tree buffers only
# The TAP's falling-edge flop hangs behind an inverter and sees the rise half a
# period later, so inverters end the walk.
proc test_clock_sinks {net} {
  set sinks {}
  set work [list $net]
  while {[llength $work] > 0 && [llength $sinks] < 40} {
    set next {}
    foreach net $work {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^BUF} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$load getMaster] getName]]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set work $next
  }
  return $sinks
}

# Groups of cfg_clk and tck, each with the input of its tree's root
# The tester drives clk, cfg_clk and tck together in the scan modes, and the
# crossings between them are timed there. These trees are far smaller than
# clk's, so delay buffers go ahead of their roots until their registers see
# the clock with clk's. Each port is first given a single load, so that the
# delay goes ahead of the whole tree.
proc test_clock_groups {block} {
  set groups {}
  foreach port {cfg_clk tck} {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] > 1} {
      set pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] \
        -buffer_name ${port}_root -net_name ${port}_root_out -location [test_clock_port_location $block $port]]
      set_dont_touch [get_cells [get_property $root full_name]]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    set load [lindex $loads 0]
    set sinks [test_clock_sinks $net]
    if {[llength $sinks] > 0} {
      lappend groups [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $sinks]
    }
  }
  return $groups
}

proc test_clock_port_location {block port} {
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin])) / double($dbu)}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin])) / double($dbu)}]
  return [list $x $y]
}

# Leaves of clk's tree, behind clock gates too: each tree buffer under the
# trunks that drives registers, and each clock gate that drives registers
# without a tree buffer. A group is the pins that a delay buffer goes ahead
# of, the cell that drives them, the buffer's cell and the registers.
proc leaf_groups {block} {
  set groups {}
  set work {}
  foreach name {clk_trunk_west clk_trunk_east} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend work [list $inst Y]
    }
  }
  while {[llength $work] > 0} {
    set next {}
    foreach item $work {
      lassign $item driver output
      set sinks {}
      foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next [list $load Y]
        } elseif {[regexp {^ICG} $master]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend next [list $load GCLK]
          }
        } elseif {[copy_sequential $load] && ![regexp {^fakeram} $master]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {[llength $sinks] == 0 || [regexp {^clk_trunk} [$driver getName]]} {
        continue
      }
      if {$output eq "GCLK"} {
        lappend groups [list $sinks [$driver getName] BUFx12_ASAP7_75t_L $sinks]
      } else {
        lappend groups [list [list [$driver getName]/A] [$driver getName] BUFx4_ASAP7_75t_L $sinks]
      }
    }
    set work $next
  }
  return $groups
}

# Delay buffers ahead of each group whose earliest register sees the clock
# before the floor, one for each step or part of a step that it lies below
proc lift_early_groups {groups floor step prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach group $groups {
    lassign $group load_pins owner cell sinks
    set arrivals {}
    foreach name $sinks {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set latency [tcl::mathfunc::min {*}$arrivals]
    if {$latency >= $floor} {
      continue
    }
    lassign [[$block findInst $owner] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set k 0} {$k < int(ceil(($floor - $latency) / $step))} {incr k} {
      unset_dont_touch [get_cells $owner]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_out -location $location]
      set_dont_touch [get_cells [list $owner [get_property $buffer full_name]]]
      incr count
    }
  }
  utl::report "Early leaves lifted: $count delay buffers"
}
