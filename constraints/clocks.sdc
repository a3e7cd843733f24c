# Clocks of chalkline_mmu

# The tester drives every clock at 10 ns in the scan modes, and all three are timed together there
if {$test_clocks} {
    set clk_period 10000
    set cfg_clk_period 10000
    set tck_period 10000
} else {
    set clk_period 1250
    set cfg_clk_period 10000
    set tck_period 40000
}

# Translation clock
create_clock -name clk -period $clk_period [get_ports clk]

# Register port
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

# TAP
create_clock -name tck -period $tck_period [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagated once the tree exists
# Before that the port driver alone would give the ideal clock a slew of over a
# nanosecond at a thousand sinks, so we give it the slew that the tree will aim at.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition 60 [all_clocks]
}
