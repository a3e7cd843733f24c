# Hand-off views of the routed layout for chip integration, each read back by its consumer

HANDOFF_DIR     = $(PNR_PROJECT)/build/handoff
HANDOFF_WORK    = $(PNR_PROJECT)/build/handoff-work
HANDOFF_LAYOUT  = $(PNR_RESULTS)/6_final.odb
HANDOFF_MODES   = func mbist scan_shift scan_capture
HANDOFF_CORNERS = slow fast
HANDOFF_MBIST_CORNERS = $(addprefix mbist-,$(HANDOFF_CORNERS))
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),chalkline_mmu_$(corner).lib chalkline_mmu_mbist_$(corner).lib)
HANDOFF_JOBS   ?= 3

# The kit ships no layout for its SRAMs, so their cells stay empty in the GDS
HANDOFF_NO_LAYOUT = fakeram_256x128 fakeram_256x64

# Each session runs on one thread, so HANDOFF_JOBS sessions take as many threads
HANDOFF_FLOW = $(PNR_FLOW) WORK_HOME=$(HANDOFF_WORK) NUM_CORES=1 \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_SPEF=$(PNR_RESULTS)/6_final.spef \
	HANDOFF_CONSTRAINTS=$(PNR_PROJECT)/constraints \
	HANDOFF_COMPARED=$(PNR_PROJECT)/scripts/handoff_ports.tcl
HANDOFF_RUN = $(HANDOFF_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/handoff_$(1).tcl RUN_LOG_NAME_STEM=handoff_$(2)

.PHONY: handoff handoff-build handoff-files handoff-views handoff-update \
	$(addprefix handoff-sdc-,$(HANDOFF_MODES)) $(addprefix handoff-check-sdc-,$(HANDOFF_MODES)) \
	$(addprefix handoff-liberty-,$(HANDOFF_CORNERS) $(HANDOFF_MBIST_CORNERS)) \
	$(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS) $(HANDOFF_MBIST_CORNERS)) \
	handoff-check-abstract handoff-check-gds abstract-route-check abstract-route-check-baseline

# The commit and the layout go into each SDC's header. Only the line that
# calls make runs under make -n, and it removes nothing.
handoff:
	@test -f $(HANDOFF_LAYOUT) || { echo "handoff: no routed layout $(HANDOFF_LAYOUT), run make pnr-final"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/started
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-build \
	  HANDOFF_COMMIT="$$(git -C $(PNR_PROJECT) describe --always --dirty)" \
	  HANDOFF_LAYOUT_ID="$(patsubst $(PNR_PROJECT)/%,%,$(HANDOFF_LAYOUT)) md5 $$(md5sum < $(HANDOFF_LAYOUT) | cut -c 1-32)" \
	  > $(HANDOFF_WORK)/handoff.log 2>&1; echo $$? > $(HANDOFF_WORK)/status
	@grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/handoff.log; \
	cat $(HANDOFF_WORK)/compare_*.txt 2>/dev/null; \
	echo "handoff: $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/started) )) s, log in $(HANDOFF_WORK)/handoff.log"; \
	if [ "$$(cat $(HANDOFF_WORK)/status)" != 0 ]; then grep -E 'Error|\*\*\*' $(HANDOFF_WORK)/handoff.log | head -20; echo "handoff: FAIL"; exit 1; fi; \
	(cd $(HANDOFF_DIR) && ls -1 | grep -v '^checksums' | xargs md5sum > checksums.md5); \
	ls -l $(HANDOFF_DIR); \
	echo "handoff: every view was built and read back"

handoff-build: handoff-check-gds handoff-check-abstract $(addprefix handoff-check-sdc-,$(HANDOFF_MODES)) \
	$(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS) $(HANDOFF_MBIST_CORNERS))

# GDS, parasitics and scan chains as the flow wrote them. The kit has one
# extraction model, and the final timing reads the same SPEF at both corners.
handoff-files:
	cp $(PNR_RESULTS)/6_final.gds $(HANDOFF_DIR)/chalkline_mmu.gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(PNR_RESULTS)/6_final.spef $(HANDOFF_DIR)/chalkline_mmu.$(corner).spef;)
	cp $(PNR_RESULTS)/scan_chains.txt $(HANDOFF_DIR)/scan_chains.txt

