include = ["signoff/chalkline_mmu.limits.toml", "flow/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/chalkline_mmu.v"
def = "build/flow/results/asap7/chalkline_mmu/base/6_final.def"
gds = "build/flow/results/asap7/chalkline_mmu/base/6_final.gds"

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# SRAMs with the project's own simulation model, which overwrites on write
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement after global placement"

# Lockup latches between clock domains along a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain crosses from cfg_clk flops to clk flops through a negative-level lockup latch, which holds the last bit for the half period"

# Scan ports outside the scan modes, held to the translation ports' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
