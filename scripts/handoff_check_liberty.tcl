# Read the Liberty abstract of one mode and corner back, and time the compared
# port paths through it against the flat timing of the routed layout

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view [expr {$mode eq "func" ? "chalkline_mmu_$corner" : "chalkline_mmu_${mode}_$corner"}]
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
read_liberty $views/$view.lib

# A top that holds one instance of the abstract, with the block's ports
set netlist [open $views/chalkline_mmu.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
set top [open $work/abstract_top_$view.v w]
puts $top "module chalkline_mmu_top ([join [lmap item $declarations {lindex $item 2}] {, }]);"
foreach item $declarations {
  lassign $item direction range name
  puts $top "  $direction $range$name;"
}
puts $top "  chalkline_mmu u_block ([join [lmap item $declarations {format .%s(%s) [lindex $item 2] [lindex $item 2]}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $work/abstract_top_$view.v
link_design chalkline_mmu_top

# Clocks, loads and derates of the mode
# The abstract holds the derates in its checks but not in its delays, so the
# top applies them as it would to a cell. The SRAMs' own derates are inside.
set source [open $views/chalkline_mmu.$mode.sdc]
set constraints [open $work/abstract_top_$view.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_timing_derate) } $line]
      && ![string match *get_lib_cells* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $work/abstract_top_$view.sdc

# The same port delays as in the flat session. Slacks are read at the
# instance's pins, which the top's ideal wires join to its ports.
source $::env(HANDOFF_COMPARED)
foreach {port clock} $compared_inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $compared_outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# Flat against abstract
# A positive difference means that the abstract is the optimistic one. The
# model is written from the same timing graph, so more than 2 ps on a port
# means that it was made from another layout, mode or corner.
set tolerance 2.0
set flat [open $work/flat_$view.txt]
set table [open $work/compare_$view.txt w]
set missing 0
set apart 0
foreach row [split [string trim [read $flat]] \n] {
  lassign $row port flat_setup flat_hold
  set pin [get_pins u_block/$port]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    puts "FAIL $mode $corner: $port has no timing through the abstract"
    incr missing
    continue
  }
  puts $table [format "%-6s %-6s %-16s %10.1f %10.1f %7.1f %10.1f %10.1f %7.1f" $mode $corner $port \
    $flat_setup $setup [expr {$setup - $flat_setup}] $flat_hold $hold [expr {$hold - $flat_hold}]]
  set difference [expr {max(abs($setup - $flat_setup), abs($hold - $flat_hold))}]
  if {$difference > $tolerance} {
    puts [format "FAIL %s %s: %s is %.1f ps away from flat timing" $mode $corner $port $difference]
    incr apart
  }
}
close $flat
close $table
if {$missing || $apart} {
  exit 1
}
puts "PASS $mode $corner: the abstract reads back and times every compared path within $tolerance ps of flat timing"
