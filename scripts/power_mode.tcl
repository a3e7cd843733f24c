# Power of one mode on the routed layout at TT, from the dump of a netlist simulation

set mode $::env(POWER_MODE)
set work $::env(POWER_DIR)/$mode

# Kit libraries at TT
# The clock gates' clock arc carries the condition (ENA) + (!ENA * SE), through
# which the timer passes no clock once scan_en is held at 1, and the cells
# behind a gate would then count as logic. Copies without it are read instead.
source $::env(PLATFORM_TCL)
set condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $work/liberty
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  if {[file extension $lib] eq ".lib"} {
    set source [open $lib]
    set text [read $source]
    close $source
    if {[string first $condition $text] >= 0} {
      set lib $work/liberty/[file tail $lib]
      set copy [open $lib w]
      puts -nonewline $copy [string map [list $condition {}] $text]
      close $copy
    }
  }
  read_liberty $lib
}

read_db $::env(POWER_LAYOUT)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_CONSTRAINTS)/$mode.sdc

# Dump window
# The bench prints the window in ps. The dump counts in its own time unit.
set log [open $work/sim.log]
set found [regexp -line {^WINDOW (\d+) (\d+) ps$} [read $log] -> window_start window_end]
close $log
if {!$found} {
  puts "FAIL $mode: no WINDOW line in $work/sim.log"
  exit 1
}
set vcd $work/$mode.vcd
set dump [open $vcd]
set header [read $dump 4096]
close $dump
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
  puts "FAIL $mode: no timescale in $vcd"
  exit 1
}
set unit_ps [expr {$count * [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3} $unit]}]
set begin_step [expr {round($window_start / $unit_ps)}]
set end_step [expr {round($window_end / $unit_ps)}]
read_vcd -scope $::env(POWER_SCOPE) -begin_time $begin_step -end_time $end_step $vcd

# Annotation, held to the share that sign-off asks of the workload
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated 0
foreach {source pins} [string trim $annotation] {
  if {$source eq "unannotated"} {
    incr unannotated $pins
  } elseif {[string is integer -strict $pins]} {
    incr annotated $pins
  }
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]

report_power -digits 4

# Groups: total, registers, other logic, clock tree, SRAMs and pads, each as
# internal, switching, leakage and total
set groups [sta::design_power [sta::cmd_scene]]
set names {total registers logic clock_tree srams pads}
set macros {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match fakeram_* $master]} {
    dict incr macros $master
  }
}
set output [open $work/power.json w]
puts $output "\{"
puts $output "  \"mode\": \"$mode\","
puts $output "  \"layout\": \"$::env(POWER_LAYOUT)\","
puts $output "  \"window_ps\": \[$window_start, $window_end\],"
puts $output "  \"annotated_pct\": [format %.2f $share],"
puts $output "  \"macros\": \{[join [lmap {master count} $macros {format {"%s": %d} $master $count}] {, }]\},"
set rows {}
foreach name $names index {0 4 8 12 16 20} {
  lassign [lrange $groups $index [expr {$index + 3}]] internal switching leakage total
  lappend rows [format {    "%s": {"internal_mw": %.4f, "switching_mw": %.4f, "leakage_mw": %.4f, "total_mw": %.4f}} \
    $name [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $output "  \"groups_mw\": \{\n[join $rows ",\n"]\n  \}"
puts $output "\}"
close $output

puts [format "%s: %.2f mW from Liberty, %d of %d pins annotated (%.1f%%), window %s to %s ps" $mode \
  [expr {[lindex $groups 3] * 1e3}] $annotated [expr {$annotated + $unannotated}] $share $window_start $window_end]
if {$share < 95.0} {
  puts "FAIL $mode: only [format %.1f $share]% of the pins have an activity from the dump"
  exit 1
}
