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

# Hold across the clocks
# In the scan modes the tester drives clk, cfg_clk and tck together, so the
# crossings between them have hold checks there. The functional constraints
# cut those checks, since the clocks are unrelated there, and the layout's
# repair then never padded them. The layout brings them back. The functional
# clocks' edges all meet at time 0, so the hold relation across them is the
# scan modes' one once the trees of cfg_clk and tck are balanced to clk's. The
# resets keep their functional constraints, since a hold check on them here
# would pad the paths that gate the ready outputs.
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks tck] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks tck]

# Clock pin skew for the chip
# Release 1.1's integration notes let the chip skew the clk, cfg_clk and tck
# pins by up to 40.9 ps in the scan modes, and a chip built to them must take
# this block unchanged. The layout keeps that much more hold on the paths
# between the three clocks: at a margin of 5 ps and the usual 10 ps, the first
# 1.2 layout allowed only 33.7 ps.
foreach from {clk cfg_clk tck} {
  foreach to {clk cfg_clk tck} {
    if {$from ne $to} {
      set_clock_uncertainty -hold 55 -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
