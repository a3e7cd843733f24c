# Read one mode's hand-off SDC back on the hand-off netlist and SPEF

set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)

# Clock gates of the kit
# Their clock arc holds the condition (ENA) + (!ENA * SE), through which the
# timer passes no clock edge once scan_en holds SE at 1, so every register
# behind a gate loses its clock in shift mode. A run-time copy without the condition is
# read instead.
set condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $::env(HANDOFF_WORK)/liberty_$mode
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[file extension $lib] eq ".lib"} {
      set source [open $lib]
      set text [read $source]
      close $source
      if {[string first $condition $text] >= 0} {
        set lib $::env(HANDOFF_WORK)/liberty_$mode/[file tail $lib]
        set copy [open $lib w]
        puts -nonewline $copy [string map [list $condition {}] $text]
        close $copy
      }
    }
    read_liberty -corner $corner $lib
  }
}
read_verilog $views/chalkline_mmu.v
link_design chalkline_mmu
foreach corner {slow fast} {
  read_spef -corner $corner $views/chalkline_mmu.$corner.spef
}

# Warnings while the SDC is read, unmatched objects among them
set warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::sta_warn_plain $id $message
}
read_sdc $views/chalkline_mmu.$mode.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

# Constraint checks
# An unconstrained endpoint fails, and the other findings are shown.
set unconstrained 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  puts "$message ([llength [lrange $error 1 end]] listed, the first: [lrange $error 1 5])"
  if {[string match -nocase *unconstrained* $message]} {
    incr unconstrained [llength [lrange $error 1 end]]
  }
}
foreach corner {slow fast} {
  puts "$mode $corner: worst setup slack [format %.1f [worst_slack -corner $corner -max]] ps,\
    worst hold slack [format %.1f [worst_slack -corner $corner -min]] ps"
}

if {[llength $warnings] || $unconstrained} {
  puts "FAIL $mode: [llength $warnings] warnings on reading the SDC, $unconstrained unconstrained endpoints"
  exit 1
}
puts "PASS $mode: every object found, no unconstrained endpoint"
