# Place and route: the stock flow run by laypnr on the netlist from gatesyn

PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_THREADS ?= 6
PNR_NETLIST ?= $(PNR_PROJECT)/build/synth/chalkline_mmu.v
PNR_SDC     ?= $(PNR_PROJECT)/flow/flow.sdc
PNR_WORK    ?= $(PNR_PROJECT)/build/flow
PNR_PICTURES ?= $(PNR_PROJECT)/doc/img
PNR_RESULTS  = $(PNR_WORK)/results/asap7/chalkline_mmu/base
PNR_LOGS     = $(PNR_WORK)/logs/asap7/chalkline_mmu/base

# laypnr's tree builder spends skew on data paths unless it is bounded. The
# bound keeps registers on port paths within sign-off's 30 ps of the mean.
# Its leaves aim at 37.5 ps of slew at the registers unless told otherwise,
# which gave five registers a buffer in release 1.1. At 50 ps (SS) the leaves
# drive about twice as many, within sign-off's 60 ps at the typical corner.
# At 60 ps the tree of the final netlist needed 2,015 buffers instead of
# 2,680 and hold repair 2,194 instead of 2,381 (the hold repair stops at its
# margin), with 73,061 logic cells against 74,486. A few leaves drawn on the
# lower layers end above the aim, up to 69 ps at the typical corner against
# sign-off's 60, and the routed stage splits those (flow/route_eco.tcl).
PNR_CTS_ARGS ?= -max_skew 30 -max_slew 60

# laypnr's timing repair also moves cells along late paths, and it ignores
# the copy regions when it does. Detailed placement then drags those cells
# back into their regions, up to 300 um, so the hooks' repairs move none.
# Its hold repair also padded ends that already met the margin: after global
# routing it reached the 5 ps margin at 1,691 buffers and went on to 2,906,
# which left the input ports 19 to 80 ps of hold. -hold_missed_only stopped
# it at the margin. laypnr 0.25.0 accepts the option without effect
# (LPN-0003), and its repair after global routing now ends at the margin by
# itself (+5.2 ps against 5 ps on the final netlist).
PNR_REPAIR_ARGS ?= -skip_cell_moves -hold_missed_only

# The netlist and SDC are copied in by hand and marked old (-o), so the
# flow never tries to synthesize.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_PROJECT)/flow/config.mk \
	WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
	SDC_FILE=$(PNR_SDC) \
	CTS_TOOL_ARGS="$(PNR_CTS_ARGS)" \
	REPAIR_TOOL_ARGS="$(PNR_REPAIR_ARGS)" \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-clock-insertion pnr-inputs pnr-floorplan pnr-place pnr-cts pnr-route pnr-final pnr-place-ci pnr-route-check pnr-checks pnr-final-checks pnr-check-faults pnr-picture pnr-generated pnr-clean

