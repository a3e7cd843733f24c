# Setup paths of the synthesized netlist at the slow corner, ideal clocks
# Usage: sta -exit scripts/synth_timing.tcl (from the project root; MODE and NETLIST may be set in the environment)

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/chalkline_mmu.v"}]
set report_dir [file dirname $netlist]/timing_$mode
file mkdir $report_dir

# Slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $netlist
link_design chalkline_mmu
read_sdc constraints/$mode.sdc

# Checks of the constraints
check_setup -verbose > $report_dir/check_setup.txt
report_disabled_edges > $report_dir/disabled_edges.txt

# Worst paths, full and as one line each
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.txt
report_tns > $report_dir/summary.txt
report_wns >> $report_dir/summary.txt
report_worst_slack -max >> $report_dir/summary.txt

# One line for each of the 20 worst path families (bit indexes dropped): slack, logic levels, start and end
package require json
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack -format json
}
set lines {}
set seen {}
foreach check [dict get [json::json2dict $text] checks] {
    set start [dict get $check startpoint]
    set end [dict get $check endpoint]
    set family [regsub -all {\[[0-9]+\]} "$start $end" {[]}]
    if {[dict exists $seen $family]} continue
    dict set seen $family 1
    set outputs [lsearch -all -inline -regexp [dict get $check source_path] capacitance]
    set levels [expr {max(0, [llength $outputs] - 2)}]
    lappend lines [format "%8.1f %4d  %s -> %s" [expr {[dict get $check slack] * 1e12}] $levels $start $end]
}
set lines [lrange [lsort -real -index 0 $lines] 0 19]
set channel [open $report_dir/worst20.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
