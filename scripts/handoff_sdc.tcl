# Stand-alone SDC of one mode, written from a timing session of the routed layout

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_LAYOUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)/$mode.sdc
set written $::env(HANDOFF_WORK)/$mode.written.sdc
write_sdc $written

# Make the file stand alone
# The writer names each corner's library in lib_cell references, repeats the
# line for each, and gives the driving cell the slow library. References are
# made library-free and the repeats dropped. Its own header lines name the
# tool and this machine's files.
set source [open $written]
set lines [split [read $source] \n]
close $source
set output [open $::env(HANDOFF_DIR)/chalkline_mmu.$mode.sdc w]
puts $output "# chalkline_mmu, mode $mode, from commit $::env(HANDOFF_COMMIT) and layout $::env(HANDOFF_LAYOUT_ID)"
set seen {}
foreach line [lrange $lines 0 end-1] {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  regsub -all {(get_lib_cells \{)[^/\}]+/} $line {\1*/} line
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {[string match {set_*get_lib_cells*\]} $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  puts $output $line
}
close $output
