# Synthesis, trial counts, synthesis timing and equivalence
# Included by the top Makefile from the project root.

SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/chalkline_mmu.v

# Sources in design.json order, or the package first and the rest of rtl/ until design.json exists
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
	echo rtl/chalkline_pkg.sv $(filter-out rtl/chalkline_pkg.sv,$(sort $(wildcard rtl/*.sv))))

SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc)

# Slow-corner Liberty, as the synthesis script reads it
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF AO OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
RAM_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

.PHONY: synth synth-trial synth-timing equiv equiv-placed

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# Trial counts over the micro-TLB size; the parameter is overridden here only
TRIAL_ENTRIES ?= 6 8 10 12

synth-trial:
	for entries in $(TRIAL_ENTRIES); do \
		mkdir -p build/synth_trial/$$entries; \
		SYNTH_DIR=build/synth_trial/$$entries UTLB_ENTRIES=$$entries RTL_FILES="$(RTL_FILES)" \
			gatesyn tools/synth.tcl > build/synth_trial/$$entries/synth.log 2>&1 || exit 1; \
		echo "UTLB_ENTRIES=$$entries $$(grep '^cells\|^registers\|^area\|^worst' build/synth_trial/$$entries/results.txt | tr '\n' ' ')"; \
	done

# Worst setup paths at the slow corner with ideal clocks
synth-timing: $(SYNTH_NETLIST)
	NETLIST=$(SYNTH_NETLIST) MODE=func sta -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing.log 2>&1
	cat $(SYNTH_DIR)/timing_func/worst20.txt

# Equivalence of a netlist with the RTL
# The checker refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level down.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(realpath build)/equiv
EQUIV_WALL_S ?= 1800

# The netlist whose age is held against the RTL
EQUIV_SOURCE ?= $(EQUIV_NETLIST)

# A placed netlist has stitched chains: scan_out is then left out of the comparison and scan_en held at 0
EQUIV_SCAN ?= 0
EQUIV_REMOVE = $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out)

equiv: $(EQUIV_NETLIST)
	@newer="$$(find $(RTL_FILES) -newer $(EQUIV_SOURCE))"; if [ -n "$$newer" ]; then \
		echo "RTL changed after the netlist was written: $$newer"; exit 1; fi
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top chalkline_mmu $(addprefix --lib ,$(SS_LIBS) $(RAM_LIBS)) $(EQUIV_REMOVE) \
		--findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	python3 tools/eqcheck/job.py $(EQUIV_DIR) $(EQUIV_NETLIST) $(EQUIV_SCAN) $(EQUIV_WALL_S) $(SS_LIBS) $(RAM_LIBS)
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; \
		tail -5 equiv.log; echo "equivalence exit $$status"; exit $$status

# Detailed placement, the last stage of the CI flow, against the RTL. The
# placement must come from the present netlist, whose synthesis stages then
# guide the search.
EQUIV_PLACED_STAGE ?= $(PNR_CI_STAGE)

equiv-placed:
	@cmp -s $(PNR_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST) || { \
		echo "$(PNR_RESULTS) was not placed from $(SYNTH_NETLIST)"; exit 1; }
	@test $(PNR_RESULTS)/$(EQUIV_PLACED_STAGE).odb -nt $(PNR_RESULTS)/1_2_yosys.v || { \
		echo "$(EQUIV_PLACED_STAGE).odb is older than the netlist it was placed from"; exit 1; }
	$(call PNR_RUN,odb_to_verilog,$(EQUIV_PLACED_STAGE))
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_RESULTS)/$(EQUIV_PLACED_STAGE).v \
		EQUIV_SOURCE=$(SYNTH_NETLIST) EQUIV_SCAN=1 EQUIV_DIR=$(realpath build)/equiv_placed
