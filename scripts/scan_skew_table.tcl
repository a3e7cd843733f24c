#!/usr/bin/env tclsh
# Skew allowed between the clock pins in the scan modes, from the slacks that
# scan_skew.tcl wrote for each mode and corner

# A pin of clock B that sees its edge d later than the pin of clock A takes d
# from the hold slack of paths A to B and from the setup slack of paths B to A.
# An earlier edge takes it from the other two.
set files [lassign $argv output]
set rows {}
foreach file $files {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
      lappend rows $line
    }
  }
  close $channel
}
if {![llength $rows]} {
  puts "FAIL scan skew: no path between two clocks in [join $files {, }]"
  exit 1
}

proc limit {rows pairs} {
  set best {}
  foreach row $rows {
    lassign $row mode corner launch capture check slack start end
    if {[list $launch $capture $check] in $pairs && ($best eq {} || $slack < [lindex $best 5])} {
      set best $row
    }
  }
  return $best
}

proc describe {row} {
  if {$row eq {}} {
    return [list "no path" ""]
  }
  lassign $row mode corner launch capture check slack start end
  return [list [format "%.1f ps" $slack] "$mode $corner $check, $launch to $capture, $start to $end"]
}

set lines {}
set smallest {}
foreach {a b} {clk cfg_clk clk tck cfg_clk tck} {
  set later [limit $rows [list [list $a $b hold] [list $b $a setup]]]
  set earlier [limit $rows [list [list $b $a hold] [list $a $b setup]]]
  lassign [describe $later] later_value later_path
  lassign [describe $earlier] earlier_value earlier_path
  lappend lines [format "%-8s %-8s later by at most %-10s (%s)" $b $a $later_value $later_path]
  lappend lines [format "%-8s %-8s earlier by at most %-10s (%s)" $b $a $earlier_value $earlier_path]
  foreach row [list $later $earlier] {
    if {$row ne {} && ($smallest eq {} || [lindex $row 5] < [lindex $smallest 5])} {
      set smallest $row
    }
  }
}
lappend lines [format "any two clock pins: at most %.1f ps apart in either direction" [lindex $smallest 5]]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[lindex $smallest 5] < 0} {
  puts "FAIL scan skew: a path between two clocks already fails at zero skew"
  exit 1
}
