# Clock skew and insertion delay of a routed layout at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set spef [file rootname $::env(CHECK_LAYOUT)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}

set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 60.0}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)] ? $::env(CLOCK_INSERTION_LIMIT_PS) : 600.0}]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Register arrivals by domain
# Only registers on the rising edge count. The lockup latches between chain
# segments and the SRAMs are clocked apart on purpose, and the one falling-edge
# flop (tdo) sees the clock half a period later by design.
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set pins [all_registers -edge_triggered -rise_clock $clock -clock_pins]
  set earliest ""
  set latest ""
  set total 0.0
  set count 0
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "fakeram*" $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    result "$name registers clocked" 0 "no register sees a propagated arrival"
    continue
  }

  set mean($name) [expr {$total / $count}]
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $name $count \
    [lindex $earliest 0] [lindex $latest 0] [expr {$total / $count}]]
  puts "  earliest [lindex $earliest 1]"
  puts "  latest   [lindex $latest 1]"
  result "$name skew" [expr {$spread <= $skew_limit}] [format "%.1f ps, limit %.1f ps" $spread $skew_limit]
  result "$name insertion" [expr {[lindex $latest 0] <= $insertion_limit}] \
    [format "%.1f ps, limit %.1f ps" [lindex $latest 0] $insertion_limit]
}

# Test clock balance
# The scan modes time clk, cfg_clk and tck together, so the mean arrivals of
# cfg_clk and tck at their registers follow clk's.
set balance_limit [expr {[info exists ::env(CLOCK_BALANCE_LIMIT_PS)] ? $::env(CLOCK_BALANCE_LIMIT_PS) : 40.0}]
foreach name {cfg_clk tck} {
  if {![info exists mean($name)] || ![info exists mean(clk)]} {
    result "$name balance to clk" 0 "no mean arrival for $name or clk"
    continue
  }
  set gap [expr {$mean($name) - $mean(clk)}]
  result "$name balance to clk" [expr {abs($gap) <= $balance_limit}] \
    [format "mean %.1f ps against clk's %.1f ps (%+.1f ps), limit %.1f ps" $mean($name) $mean(clk) $gap $balance_limit]
}

# Path skew, for comparison
report_clock_skew -setup -digits 1

puts "check_clock: $failures failed"
exit [expr {$failures > 0}]
