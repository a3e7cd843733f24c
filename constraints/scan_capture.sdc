# Scan capture mode
set test_clocks 1
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Test mode on, flops capturing
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# scan_en is held at 0 here, so every scan flop samples D and its SI pin cannot
# change what is captured. The kit's scan flops still check SI against the clock,
# so those checks are disabled on the scan cells; scan_shift times them. A false
# path to the 19,000 SI pins instead made each timing session hours long.
set_disable_timing -from CLK -to SI [get_lib_cells */SDF*]

source $sdc_dir/ports.sdc
source $sdc_dir/derates.sdc
