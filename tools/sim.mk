# Scan and reset checks: Poppy runs the scan shift, the capture X check and the four-state reset check, laypnr traces the chains
# Included by the top Makefile from the project root; `make -f tools/sim.mk TARGET` works too.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SIM_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_SRAM_MODELS = model/fakeram_256x128.v model/fakeram_256x64.v
SIM_WORK = build/scan

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
	echo rtl/chalkline_pkg.sv $(filter-out rtl/chalkline_pkg.sv,$(sort $(wildcard rtl/*.sv))))

POPPY = poppy sim --threads 4 --build-threads 4

.PHONY: scan-sim scan-sim-broken scan-xprop scan-check xcheck xcheck-broken

# Cell models of all three Vt flavours, with a delay on flop outputs
$(SIM_WORK)/cells.v: tests/scan/cell_models.tcl
	mkdir -p $(SIM_WORK)
	tclsh tests/scan/cell_models.tcl $(SIM_CELL_MODELS) $@

# Scan shift through every chain of the routed netlist
SCAN_RESULTS ?= build/flow/results/asap7/chalkline_mmu/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_DESCRIPTION ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_DIR ?= $(SIM_WORK)/shift

scan-sim: $(SIM_WORK)/cells.v
	mkdir -p $(SCAN_DIR)
	tclsh tests/scan/gen_tb.tcl $(SCAN_DESCRIPTION) $(SCAN_NETLIST) $(SCAN_DIR)
	$(POPPY) -nospecify +incdir+$(SCAN_DIR) +define+SRAM_TEST_MODE=tb_scan_shift.dut.test_mode \
		$(SIM_WORK)/cells.v $(SIM_SRAM_MODELS) $(SCAN_NETLIST) \
		tests/scan/tb_scan_shift.sv --top tb_scan_shift 2>&1 | tee $(SCAN_DIR)/sim.log; exit $${PIPESTATUS[0]}

# The same run on a copy of the netlist with the SI nets of two flops in chain 0 swapped; it must fail
SCAN_BROKEN_DIR = $(SIM_WORK)/shift_broken

scan-sim-broken: $(SIM_WORK)/cells.v
	mkdir -p $(SCAN_BROKEN_DIR)
	tclsh tests/scan/swap_si.tcl $(SCAN_DESCRIPTION) $(SCAN_NETLIST) $(SCAN_BROKEN_DIR)/netlist.v 0 3 6
	$(MAKE) -f tools/sim.mk scan-sim SCAN_NETLIST=$(SCAN_BROKEN_DIR)/netlist.v SCAN_DIR=$(SCAN_BROKEN_DIR) \
		> $(SCAN_BROKEN_DIR)/make.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FATAL)" $(SCAN_BROKEN_DIR)/make.log | head -8; \
	if [ $$status -eq 0 ]; then echo "scan-sim-broken: the broken chain passed"; exit 1; fi; \
	echo "scan-sim-broken: the broken chain failed, as it must"

# Capture in test mode with every SRAM word and output at X, which must leave scan_out known
XPROP_DIR ?= $(SIM_WORK)/xprop
XPROP_CAPTURES ?= 2

scan-xprop: $(SIM_WORK)/cells.v
	mkdir -p $(XPROP_DIR)
	tclsh tests/scan/gen_tb.tcl $(SCAN_DESCRIPTION) $(SCAN_NETLIST) $(XPROP_DIR)
	tclsh tests/scan/gen_xprop.tcl $(SCAN_NETLIST) $(XPROP_DIR)
	$(POPPY) -nospecify +incdir+$(XPROP_DIR) +define+SRAM_TEST_MODE=tb_scan_xprop.test_mode \
		$(SIM_WORK)/cells.v $(SIM_SRAM_MODELS) $(SCAN_NETLIST) \
		tests/scan/tb_scan_xprop.sv --top tb_scan_xprop +captures=$(XPROP_CAPTURES) \
		2>&1 | tee $(XPROP_DIR)/sim.log; exit $${PIPESTATUS[0]}

# Four-state run of the RTL from unknown flops through reset
XCHECK_DIR = $(SIM_WORK)/xcheck

xcheck: $(SIM_WORK)/cells.v
	mkdir -p $(XCHECK_DIR)
	$(POPPY) $(SIM_WORK)/cells.v $(SIM_SRAM_MODELS) $(RTL_FILES) tests/xcheck/tb_xcheck.sv --top tb_xcheck \
		2>&1 | tee $(XCHECK_DIR)/sim.log; exit $${PIPESTATUS[0]}

# The same run on a copy of the RTL whose clk reset synchronizer never sees rst_n; it must fail
XCHECK_BROKEN_DIR = $(SIM_WORK)/xcheck_broken

xcheck-broken: $(SIM_WORK)/cells.v
	rm -rf $(XCHECK_BROKEN_DIR)
	mkdir -p $(XCHECK_BROKEN_DIR)
	cp $(RTL_FILES) $(XCHECK_BROKEN_DIR)/
	sed -i '/u_clk_reset_sync/,/);/s/(rst_n)/(1'"'"'b1)/' $(XCHECK_BROKEN_DIR)/chalkline_mmu.sv
	! cmp -s rtl/chalkline_mmu.sv $(XCHECK_BROKEN_DIR)/chalkline_mmu.sv
	$(POPPY) $(SIM_WORK)/cells.v $(SIM_SRAM_MODELS) $(addprefix $(XCHECK_BROKEN_DIR)/,$(notdir $(RTL_FILES))) \
		tests/xcheck/tb_xcheck.sv --top tb_xcheck > $(XCHECK_BROKEN_DIR)/sim.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|FATAL)" $(XCHECK_BROKEN_DIR)/sim.log | head -8; \
	if [ $$status -eq 0 ]; then echo "xcheck-broken: the RTL without the clk reset passed"; exit 1; fi; \
	echo "xcheck-broken: the RTL without the clk reset failed, as it must"

# Chain structure on a layout: ports, lengths, copies, lockup latches and chain ends
SCAN_LAYOUT ?= $(SCAN_RESULTS)/6_final.odb

scan-check:
	mkdir -p $(SIM_WORK)
	CHECK_LAYOUT=$(abspath $(SCAN_LAYOUT)) laypnr -exit -no_splash tests/scan/check_chains.tcl 2>&1 | \
		grep -v '^\[INFO' | tee $(SIM_WORK)/check_chains.log; exit $${PIPESTATUS[0]}
