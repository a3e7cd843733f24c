# chalkline-MMU build: RTL checks, synthesis, layout and sign-off
# Tool command lines live in tools/*.mk; this file only names the steps.

SHELL := /bin/bash
CONFIG := signoff/chalkline_mmu.toml

.PHONY: all bench synth place ci early signoff model clean handoff

all: place

include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/sim.mk
include tools/power.mk
-include mk/model.mk
include mk/signoff.mk

# Testbench on the RTL, as sign-off runs it
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# Flow through detailed placement, with the project's flow, floorplan and scan chain checks
place: synth
	$(MAKE) pnr-place-ci

# Constraints and taps on the placed layout
early: place
	signoff run $(CONFIG) --early $(PNR_RESULTS)/$(PNR_CI_STAGE).def --out build/signoff-early

ci:
	bash .ci/run

clean:
	rm -rf build/*

# Share of SLVT cells in the placed layout
check-cells:
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_cells.tcl CHECK_LAYOUT=$(PNR_RESULTS)/3_5_place_dp.odb RUN_LOG_NAME_STEM=check_cells