# A new netlist or SDC restarts the flow from synthesis import. The SDC is
# sourced from its own folder, since it finds its parts next to itself.
PNR_SDC_FILES = $(PNR_SDC) $(wildcard $(PNR_PROJECT)/constraints/*.sdc)
pnr-inputs:
	@mkdir -p $(PNR_RESULTS) $(PNR_LOGS)
	@cat $(PNR_NETLIST) $(PNR_SDC_FILES) | md5sum > $(PNR_RESULTS)/inputs.md5.new
	@if ! cmp -s $(PNR_RESULTS)/inputs.md5.new $(PNR_RESULTS)/inputs.md5; then \
	  rm -f $(PNR_RESULTS)/1_* $(PNR_RESULTS)/2_* $(PNR_RESULTS)/3_* $(PNR_RESULTS)/4_* $(PNR_RESULTS)/5_*; \
	  cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v; \
	  echo "source $(PNR_SDC)" > $(PNR_RESULTS)/1_2_yosys.sdc; \
	  mv $(PNR_RESULTS)/inputs.md5.new $(PNR_RESULTS)/inputs.md5; \
	fi

pnr-floorplan: pnr-inputs
	$(PNR_FLOW) floorplan

pnr-place: pnr-inputs
	$(PNR_FLOW) place

pnr-cts: pnr-inputs
	$(PNR_FLOW) cts

pnr-route: pnr-inputs
	$(PNR_FLOW) route

# Fill, final report, GDS, and a DEF of the final database for the open tools
pnr-final: pnr-inputs
	$(PNR_FLOW) finish
	$(call PNR_RUN,odb_to_def,6_final)

# One project script on one stage's database
PNR_RUN = $(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(2) CHECK_STAGE=$(2) \
	CHECK_LAYOUT=$(PNR_RESULTS)/$(2).odb

# CI runs the flow through detailed placement and the project's checks on it.
# On global placement the keep-out and region checks fail on cells that are
# not legal yet, and the cells that scan stitching adds have no supply nets
# until the hook before detailed placement connects them. Every check runs,
# and the target fails if any of them did.
PNR_CI_STAGE = 3_5_place_dp
PNR_CI_CHECKS = check_flow check_floorplan

pnr-place-ci: pnr-place pnr-checks

pnr-checks:
	$(call PNR_RUN,odb_to_def,$(PNR_CI_STAGE))
	@failed=""; for check in $(PNR_CI_CHECKS); do \
	  $(call PNR_RUN,$${check},$(PNR_CI_STAGE)) || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory scan-check SCAN_LAYOUT=$(PNR_RESULTS)/$(PNR_CI_STAGE).odb || failed="$$failed scan-check"; \
	if [ -n "$$failed" ]; then echo "pnr-checks failed:$$failed"; exit 1; fi

# The same checks on the routed layout, with its cell mix and clock tree.
# Every check runs, and the target fails if any of them did.
PNR_FINAL_CHECKS = check_flow check_floorplan check_cells check_clock
pnr-final-checks:
	@failed=""; for check in $(PNR_FINAL_CHECKS); do \
	  $(call PNR_RUN,$${check},6_final) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "pnr-final-checks failed:$$failed"; exit 1; fi

# Each fault must turn its check in check_floorplan from PASS on the good
# layout to FAIL on a broken copy. A fault is named with the check that must
# catch it, with underscores for spaces. max_routing_layer breaks no layout and
# runs the check on the good one with MAX_ROUTING_LAYER=M8.
PNR_FAULT_LAYOUT ?= $(PNR_RESULTS)/3_5_place_dp.odb
PNR_FAULT_WORK = $(PNR_PROJECT)/build/check-faults
PNR_FAULT_LOGS = $(PNR_FAULT_WORK)/logs/asap7/chalkline_mmu/base
PNR_FAULTS = \
	utilization:utilization \
	region_gap:region_gap \
	macro_orientation:macro_pairs_face_their_channels \
	macro_overlap:macros_legal \
	macro_keepout:macro_keep-out \
	signal_layer:no_signal_above_M7 \
	max_routing_layer:signal_layers \
	scan_enable_chain:scan_enable_tree \
	test_mode_chain:test_mode_tree

# The later WORK_HOME and NUM_CORES on the make command line win, so the
# main flow's logs stay as they are and the runs take two threads.
PNR_FAULT_FLOW = $(PNR_FLOW) WORK_HOME=$(PNR_FAULT_WORK) NUM_CORES=2
PNR_FAULT_CHECK = $(PNR_FAULT_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/check_floorplan.tcl

pnr-check-faults:
	@mkdir -p $(PNR_FAULT_WORK)
	@rm -f $(PNR_FAULT_WORK)/*.odb $(PNR_FAULT_LOGS)/*.log
	@$(PNR_FAULT_CHECK) RUN_LOG_NAME_STEM=check_floorplan_good CHECK_LAYOUT=$(PNR_FAULT_LAYOUT) > /dev/null 2>&1; \
	missed=""; \
	for item in $(PNR_FAULTS); do \
	  fault=$${item%%:*}; \
	  check=$$(echo $${item#*:} | tr _ ' '); \
	  layout=$(PNR_FAULT_WORK)/$$fault.odb; \
	  setting=""; \
	  if [ $$fault = max_routing_layer ]; then \
	    layout=$(PNR_FAULT_LAYOUT); \
	    setting=MAX_ROUTING_LAYER=M8; \
	  elif ! $(PNR_FAULT_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/tests/floorplan/break_layout.tcl RUN_LOG_NAME_STEM=break_$$fault \
	      CHECK_LAYOUT_GOOD=$(PNR_FAULT_LAYOUT) BREAK=$$fault CHECK_LAYOUT=$$layout > /dev/null 2>&1; then \
	    echo "$$fault: the broken copy was not made, see $(PNR_FAULT_LOGS)/break_$$fault.log"; \
	    missed="$$missed $$fault"; \
	    continue; \
	  fi; \
	  $(PNR_FAULT_CHECK) RUN_LOG_NAME_STEM=check_floorplan_$$fault CHECK_LAYOUT=$$layout $$setting > /dev/null 2>&1; \
	  status=$$?; \
	  log=$(PNR_FAULT_LOGS)/check_floorplan_$$fault.log; \
	  if ! grep -qs "^PASS $$check:" $(PNR_FAULT_LOGS)/check_floorplan_good.log; then \
	    echo "$$fault: '$$check' does not pass on the good layout"; \
	    missed="$$missed $$fault"; \
	  elif [ $$status -eq 0 ] || ! grep -q "^FAIL $$check:" $$log; then \
	    echo "$$fault: not caught by '$$check' (exit $$status), see $$log"; \
	    missed="$$missed $$fault"; \
	  else \
	    grep "^FAIL $$check:" $$log | cut -c 1-160 | sed "s/^/$$fault: /"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "pnr-check-faults: not caught:$$missed"; exit 1; fi; \
	echo "pnr-check-faults: every fault was caught"

# Global route of the detailed placement, for congestion only
pnr-route-check: pnr-place
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/flow/route_check.tcl RUN_LOG_NAME_STEM=route_check

# Pictures are drawn by KLayout from the final DEF, with the congestion that
# global routing left after its repair
PNR_REPORTS = $(PNR_WORK)/reports/asap7/chalkline_mmu/base
pnr-picture:
	mkdir -p $(PNR_PICTURES)
	klayout -zz -r $(PNR_PROJECT)/scripts/layout_picture.py -rd def_file=$(PNR_RESULTS)/6_final.def \
	  -rd congestion_file= -rd out_file=$(PNR_PICTURES)/layout.png
	klayout -zz -r $(PNR_PROJECT)/scripts/layout_picture.py -rd def_file=$(PNR_RESULTS)/6_final.def \
	  -rd congestion_file=$(PNR_REPORTS)/congestion_post_repair.rpt -rd out_file=$(PNR_PICTURES)/congestion.png

# Clock insertion delays of the routed layout for the integration notes,
# one corner a session
pnr-clock-insertion:
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_slow \
	  CHECK_LAYOUT=$(PNR_RESULTS)/6_final.odb CHECK_CORNER=slow
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_fast \
	  CHECK_LAYOUT=$(PNR_RESULTS)/6_final.odb CHECK_CORNER=fast
	@grep -h -E '^(clock|clk|cfg_clk|tck|FAIL) ' $(PNR_LOGS)/clock_insertion_slow.log $(PNR_LOGS)/clock_insertion_fast.log

# Generated tables that are committed
pnr-generated:
	cp $(PNR_RESULTS)/pin_order.csv $(PNR_PROJECT)/flow/pin_order.csv
	cp $(PNR_RESULTS)/power_sources.toml $(PNR_PROJECT)/flow/power_sources.toml

pnr-clean:
	rm -rf $(PNR_WORK)

# Worst setup slack of the SRAM read and write paths on a routed layout
pnr-sram-paths:
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/sram_paths.tcl RUN_LOG_NAME_STEM=sram_paths \
	  CHECK_LAYOUT=$(PNR_RESULTS)/6_final.odb
	@cat $(PNR_RESULTS)/sram_paths.txt
