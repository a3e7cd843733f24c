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
# delay buffers go ahead of
proc clock_groups {block} {
  set groups {}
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

# Buffers go ahead of each group's pin until its registers see the clock with
# the latest group. A group more than 40 ps behind the median is not
# followed, so that one slow tree does not delay all others.
proc balance_clock_groups {groups rounds prefix parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master BUFx4_ASAP7_75t_L
  set delay_step 25.0
  set delay_count 0
  for {set round 0} {$round < $rounds && [llength $groups] > 0} {incr round} {
    estimate_parasitics $parasitics
    set latencies [lmap group $groups {mean_arrival [lindex $group 1]}]
    set sorted [lsort -real $latencies]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set latest [tcl::mathfunc::max {*}[lmap latency $latencies {expr {$latency <= $median + 40.0 ? $latency : $median}}]]
    utl::report [format "Balance round %d: %d groups, earliest %.1f ps, median %.1f ps, target %.1f ps, latest %.1f ps" \
      $round [llength $groups] [lindex $sorted 0] $median $latest [lindex $sorted end]]
    foreach group $groups latency $latencies {
      set load_pin [lindex $group 0]
      set owner [file dirname $load_pin]
      set count [expr {max(0, int(($latest - $latency) / $delay_step + 0.5))}]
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
