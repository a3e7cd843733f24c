# Sign-off from a clean checkout
# The block is built as an ordinary flow: synthesis, the layout to GDS and
# the hand-off views, then the sign-off command beside the project's own
# checks on the same layout.

# The flow runs with the thread count that made the signed-off layout, since
# its placement and routing repeat exactly only at a fixed count.
SIGNOFF_PNR_THREADS := 4
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG ?= $(CONFIG)
SIGNOFF_OUT ?= build/signoff/chalkline_mmu-1.3
# make equiv-1.1 showed that release 1.2 kept 1.1's function. The repairs
# after 1.2 change the function of the register file, the memory-test
# control, the recovery sequencer and the lookup order on purpose, so it
# stays a check of tag 1.2 and is not run here.
SIGNOFF_CHECKS = scan-sim scan-xprop scan-check pnr-final-checks xcheck bench-assertions abstract-route-check abstract-pins-check

.PHONY: signoff signoff-build signoff-run signoff-checks cell-breakdown abstract-pins-check abstract-pins-check-broken

# Synthesis, the flow to GDS and the views. A view that is built but fails
# its read-back still goes to sign-off, which compares it with the committed
# one, and make signoff fails at the end.
signoff-build:
	mkdir -p build
	rm -f build/handoff.failed
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory pnr-final PNR_THREADS=$(SIGNOFF_PNR_THREADS)
	$(MAKE) --no-print-directory handoff || touch build/handoff.failed

# The sign-off command, which passes only on SIGNOFF PASS
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff.log
	@verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json); \
	echo "sign-off verdict: $$verdict"; \
	[ "$$verdict" = PASS ]

# The project's own checks on the same layout, views and netlist, each run
# even if one fails. They take four threads while the sign-off command takes
# its jobs.
signoff-checks:
	@failed=""; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PNR_THREADS=4 > build/$$check.log 2>&1 || failed="$$failed $$check"; \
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
	if [ -e build/handoff.failed ]; then echo "make signoff: the hand-off views failed their read-back"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED"; exit 1; fi; \
	echo "make signoff: sign-off passed and the project's own checks passed"

# Cells of the routed layout by the step that made them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
cell-breakdown:
	python3 scripts/cell_breakdown.py $(SYNTH_NETLIST) $(PNR_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef

# Pins of the new abstract against release 1.1's, which chip integration has
# already placed: name, direction, use and every shape must be the same
ABSTRACT_PINS_REFERENCE = views/1.1/chalkline_mmu.lef
ABSTRACT_PINS_LEF ?= $(HANDOFF_DIR)/chalkline_mmu.lef
ABSTRACT_PINS_WORK ?= build/abstract-pins

abstract-pins-check:
	python3 scripts/abstract_pins.py $(ABSTRACT_PINS_REFERENCE) $(ABSTRACT_PINS_LEF)

# The reference with axi_araddr[0] one M5 track to the right; the check must fail
abstract-pins-check-broken:
	mkdir -p $(ABSTRACT_PINS_WORK)
	sed '/^  PIN axi_araddr\[0\]$$/,/^  END axi_araddr\[0\]$$/s/RECT 358.512 0 358.536 0.4 ;/RECT 358.56 0 358.584 0.4 ;/' \
	  $(ABSTRACT_PINS_REFERENCE) > $(ABSTRACT_PINS_WORK)/moved_pin.lef
	! cmp -s $(ABSTRACT_PINS_REFERENCE) $(ABSTRACT_PINS_WORK)/moved_pin.lef
	@python3 scripts/abstract_pins.py $(ABSTRACT_PINS_REFERENCE) $(ABSTRACT_PINS_WORK)/moved_pin.lef \
	  > $(ABSTRACT_PINS_WORK)/moved_pin.log 2>&1; status=$$?; \
	cat $(ABSTRACT_PINS_WORK)/moved_pin.log; \
	if [ $$status -eq 0 ]; then echo "abstract-pins-check-broken: the moved pin passed"; exit 1; fi; \
	if ! grep -q '^FAIL abstract pins: 2 differences in 1 pin of' $(ABSTRACT_PINS_WORK)/moved_pin.log; then \
	  echo "abstract-pins-check-broken: the check did not name the one moved pin"; exit 1; fi; \
	echo "abstract-pins-check-broken: the moved pin failed, as it must"
