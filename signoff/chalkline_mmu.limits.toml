# chalkline-MMU specification limits, one flat level

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

# 3% at 1.25 times the storm power is 2.4% at the storm power itself
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Storm window of the workload run, SRAM power as the specification counts it
[power]
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.010, 0.040]

# Scan clocks from the tester
[[timing.clock]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Uncertainty of any other clock in any mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.040]

# Translation ports
[[timing.port]]
name = ["ireq_*", "iresp_*", "dreq_*", "dresp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# AXI4 read port
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# TAP
[[timing.port]]
name = ["tms", "td*"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Error pair, held to the translation ports' budget
[[timing.port]]
name = ["err_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.560]

# Every port in the scan modes
[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_hit_translations_per_cycle"
min = 1.0

[[goal]]
figure = "bench_utlb_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_tlb_hit_latency_cycles"
max = 9

# MBIST through the TAP, under 30,000 clk cycles
[[goal]]
figure = "bench_mbist_clk_cycles"
max = 29999

# Outline fixed at RTL freeze for 53% utilization: die 451.224 x 114.21 um
[[goal]]
figure = "die_area_um2"
max = 51535
