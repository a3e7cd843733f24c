# MBIST mode
# The engine runs on clk at speed and takes the SRAM pins through the wrappers'
# own multiplexers, so the clocks, ports and crossings are those of the functional mode.
set test_clocks 0
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Test controls held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# scan_en is held at 0 here, so every scan flop samples D and its SI pin cannot
# change what is captured. The kit's scan flops still time SI, so setup to SI is
# cut; hold stays. The pins exist only after the scan swap in layout.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
    set_false_path -setup -to $scan_inputs
}

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
