# Constraints and supplies of a placed stage

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Constraints that name nothing
# The flow's own SDC copies have dropped such objects already, so the
# source constraints are read again here and every warning they raise counts.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "$id $message"
  ::sta::sta_warn_plain $id $message
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
result "constraints match the design" [expr {[llength $::sdc_warnings] == 0}] \
  "[llength $::sdc_warnings] warnings[expr {[llength $::sdc_warnings] ? ": [lrange $::sdc_warnings 0 4]" : ""}]"

# Unconstrained endpoints and unclocked registers
# The first timing update prints the library's own warnings, which must not
# land in the report below.
report_tns -max
set report $::env(REPORTS_DIR)/check_flow_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*$}]
close $channel
result "every endpoint constrained" [expr {[llength $lines] == 0}] "[llength $lines] report lines[expr {[llength $lines] ? ": [lrange $lines 0 4]" : ""}]"

# Supply pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply pins on supply nets" [expr {[llength $loose] == 0}] "[llength $loose] loose[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

# Grid reach
# Cells reach the rails only once they are legal, so before detailed
# placement the grid is judged on the macros and straps alone.
set legal [regexp {^(3_5|[4-6]_)} $::env(CHECK_STAGE)]
if {!$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          $iterm disconnect
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net}]}]
  result "$net grid connected" $connected [expr {$legal ? "cells, macros and straps" : "macros and straps"}]
}

puts "check_flow: $failures failed"
exit [expr {$failures > 0}]
