# Removal of the resets as the scan modes time them
# In the scan modes test_mode bypasses the reset synchronizers, and sign-off
# times rst_n, cfg_rst_n and trst_n as data: a minimum input delay of 0
# counted from the register nearest the mean clock arrival, against removal
# checks at the registers' asynchronous pins. The layout constraints keep the
# resets' functional bounds, so that hold repair does not pad the paths from
# rst_n to the ready outputs, and so the flow's repair never sees those
# removal checks. The routed ECO stage gives the resets the scan modes'
# minimum input delay, and each asynchronous reset or set pin that is still
# short of the target gets delay buffers of its own, ahead of that pin only,
# so that no other load of a reset net is delayed.

# A hook is sourced inside a procedure, so the list is global.
set ::reset_ports {rst_n cfg_rst_n trst_n}

# The scan modes' minimum input delay on the resets, in the session that is
# open. The functional hold cuts are lifted for these ports alone.
proc scan_view_of_resets {} {
  foreach {port clock} {rst_n clk cfg_rst_n cfg_clk trst_n tck} {
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
  }
  unset_path_exceptions -hold -from [get_ports {rst_n trst_n}]
  unset_path_exceptions -hold -from [get_ports cfg_rst_n]
}

# Asynchronous pins behind the resets, each with its worst removal slack (ps)
# over the corners that are loaded, worst first
proc reset_removal_slacks {} {
  set ends {}
  set paths [find_timing_paths -from [get_ports $::reset_ports] -path_delay min \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[regexp {/(RESETN|SETN)$} $name]} {
      lappend ends [list $name [get_property $path slack] $pin]
    }
  }
  return [lsort -real -index 1 $ends]
}

proc report_reset_removal {title} {
  set ends [reset_removal_slacks]
  if {[llength $ends] == 0} {
    error "No removal check behind the resets: the scan view of the resets did not apply"
  }
  utl::report [format "%s: %d asynchronous pins behind the resets, worst %.2f ps" \
    $title [llength $ends] [lindex $ends 0 1]]
  foreach end [lrange $ends 0 5] {
    utl::report [format "  %8.2f ps  %s" [lindex $end 1] [lindex $end 0]]
  }
  return $ends
}

# Each pin short of the target takes one buffer a round, ahead of the pin
# and next to its register, until it meets the target or the rounds end.
proc repair_reset_removal {target rounds prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master BUFx2_ASAP7_75t_R
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    foreach end [reset_removal_slacks] {
      if {[lindex $end 1] < $target} {
        lappend short $end
      }
    }
    if {[llength $short] == 0} {
      break
    }
    foreach end $short {
      lassign $end name slack pin
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      lassign [$inst getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      insert_buffer -buffer_cell $delay_master -load_pins $pin \
        -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_out -location $location
      utl::report [format "Reset removal round %d: %.2f ps at %s, one buffer ahead" $round $slack $name]
      incr count
    }
  }
  utl::report "Reset removal buffers: $count"
}
