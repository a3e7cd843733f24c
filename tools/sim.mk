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

.PHONY: scan-sim scan-sim-broken scan-xprop scan-check xcheck xcheck-broken bench-assertions bench-assertions-broken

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

# The bench runs whose cases reach the design's ordering assertions (MBIST
# status before done, register-port data stable at a load), in Poppy, which
# checks concurrent assertions; the sign-off command's bench build leaves
# them out
BENCH_ASSERT_DIR = $(SIM_WORK)/bench-assertions
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_ASSERT_RUNS = $(shell python3 -c 'import json; print("\n".join(p.replace(" ", "@") for p in json.load(open("design.json"))["bench"]["plusargs"] if "mbist" in p or "resets" in p))')

bench-assertions: $(SIM_WORK)/cells.v
	mkdir -p $(BENCH_ASSERT_DIR)
	@failed=0; for run in $(BENCH_ASSERT_RUNS); do \
		name=$$(echo $$run | sed 's/@.*//; s/[^a-z=]//g'); \
		$(POPPY) --timescale 1ns/1ps -DSRAM_TEST_MODE=chalkline_mmu.test_mode $(SIM_WORK)/cells.v $(SIM_SRAM_MODELS) \
			$(RTL_FILES) $(BENCH_FILES) --top tb_chalkline_mmu $$(echo $$run | tr '@' ' ') +period_ns=1.25 \
			> $(BENCH_ASSERT_DIR)/$$name.log 2>&1; status=$$?; \
		last=$$(grep -v '^\s*$$' $(BENCH_ASSERT_DIR)/$$name.log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $$name"; \
		else echo "FAIL $$name (exit $$status): $$last"; failed=1; fi; \
	done; exit $$failed

# The mbist run on a copy of the RTL whose done rises with the last fail
# update; its assertion must fail
BENCH_ASSERT_BROKEN_DIR = $(SIM_WORK)/bench-assertions-broken

bench-assertions-broken: $(SIM_WORK)/cells.v
	rm -rf $(BENCH_ASSERT_BROKEN_DIR)
	mkdir -p $(BENCH_ASSERT_BROKEN_DIR)
	cp $(RTL_FILES) $(BENCH_ASSERT_BROKEN_DIR)/
	sed -i "s/drain <= 3'd5;/drain <= 3'd3;/" $(BENCH_ASSERT_BROKEN_DIR)/mbist_ctrl.sv
	! cmp -s rtl/mbist_ctrl.sv $(BENCH_ASSERT_BROKEN_DIR)/mbist_ctrl.sv
	@run=$$(echo "$(BENCH_ASSERT_RUNS)" | tr ' ' '\n' | grep mbist | tr '@' ' '); \
	$(POPPY) --timescale 1ns/1ps -DSRAM_TEST_MODE=chalkline_mmu.test_mode $(SIM_WORK)/cells.v $(SIM_SRAM_MODELS) \
		$(addprefix $(BENCH_ASSERT_BROKEN_DIR)/,$(notdir $(RTL_FILES))) $(BENCH_FILES) --top tb_chalkline_mmu $$run +period_ns=1.25 \
		> $(BENCH_ASSERT_BROKEN_DIR)/mbist.log 2>&1; status=$$?; \
	grep -m1 -A1 "assertion failed" $(BENCH_ASSERT_BROKEN_DIR)/mbist.log; \
	if [ $$status -eq 0 ]; then echo "bench-assertions-broken: the RTL with done beside the last fail passed"; exit 1; fi; \
	echo "bench-assertions-broken: the RTL with done beside the last fail failed, as it must"
