# Scan shift mode
set test_clocks 1
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Test mode on, chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/derates.sdc
