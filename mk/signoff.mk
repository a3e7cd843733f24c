# Sign-off from a clean checkout
# Release 1.1: release 1.0's database is rebuilt from its own sources and
# checked against the released DEF, the ECO is made on it, the views are
# built from the ECO layout, and the ECO configuration's sign-off runs beside
# the project's own scripts on the same layout.

# The flow runs with the thread count that made the signed-off layout, since
# its placement and routing repeat exactly only at a fixed count.
SIGNOFF_PNR_THREADS := 6
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= $(ECO_CONFIG)
SIGNOFF_OUT ?= build/signoff/chalkline_mmu-1.1
SIGNOFF_CHECKS = eco-scan-sim eco-scan-xprop eco-scan-check eco-final-checks eco-xcheck eco-equiv eco-equiv-reference abstract-route-check

.PHONY: signoff signoff-build signoff-run signoff-checks cell-breakdown

# Synthesis and the flow to GDS of release 1.0, the ECO, and the views
signoff-build:
	mkdir -p build
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory pnr-final PNR_THREADS=$(SIGNOFF_PNR_THREADS)
	$(MAKE) --no-print-directory eco-release-check
	$(MAKE) --no-print-directory eco PNR_THREADS=$(SIGNOFF_PNR_THREADS)
	$(MAKE) --no-print-directory eco-handoff

# The sign-off command, which passes only on SIGNOFF PASS
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff.log
	@verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json); \
	echo "sign-off verdict: $$verdict"; \
	[ "$$verdict" = PASS ]

# The project's own scripts on the same layout, each run even if one fails.
# They take four threads while the sign-off command takes its jobs.
signoff-checks:
	@failed=""; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PNR_THREADS=4 ABSTRACT_LEF=$(ECO_HANDOFF_DIR)/chalkline_mmu.lef \
	    ABSTRACT_WORK=$(PNR_PROJECT)/build/eco/abstract > build/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -3 build/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(SIGNOFF_CHECKS)"

signoff: signoff-build
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks > build/signoff-checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$checks || status=1; \
	cat build/signoff-checks.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED"; exit 1; fi; \
	echo "make signoff: sign-off passed and the project's own scripts passed"

# Cells of the routed layout by the step that made them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
cell-breakdown:
	python3 scripts/cell_breakdown.py $(SYNTH_NETLIST) $(PNR_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef
