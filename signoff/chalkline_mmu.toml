include = ["signoff/chalkline_mmu.limits.toml", "flow/power_sources.toml"]
name = "chalkline_mmu-1.3"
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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.port_req"]
to = ["u_reg_file.u_sync_req.stage1"]
reason = "four-phase request of the register port, registered on cfg_clk and held high until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack_level", "u_tap.clear_toggle", "u_tap.start_toggle"]
reason = "the register port's acknowledge level into cfg_clk, and the TAP's start and clear toggles into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.fail"]
to = ["u_tap.u_sync_status.stage1"]
reason = "MBIST status into tck. Done changes two clk periods after the last fail bit and every wire is bounded to one period, so a capture that shows done 1 also shows the final fail bits"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2", "u_reg_file.u_sync_clk_ready.stage1", "u_reg_file.u_sync_clk_ready.stage2"]
reason = "clk reset, asserted at once and released through two flops; it also clears the register port's flag that the clk side is out of reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2", "u_reg_file.u_sync_cfg_ready.stage1"]
reason = "cfg_clk reset, asserted at once and released through two flops; the clk side learns through its own synchronizer that the request side is out of reset"

[[crossing]]
scheme = "other"
from = ["u_clk_reset_sync.stage2"]
to = ["cfg_ack"]
reason = "a clk reset takes cfg_ack low at once so that no access is acknowledged while the clk side is in reset; the requester samples cfg_ack through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.stage2", "u_clk_reset_sync.stage2"]
reason = "synchronized resets that clear the other domain's handshake flags asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.port_write", "u_reg_file.port_wdata", "u_reg_file.port_addr"]
to = ["u_reg_file.op_write", "u_reg_file.op_wdata", "u_reg_file.op_addr"]
reason = "loaded on cfg_clk only at edges where port_req was 0 and held while it is 1, so they change only at an edge where no request is held; the clk side may load them at any later edge while the request is held, from two clk edges after u_sync_req's first stage takes it, and the constraints bound these wires to one clk period, so they have settled before every load"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_value"]
to = ["u_reg_file.rdata_hold"]
reason = "the read value stays stable while the acknowledge level is high, and cfg_clk loads it only after u_sync_ack shows the acknowledge"

[[crossing]]
scheme = "other"
from = ["u_mbist.mbist_active", "u_recovery.mbist_wait"]
to = ["u_tap.u_sync_status.stage1"]
reason = "the running bit of MBIST_STATUS is the OR of two clk flops that change once a run; the status is read through the TAP only after done is seen, so a glitch of the OR is never read"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_reg_file.ack_seen", "u_reg_file.rdata_hold", "u_reg_file.port_req"]
reason = "the cfg_clk reset reaches these registers through the reset synchronizer's asynchronous clear, so they enter reset at once and leave it two cfg_clk edges after cfg_rst_n rises"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
reason = "resets asserted asynchronously; trst_n clears the TAP with tck stopped, as IEEE 1149.1 requires, and reaches clk only through the TAP's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "trst_n"]
modes = ["scan_capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset directly and holds it stable around the capture edge"

# Abstracts for chip integration, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

# Goals of release 1.2
# Release 1.1 placed 85,438 logic cells. The kit's flops have no enable pin,
# so every enabled register carries a multiplexer, which a clock gate on its
# bank removes.
[[goal]]
figure = "placed_cells"
max = 72000

# Release 1.1 drew 68.95 mW on the workload, of which the standard cells took
# 18.5 mW (clock tree 9.1, registers 7.9, other logic 1.5). Gated banks stop
# both their clock pins and their tree branches on idle cycles.
[[goal]]
figure = "power_mw"
max = 65.5

# Margins kept over sign-off's zero while cells and tree branches are taken
# out: setup at the slow corner, hold in every mode at both corners. Release
# 1.1 had +41 ps and +10 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Tests of release 1.2 in a bench of their own
[[extra_bench]]
top = "tb_release12"
files = ["tests/cases/tb_release12.sv"]
plusargs = ["+seed=1"]
defines = ["SRAM_TEST_MODE=chalkline_mmu.test_mode"]
timescale = "1ns/1ps"

# A sequencer whose command kind loads on every cycle, as mutant 94 does: the
# bench's assertion on the kind must fail
[[fault]]
patch = "tests/faults/sequencer_kind.patch"
fails = "bench"