handoff-views:
	$(call HANDOFF_RUN,views,views)
	@sort $(HANDOFF_DIR)/pin_order.csv | cmp -s - <(sort $(PNR_PROJECT)/flow/pin_order.csv) \
	  && echo "PASS pin order: every pin where flow/pin_order.csv places it" \
	  || { echo "FAIL pin order: pins differ from flow/pin_order.csv"; exit 1; }

$(addprefix handoff-sdc-,$(HANDOFF_MODES)): handoff-sdc-%:
	$(call HANDOFF_RUN,sdc,sdc_$*) HANDOFF_MODE=$* HANDOFF_COMMIT="$(HANDOFF_COMMIT)" HANDOFF_LAYOUT_ID="$(HANDOFF_LAYOUT_ID)"

# Liberty abstracts of func and mbist. The scan modes have none: at the chip
# they are timed flat, with the block's crossings between the three clocks.
$(addprefix handoff-liberty-,$(HANDOFF_CORNERS)): handoff-liberty-%: handoff-sdc-func
	$(call HANDOFF_RUN,liberty,liberty_$*) HANDOFF_MODE=func HANDOFF_CORNER=$*

$(addprefix handoff-liberty-mbist-,$(HANDOFF_CORNERS)): handoff-liberty-mbist-%: handoff-sdc-mbist
	$(call HANDOFF_RUN,liberty,liberty_mbist_$*) HANDOFF_MODE=mbist HANDOFF_CORNER=$*

# Read-back by each view's consumer
$(addprefix handoff-check-sdc-,$(HANDOFF_MODES)): handoff-check-sdc-%: handoff-sdc-% handoff-views handoff-files
	$(call HANDOFF_RUN,check_sdc,check_sdc_$*) OPENROAD_EXE=$$(command -v sta) HANDOFF_MODE=$*

$(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)): handoff-check-liberty-%: handoff-liberty-% handoff-views
	$(call HANDOFF_RUN,check_liberty,check_liberty_$*) OPENROAD_EXE=$$(command -v sta) HANDOFF_MODE=func HANDOFF_CORNER=$*

$(addprefix handoff-check-liberty-mbist-,$(HANDOFF_CORNERS)): handoff-check-liberty-mbist-%: handoff-liberty-mbist-% handoff-views
	$(call HANDOFF_RUN,check_liberty,check_liberty_mbist_$*) OPENROAD_EXE=$$(command -v sta) HANDOFF_MODE=mbist HANDOFF_CORNER=$*

handoff-check-abstract: handoff-views $(addprefix handoff-liberty-,$(HANDOFF_CORNERS) $(HANDOFF_MBIST_CORNERS))
	$(call HANDOFF_RUN,check_abstract,check_abstract) OPENROAD_EXE=$$(command -v openroad)

handoff-check-gds: handoff-files
	set -o pipefail; klayout -zz -r $(PNR_PROJECT)/scripts/handoff_check_gds.py -rd gds=$(HANDOFF_DIR)/chalkline_mmu.gds \
	  -rd top=chalkline_mmu -rd die="$(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(PNR_PROJECT)/flow/config.mk))" \
	  -rd no_layout="$(HANDOFF_NO_LAYOUT)" 2>&1 | tee $(HANDOFF_WORK)/check_gds.log

# The abstracts that chip integration reads first are committed
handoff-update:
	mkdir -p $(PNR_PROJECT)/views
	cp $(HANDOFF_DIR)/chalkline_mmu.lef $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LIBERTY)) $(PNR_PROJECT)/views/

# Skew that the scan modes' margins allow between the clk, cfg_clk and tck
# pins, for the integration notes: one session for each scan mode and corner
HANDOFF_SKEW_DIR ?= $(PNR_PROJECT)/build/scan-skew
HANDOFF_SKEW_RUNS = $(foreach mode,scan_shift scan_capture,$(foreach corner,$(HANDOFF_CORNERS),$(mode)-$(corner)))

