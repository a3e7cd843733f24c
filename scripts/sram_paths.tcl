# Worst setup slack of the SRAM read paths of a routed layout at the slow
# corner, in ps: for each macro, the worst path that starts at its read data, and the
# worst that ends at its address, enable and write data pins. The layout's
# own SPEF and the functional constraints of the flow; one corner a session.
# The table goes to sram_paths.txt beside the layout.

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
read_spef [file rootname $::env(CHECK_LAYOUT)].spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc worst {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps to %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

set report [open [file dirname $::env(CHECK_LAYOUT)]/sram_paths.txt w]
puts $report [format "%-40s %s" macro "read data out | inputs in"]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $inst]
  set reads [find_timing_paths -from [get_pins $name/rd_out*] -path_delay max -group_path_count 1]
  set inputs [find_timing_paths -to [get_pins -of_objects $inst -filter "direction == input"] -path_delay max -group_path_count 1]
  puts $report [format "%-40s %s | %s" $name [worst $reads] [worst $inputs]]
}
close $report
