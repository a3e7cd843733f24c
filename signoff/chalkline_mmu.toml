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

# Fixed fields of the AXI read address channel
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every descriptor read is a single 8-byte incrementing beat, normal non-cacheable and privileged, so these fields are constants of the interface"

# Read-data bits that a descriptor does not use
[[allow]]
what = "unread_input"
names = ["axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]", "axi_rresp[0]", "axi_rlast"]
reason = "descriptor bits 63 to 40 are ignored by the descriptor format, a one-beat read needs no last flag, and OKAY and EXOKAY are treated alike, so only rresp[1] tells an error"
