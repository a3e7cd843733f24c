# Layout constraints: the functional mode as sign-off reads it
# The scan inputs exist only once the flops are swapped, so the floorplan hook
# sources this file again to pick up their setup cuts.
source [file join [file dirname [info script]] .. constraints func.sdc]

# Shift paths
# Sign-off times SI only in scan_shift, and the functional constraints disable
# the scan cells' SI checks. The layout brings back hold on SI so that repair
# still pads the short flop-to-flop hops of the chains, and keeps setup cut.
unset_disable_timing -from CLK -to SI [get_lib_cells */SDF*]
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
    # SI is not sampled while scan_en is 0
    set_false_path -setup -to $scan_inputs
}
