# Release 1.1: the ECO on the routed database of release 1.0

ECO_CONFIG  = signoff/chalkline_mmu_eco.toml
ECO_SRC     = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-bench

# Endpoints whose released cone the ECO netlist keeps. The netlist update's
# solver gives up on the error pair's compare tree, some 3,300 cells under
# each rail, although neither change touches it, and would rebuild it in the
# new synthesis's form, which routed 190 ps slower. Given the released
# cells under their names, it keeps them. Sign-off's equivalence search
# cannot prove the two forms of that parity tree equal either (both points
# were left undecided), so its reference is the new synthesis with the same
# cones taken from release 1.0's synthesis (scripts/eco_splice_cone.py), and
# the equivalence checker proves that reference against the patched RTL
# (make eco-equiv-reference).
ECO_KEPT_CONES = 'u_compare.err_pair[0]$$_SDFF_PP0_/D' 'u_compare.err_pair[1]$$_SDFF_PP1_/D'

# The released rtl/, tb/ and model/ stay as they are. The patches, in the
# order of their names, are applied to a copy.
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Testbench of the patched RTL, as CI runs it
ECO_BENCH_OUT ?= build/signoff-eco-bench
ECO_BENCH_JOBS ?= 4
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(ECO_BENCH_JOBS) --out $(ECO_BENCH_OUT)

# Release 1.0's routed database, rebuilt from its own sources, must be the
# released one: the DEF of runs/018-release-1.0.rst, byte for byte
RELEASE_DEF_MD5 = 39d04c0eaafed2fd3db11806b70bb46a

.PHONY: eco-release-check eco-handoff eco-scan-sim eco-scan-xprop eco-scan-check eco-final-checks eco-xcheck

eco-release-check:
	@sum=$$(md5sum < $(PNR_RESULTS)/6_final.def | cut -c 1-32); \
	if [ "$$sum" = $(RELEASE_DEF_MD5) ]; then echo "PASS release 1.0 database: 6_final.def md5 $$sum"; \
	else echo "FAIL release 1.0 database: 6_final.def md5 $$sum, released $(RELEASE_DEF_MD5)"; exit 1; fi

# Hand-off views of the ECO layout
ECO_HANDOFF_DIR = $(PNR_PROJECT)/build/eco/handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff PNR_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_WORK=$(PNR_PROJECT)/build/eco/handoff-work

# The project's own checks on the ECO layout and the patched sources
ECO_SRAM_MODELS = $(ECO_SRC)/model/fakeram_256x128.v $(ECO_SRC)/model/fakeram_256x64.v

eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_RESULTS=$(ECO_RESULTS) SIM_SRAM_MODELS="$(ECO_SRAM_MODELS)" \
	  SCAN_DIR=build/scan/eco-shift

eco-scan-xprop:
	$(MAKE) --no-print-directory scan-xprop SCAN_RESULTS=$(ECO_RESULTS) SIM_SRAM_MODELS="$(ECO_SRAM_MODELS)" \
	  XPROP_DIR=build/scan/eco-xprop

eco-scan-check:
	$(MAKE) --no-print-directory scan-check SCAN_RESULTS=$(ECO_RESULTS)

eco-final-checks:
	$(MAKE) --no-print-directory pnr-final-checks PNR_RESULTS=$(ECO_RESULTS) FLOW_VARIANT=$(ECO_VARIANT)

eco-xcheck:
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" SIM_SRAM_MODELS="$(ECO_SRAM_MODELS)" \
	  XCHECK_DIR=build/scan/eco-xcheck

# The abstracts of release 1.1 that chip integration reads first are committed
eco-handoff-update:
	mkdir -p views/1.1
	cp $(ECO_HANDOFF_DIR)/chalkline_mmu.lef $(addprefix $(ECO_HANDOFF_DIR)/,$(HANDOFF_LIBERTY)) views/1.1/

# Pictures of the ECO layout, with the ECO's new cells in magenta, and of the
# congestion that the ECO's last global route left
.PHONY: eco-picture
eco-picture:
	mkdir -p doc/img
	awk '$$1 == "added" { print $$2 }' $(ECO_RESULTS)/eco_changes.txt > build/eco/added_cells.txt
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO_RESULTS)/6_final.def \
	  -rd congestion_file= -rd highlight_file=build/eco/added_cells.txt -rd out_file=doc/img/layout-1.1.png
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO_RESULTS)/6_final.def \
	  -rd congestion_file=$(PNR_WORK)/reports/asap7/chalkline_mmu/$(ECO_VARIANT)/congestion_eco.rpt \
	  -rd out_file=doc/img/congestion-1.1.png

# Power by mode and the IR split of the ECO layout, for the integration notes
ECO_POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
eco-power:
	$(MAKE) --no-print-directory power PNR_RESULTS=$(ECO_RESULTS) POWER_REPORT=$(PNR_PROJECT)/$(ECO_POWER_REPORT) \
	  POWER_SRAM_MODELS="$(addprefix $(PNR_PROJECT)/,$(ECO_SRAM_MODELS))" POWER_DIR=$(PNR_PROJECT)/build/eco/power