.PHONY: handoff-skew handoff-skew-runs $(addprefix handoff-skew-,$(HANDOFF_SKEW_RUNS))

handoff-skew:
	rm -rf $(HANDOFF_SKEW_DIR)
	mkdir -p $(HANDOFF_SKEW_DIR)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-skew-runs
	tclsh $(PNR_PROJECT)/scripts/scan_skew_table.tcl $(HANDOFF_SKEW_DIR)/skew.txt \
	  $(foreach run,$(HANDOFF_SKEW_RUNS),$(HANDOFF_SKEW_DIR)/skew_$(subst -,_,$(run)).txt)

handoff-skew-runs: $(addprefix handoff-skew-,$(HANDOFF_SKEW_RUNS))

$(addprefix handoff-skew-,$(HANDOFF_SKEW_RUNS)): handoff-skew-%:
	$(PNR_FLOW) WORK_HOME=$(HANDOFF_SKEW_DIR) NUM_CORES=1 run RUN_SCRIPT=$(PNR_PROJECT)/scripts/scan_skew.tcl \
	  RUN_LOG_NAME_STEM=skew_$(subst -,_,$*) SKEW_MODE=$(firstword $(subst -, ,$*)) SKEW_CORNER=$(lastword $(subst -, ,$*)) \
	  SKEW_DIR=$(HANDOFF_SKEW_DIR) SKEW_LAYOUT=$(HANDOFF_LAYOUT) SKEW_SPEF=$(PNR_RESULTS)/6_final.spef \
	  SKEW_CONSTRAINTS=$(PNR_PROJECT)/constraints

# A top of four instances of the LEF abstract, routed by laypnr on
# ABSTRACT_THREADS threads. laypnr takes an obstruction over a pin for part
# of the pin and routes the 1.0 abstract without a violation, so the check
# fails that abstract on the clearance at its pins. The baseline target
# passes only when the check fails on the abstract of ABSTRACT_BASELINE.
ABSTRACT_LEF      ?= $(HANDOFF_DIR)/chalkline_mmu.lef
ABSTRACT_WORK     ?= $(HANDOFF_WORK)/abstract
ABSTRACT_THREADS  ?= 4
ABSTRACT_BASELINE ?= 1.0
ABSTRACT_RUN = $(PNR_FLOW) WORK_HOME=$(1) NUM_CORES=$(ABSTRACT_THREADS) \
	ABSTRACT_LEF=$(2) run RUN_SCRIPT=$(PNR_PROJECT)/tests/abstract/route_top.tcl RUN_LOG_NAME_STEM=abstract_route

abstract-route-check:
	@test -f $(ABSTRACT_LEF) || { echo "abstract-route-check: no abstract $(ABSTRACT_LEF), run make handoff-views"; exit 1; }
	rm -rf $(ABSTRACT_WORK)
	$(call ABSTRACT_RUN,$(ABSTRACT_WORK),$(abspath $(ABSTRACT_LEF)))

abstract-route-check-baseline:
	rm -rf $(ABSTRACT_WORK)-baseline
	mkdir -p $(ABSTRACT_WORK)-baseline
	git -C $(PNR_PROJECT) show $(ABSTRACT_BASELINE):views/chalkline_mmu.lef > $(ABSTRACT_WORK)-baseline/chalkline_mmu.lef
	@$(call ABSTRACT_RUN,$(ABSTRACT_WORK)-baseline,$(ABSTRACT_WORK)-baseline/chalkline_mmu.lef) \
	  > $(ABSTRACT_WORK)-baseline/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(ABSTRACT_WORK)-baseline/check.log; \
	if [ $$status = 0 ]; then echo "FAIL baseline: the check passed the $(ABSTRACT_BASELINE) abstract"; exit 1; fi; \
	if ! grep -q '^FAIL ' $(ABSTRACT_WORK)-baseline/check.log; then \
	  echo "FAIL baseline: the check stopped before its results, see $(ABSTRACT_WORK)-baseline/check.log"; exit 1; fi; \
	echo "PASS baseline: the check failed the $(ABSTRACT_BASELINE) abstract"
