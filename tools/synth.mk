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

.PHONY: synth synth-trial synth-timing equiv equiv-placed equiv-1.1 equiv-1.1-broken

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
EQUIV_CLOCK_GATES ?= as_cells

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
	python3 tools/eqcheck/job.py $(EQUIV_DIR) $(EQUIV_NETLIST) $(EQUIV_SCAN) $(EQUIV_WALL_S) $(SS_LIBS) $(RAM_LIBS) \
		--clock-gates $(EQUIV_CLOCK_GATES)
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

# Release 1.1's function against this synthesis, with scan_en and test_mode at 0,
# as a chain of two steps. The netlist is proved against the present RTL by the job
# of equiv. Then every module whose RTL differs from that of the commit that folded
# in 1.1's patches is synthesized alone, and the unit netlist is paired register by
# register with the 1.1 module and with the present one. The top differs only by
# the scan_en wires to its modules and is not run alone, because its reset bypass
# does not meet the plain controls that pairing needs.
EQUIV_11_COMMIT ?= 73582f8
EQUIV_11_DIR ?= $(realpath build)/equiv-1.1
EQUIV_11_SOURCE = $(EQUIV_11_DIR)/source
EQUIV_11_UNIT_WALL_S ?= 600

# Modules with the parameters that chalkline_mmu gives them (UTLB_ENTRIES is 6). The
# delay line is the same for every bit, so four bits, two of them cleared by a flush,
# stand for its 1,000-odd.
EQUIV_11_UNITS ?= axi_read_port inv_sequencer lockstep_recovery mbist_ctrl port_queue reg_file \
	sram_256x128 sram_256x64 utlb:ENTRIES=6 mmu_core:UTLB_ENTRIES=6 lockstep_delay:WIDTH=4,CLEAR_MASK=5

equiv-1.1: $(SYNTH_NETLIST)
	@newer="$$(find $(RTL_FILES) -newer $(SYNTH_NETLIST))"; if [ -n "$$newer" ]; then \
		echo "RTL changed after the netlist was written: $$newer"; exit 1; fi
	rm -rf $(EQUIV_11_DIR)
	mkdir -p $(EQUIV_11_SOURCE)
	git archive $(EQUIV_11_COMMIT) rtl design.json | tar -x -C $(EQUIV_11_SOURCE)
	@for file in $(RTL_FILES); do module=$$(basename $$file .sv); \
		if ! cmp -s $$file $(EQUIV_11_SOURCE)/rtl/$$module.sv && [ $$module != chalkline_mmu ] && \
			! echo " $(EQUIV_11_UNITS) " | grep -q " $$module[ :]"; then \
			echo "$$file differs from $(EQUIV_11_COMMIT) and is in no unit of EQUIV_11_UNITS"; exit 1; fi; done
	@$(MAKE) --no-print-directory equiv EQUIV_DIR=$(EQUIV_11_DIR)/netlist > $(EQUIV_11_DIR)/netlist.log 2>&1; made=$$?; \
		echo "netlist against the present RTL:"; \
		python3 tools/eqcheck/summary.py $(EQUIV_11_DIR)/netlist/equiv.json; status=$$?; \
		[ $$made -eq 0 ] || [ $$status -ne 0 ] || status=1; \
		failed=0; for unit in $(EQUIV_11_UNITS); do \
			RTL_FILES="$(RTL_FILES)" tools/eqcheck/unit.sh $(EQUIV_11_DIR)/units/$${unit%%:*} $(EQUIV_11_SOURCE) $$unit \
				$(EQUIV_11_UNIT_WALL_S) $(SS_LIBS) $(RAM_LIBS) || failed=$$?; \
		done; \
		[ $$status -ne 0 ] || status=$$failed; \
		echo "equivalence with $(EQUIV_11_COMMIT): exit $$status"; exit $$status

# The same check on a copy of the netlist whose AND gate at cfg_rdata[3] is
# an OR gate. It must end with exit 1, not equivalent.
EQUIV_11_BROKEN_DIR ?= $(realpath build)/equiv-1.1-broken

equiv-1.1-broken: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_11_BROKEN_DIR)
	mkdir -p $(EQUIV_11_BROKEN_DIR)/synth
	perl -0777 -pe 's/AND2x2_ASAP7_75t_R(\s+\S+\s*\(\s*\.Y\(cfg_rdata\[3\]\))/OR2x2_ASAP7_75t_R$$1/' \
		$(SYNTH_NETLIST) > $(EQUIV_11_BROKEN_DIR)/synth/chalkline_mmu.v
	@! cmp -s $(SYNTH_NETLIST) $(EQUIV_11_BROKEN_DIR)/synth/chalkline_mmu.v || { \
		echo "equiv-1.1-broken: no AND2x2 drives cfg_rdata[3], so no broken copy was made"; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_11_BROKEN_DIR)/synth/stages
	@$(MAKE) --no-print-directory equiv-1.1 SYNTH_DIR=$(EQUIV_11_BROKEN_DIR)/synth \
		EQUIV_11_DIR=$(EQUIV_11_BROKEN_DIR)/run > $(EQUIV_11_BROKEN_DIR)/make.log 2>&1; status=$$?; \
	grep -E '^(verdict|open|difference|FAIL|PASS)' $(EQUIV_11_BROKEN_DIR)/make.log | cut -c 1-300 | head -8; \
	if [ $$status -eq 0 ]; then echo "equiv-1.1-broken: the broken netlist passed"; exit 1; fi; \
	if ! grep -q '^verdict NOT-EQUIVALENT (exit 1)' $(EQUIV_11_BROKEN_DIR)/make.log; then \
		echo "equiv-1.1-broken: the run found no difference (exit $$status)"; exit 1; fi; \
	echo "equiv-1.1-broken: the broken netlist was found not equivalent, as it must be"
