# Release 1.1 ECO: synthesis of the patched RTL, and the netlist update of
# release 1.0's routed database by laypnr, as a flow variant of its own
# Included by the top Makefile after tools/pnr.mk and mk/eco.mk.

ECO_SYNTH_DIR     = build/eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/chalkline_mmu.v
ECO_REFERENCE     = $(ECO_SYNTH_DIR)/chalkline_mmu_reference.v
ECO_RTL_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_NETLIST_DIR   = build/eco/netlist
ECO_VARIANT       = eco
ECO_RESULTS       = $(PNR_WORK)/results/asap7/chalkline_mmu/$(ECO_VARIANT)
ECO_LOGS          = $(PNR_WORK)/logs/asap7/chalkline_mmu/$(ECO_VARIANT)
ECO_FLOW          = $(PNR_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

# Release 1.0's routed database before fill, where the ECO starts
ECO_START_STAGE   = 5_2_route

.PHONY: eco-synth eco-start eco-netlist eco-layout eco-final eco

# Synthesis of the patched sources with release 1.0's script, and the
# reference netlist for sign-off's equivalence check: the same netlist with
# the released cones that the ECO keeps, from release 1.0's synthesis
eco-synth: eco-source
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1
	test -s $(ECO_SYNTH_NETLIST)
	grep -E '^(cells|registers|area)' $(ECO_SYNTH_DIR)/results.txt
	python3 scripts/eco_splice_cone.py $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_REFERENCE) $(ECO_KEPT_CONES)

# DEF of the start for the frozen check, and its connections for the netlist
eco-start:
	$(call PNR_RUN,odb_to_def,$(ECO_START_STAGE))
	mkdir -p $(ECO_NETLIST_DIR)
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/eco_dump.tcl RUN_LOG_NAME_STEM=eco_dump \
	  CHECK_LAYOUT=$(PNR_RESULTS)/$(ECO_START_STAGE).odb ECO_CONNECTIONS=$(PNR_PROJECT)/$(ECO_NETLIST_DIR)/layout_connections.txt

# The new netlist with the released layout's scan structure
eco-netlist:
	python3 scripts/eco_netlist.py $(ECO_SYNTH_NETLIST) $(ECO_NETLIST_DIR)/layout_connections.txt \
	  $(ECO_NETLIST_DIR)/chalkline_mmu.v $(ECO_NETLIST_DIR)/report.txt $(ECO_KEPT_CONES)

# The ECO stage on the released database, then fill, the final report and GDS
ECO_KEPT_FILES = 1_2_yosys.v 1_2_yosys.sdc 5_1_grt.sdc pin_order.csv power_sources.toml scan_chains.txt
eco-layout:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(PNR_WORK)/reports/asap7/chalkline_mmu/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(addprefix $(PNR_RESULTS)/,$(ECO_KEPT_FILES)) $(ECO_RESULTS)/
	$(ECO_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_START=$(PNR_RESULTS)/$(ECO_START_STAGE).odb \
	  ECO_NETLIST=$(PNR_PROJECT)/$(ECO_NETLIST_DIR)/chalkline_mmu.v \
	  ECO_UPDATE_TCL=$(PNR_PROJECT)/tools/eco_update.tcl
	python3 scripts/eco_scan_chains.py $(PNR_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_insertions.txt \
	  $(ECO_RESULTS)/scan_chains.txt
	$(ECO_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(ECO_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/odb_to_def.tcl RUN_LOG_NAME_STEM=odb_to_def_6_final CHECK_STAGE=6_final

# 1.0's database from its own sources, then the ECO
eco: pnr-final
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-start
	$(MAKE) --no-print-directory eco-netlist
	$(MAKE) --no-print-directory eco-layout

# Functional mode of the ECO against release 1.0: both routed netlists with
# scan_en and test_mode at 0 and the register file's registers cut. The
# checker refuses paths through the build link and inputs in its own folder.
ECO_EQUIV_DIR ?= $(realpath build)/eco/equiv
ECO_EQUIV_WALL_S ?= 3600
ECO_CUT = u_reg_file.
ECO_EQUIV_TEST_MODE ?= 0
.PHONY: eco-equiv
eco-equiv:
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	python3 scripts/eco_cut.py $(PNR_RESULTS)/6_final.v $(ECO_EQUIV_DIR)/in/golden.v $(ECO_EQUIV_DIR)/golden_cut.txt $(ECO_CUT)
	python3 scripts/eco_cut.py $(ECO_RESULTS)/6_final.v $(ECO_EQUIV_DIR)/in/net.v $(ECO_EQUIV_DIR)/net_cut.txt \
	  --ports $(ECO_EQUIV_DIR)/golden_cut.txt $(ECO_CUT)
	python3 scripts/eco_cut.py $(PNR_RESULTS)/6_final.v $(ECO_EQUIV_DIR)/in/golden.v $(ECO_EQUIV_DIR)/golden_cut.txt \
	  --ports $(ECO_EQUIV_DIR)/net_cut.txt $(ECO_CUT)
	python3 tools/eqcheck/eco_job.py $(ECO_EQUIV_DIR) $(ECO_EQUIV_WALL_S) $(ECO_EQUIV_TEST_MODE) $(SS_LIBS) $(RAM_LIBS)
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -5 equiv.log; echo "equivalence exit $$status"; exit $$status

# The reference netlist of the ECO's sign-off against the patched RTL, as
# make equiv checks release 1.0's synthesis
.PHONY: eco-equiv-reference
eco-equiv-reference:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_REFERENCE) EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages \
	  RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(realpath build)/eco/equiv-reference
