# Flow constraints: the functional mode, with the stitched scan inputs cut for setup
source [file join [file dirname [info script]] .. constraints func.sdc]

# Scan inputs
# scan_en is held at 0 here, so no SI pin carries function data, yet the kit's
# scan flops still time SI against the clock. Only setup is cut, so that the
# flow keeps repairing hold on the shift paths. The pins exist only once the
# flops have been swapped, so the floorplan hook sources this file again.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
    set_false_path -setup -to $scan_inputs
}
