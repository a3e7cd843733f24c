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
# Only paths launched and captured in one clock domain are cut, so that the
# bounds on crossings still hold for chains that pass a lockup latch.
foreach clock [all_clocks] {
    set scan_inputs [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "name == SI"]
    if {[llength $scan_inputs] > 0} {
        # SI is not sampled while scan_en is 0
        set_false_path -setup -from $clock -to $scan_inputs
    }
}

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
