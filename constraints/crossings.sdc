# Crossings and asynchronous inputs of the functional modes

# Request and acknowledge of the register port
# The port's inputs are registered on cfg_clk. Write, address and data change only at
# an edge where no request is held, and they hold while the request is high. The
# request enters a two-flop synchronizer, and the clk side may load them at any later
# edge while the request is held, from the second edge after its first stage takes it.
# It sees the request fall within two clk edges, long before the next cfg_clk edge.
# One clk period on every wire therefore has them settled a period before any load.
# The acknowledge level and the read data come back the same way.
# We bound these wires instead of cutting them, and drop the hold check, which
# means nothing between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# cfg_ack is also held low by the clk reset, at once and without a clock, so that the
# port never acknowledges while the clk side is in reset. That path ends at a port
# with the 4 ns budget, so its bound is that budget plus one clk period.
set_max_delay 5250 -ignore_clock_latency -from [get_clocks clk] -to [get_ports cfg_ack]
set_max_delay 5250 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports cfg_ack]

# MBIST start toggle and status
# The start is a tck toggle into a synchronizer. Done and running change two clk periods
# after the last fail bit, so with every status wire within one period a tck edge that
# captures done 1 also captures the final fail bits.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Resets
# Each reset is asserted asynchronously and released through its synchronizer (trst_n
# also through a clk synchronizer that stops MBIST), so only the wire to those flops
# needs a bound. One clk period keeps the assertion prompt across the block.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
