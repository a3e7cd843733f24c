# Power by mode and the IR split of a routed layout, for the integration notes
# Poppy simulates the routed netlist in mbist and scan_shift, laypnr reads each
# dump into a power analysis at TT, and the tables take func and the IR drop
# from the sign-off report of the same layout.

POWER_RESULTS     ?= $(PNR_RESULTS)
POWER_LAYOUT      ?= $(POWER_RESULTS)/6_final.odb
POWER_DEF         ?= $(POWER_RESULTS)/6_final.def
POWER_NETLIST     ?= $(POWER_RESULTS)/6_final.v
POWER_SPEF        ?= $(POWER_RESULTS)/6_final.spef
POWER_CHAINS      ?= $(POWER_RESULTS)/scan_chains.txt
POWER_REPORT      ?= $(PNR_PROJECT)/$(SIGNOFF_OUT)/report.json
POWER_LIMITS      ?= $(PNR_PROJECT)/signoff/chalkline_mmu.limits.toml
POWER_SRAM_MODELS ?= $(addprefix $(PNR_PROJECT)/,$(SIM_SRAM_MODELS))
POWER_DIR         ?= $(PNR_PROJECT)/build/power
POWER_THREADS     ?= 4

POWER_SIM_OPTIONS ?=

POWER_POPPY = poppy sim --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) -nospecify $(POWER_SIM_OPTIONS)

# One thread a session; the two sessions may run side by side
POWER_FLOW = $(PNR_FLOW) WORK_HOME=$(POWER_DIR)/flow NUM_CORES=1 \
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) \
	POWER_CONSTRAINTS=$(PNR_PROJECT)/constraints

.PHONY: power power-sim-mbist power-sim-scan-shift power-mbist power-scan-shift power-tables

power: power-mbist power-scan-shift
	$(MAKE) --no-print-directory power-tables

$(POWER_DIR)/cells.v: $(PNR_PROJECT)/tests/scan/cell_models.tcl
	mkdir -p $(POWER_DIR)
	tclsh $< $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# March C- through the TAP, 2,000 clk cycles dumped from 100 cycles after the start
power-sim-mbist: $(POWER_DIR)/cells.v
	rm -rf $(POWER_DIR)/mbist
	mkdir -p $(POWER_DIR)/mbist
	cd $(POWER_DIR)/mbist && $(POWER_POPPY) $(POWER_DIR)/cells.v $(POWER_SRAM_MODELS) $(POWER_NETLIST) \
	  $(PNR_PROJECT)/scripts/power_mbist_tb.sv --top power_mbist_tb > sim.log 2>&1; \
	  status=$$?; tail -n 8 sim.log; exit $$status

# 256 shifts of random patterns through all 20 chains at 100 MHz, after the chains have filled
power-sim-scan-shift: $(POWER_DIR)/cells.v
	rm -rf $(POWER_DIR)/scan_shift
	mkdir -p $(POWER_DIR)/scan_shift
	tclsh $(PNR_PROJECT)/tests/scan/gen_tb.tcl $(POWER_CHAINS) $(POWER_NETLIST) $(POWER_DIR)/scan_shift
	cd $(POWER_DIR)/scan_shift && $(POWER_POPPY) +incdir+$(POWER_DIR)/scan_shift $(POWER_DIR)/cells.v \
	  $(POWER_SRAM_MODELS) $(POWER_NETLIST) $(PNR_PROJECT)/scripts/power_shift_tb.sv --top power_shift_tb > sim.log 2>&1; \
	  status=$$?; tail -n 8 sim.log; exit $$status

# Each dump into a power analysis of the layout at TT with the mode's constraints
power-mbist: power-sim-mbist
	$(POWER_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/power_mode.tcl RUN_LOG_NAME_STEM=power_mbist \
	  POWER_MODE=mbist POWER_SCOPE=power_mbist_tb/dut

power-scan-shift: power-sim-scan-shift
	$(POWER_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/power_mode.tcl RUN_LOG_NAME_STEM=power_scan_shift \
	  POWER_MODE=scan_shift POWER_SCOPE=power_shift_tb/dut

# Tables from the two analyses and the sign-off report, without running anything again
power-tables:
	python3 $(PNR_PROJECT)/scripts/power_tables.py --report $(POWER_REPORT) --def $(POWER_DEF) --limits $(POWER_LIMITS) \
	  --mode mbist=$(POWER_DIR)/mbist/power.json --mode scan_shift=$(POWER_DIR)/scan_shift/power.json \
	  --out $(POWER_DIR)/power_tables.rst
