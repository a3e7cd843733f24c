# Clock insertion delays of a routed layout at one corner, for the
# integration notes
# For each clock: the mean, earliest and latest arrival of the rising edge at
# the clock pins of the block's rising-edge registers, counted from the edge
# at the driver of the clock port and taken midway between the early and late
# derates of the constraints. SRAM clock pins, clock gates, latches and
# falling-edge flops are left out. One corner is loaded in a session, since
# with both loaded the fast corner's arrivals are not its own.

source $::env(PLATFORM_TCL)
set corner $::env(CHECK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
read_spef [file rootname $::env(CHECK_LAYOUT)].spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set failures 0
puts [format "%-8s %-6s %6s %9s %9s %9s" clock corner regs mean_ps first_ps last_ps]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set values {}
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[regexp {^(fakeram|ICG)} $cell]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      puts "FAIL $name: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend values [expr {($late + $early) / 2.0}]
  }
  if {[llength $values] == 0} {
    puts "FAIL $name: no register"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-8s %-6s %6d %9.1f %9.1f %9.1f" $name $corner [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {$failures} {
  exit 1
}
