# Functional mode
set test_clocks 0
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Test controls held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
