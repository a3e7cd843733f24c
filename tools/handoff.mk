# Hand-off views of the routed layout for chip integration, each read back by its consumer

HANDOFF_DIR     = $(PNR_PROJECT)/build/handoff
HANDOFF_WORK    = $(PNR_PROJECT)/build/handoff-work
HANDOFF_LAYOUT  = $(PNR_RESULTS)/6_final.odb
HANDOFF_MODES   = func mbist scan_shift scan_capture
HANDOFF_CORNERS = slow fast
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
	$(addprefix handoff-liberty-,$(HANDOFF_CORNERS)) $(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)) \
	handoff-check-abstract handoff-check-gds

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

handoff-build: handoff-check-gds handoff-check-abstract \
	$(addprefix handoff-check-sdc-,$(HANDOFF_MODES)) $(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS))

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

$(addprefix handoff-liberty-,$(HANDOFF_CORNERS)): handoff-liberty-%: handoff-sdc-func
	$(call HANDOFF_RUN,liberty,liberty_$*) HANDOFF_CORNER=$*

# Read-back by each view's consumer
$(addprefix handoff-check-sdc-,$(HANDOFF_MODES)): handoff-check-sdc-%: handoff-sdc-% handoff-views handoff-files
	$(call HANDOFF_RUN,check_sdc,check_sdc_$*) OPENROAD_EXE=$$(command -v sta) HANDOFF_MODE=$*

$(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)): handoff-check-liberty-%: handoff-liberty-% handoff-views
	$(call HANDOFF_RUN,check_liberty,check_liberty_$*) OPENROAD_EXE=$$(command -v sta) HANDOFF_CORNER=$*

handoff-check-abstract: handoff-views $(addprefix handoff-liberty-,$(HANDOFF_CORNERS))
	$(call HANDOFF_RUN,check_abstract,check_abstract) OPENROAD_EXE=$$(command -v openroad)

handoff-check-gds: handoff-files
	set -o pipefail; klayout -zz -r $(PNR_PROJECT)/scripts/handoff_check_gds.py -rd gds=$(HANDOFF_DIR)/chalkline_mmu.gds \
	  -rd top=chalkline_mmu -rd die="$(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(PNR_PROJECT)/flow/config.mk))" \
	  -rd no_layout="$(HANDOFF_NO_LAYOUT)" 2>&1 | tee $(HANDOFF_WORK)/check_gds.log

# The abstracts that chip integration reads first are committed
handoff-update:
	mkdir -p $(PNR_PROJECT)/views
	cp $(HANDOFF_DIR)/chalkline_mmu.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chalkline_mmu_$(corner).lib) $(PNR_PROJECT)/views/
