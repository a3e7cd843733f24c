# Place and route: the stock flow run by laypnr on the netlist from gatesyn

PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8
PNR_NETLIST ?= $(PNR_PROJECT)/build/synth/chalkline_mmu.v
PNR_SDC     ?= $(PNR_PROJECT)/constraints/func.sdc
PNR_WORK    ?= $(PNR_PROJECT)/build/flow
PNR_RESULTS  = $(PNR_WORK)/results/asap7/chalkline_mmu/base
PNR_LOGS     = $(PNR_WORK)/logs/asap7/chalkline_mmu/base

# The netlist and SDC are copied in by hand and marked old (-o), so the
# flow never tries to synthesize.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_PROJECT)/flow/config.mk \
	WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
	SDC_FILE=$(PNR_SDC) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-inputs pnr-floorplan pnr-place pnr-place-ci pnr-route-check pnr-checks pnr-picture pnr-generated pnr-clean

# A new netlist or SDC restarts the flow from synthesis import
pnr-inputs:
	@mkdir -p $(PNR_RESULTS) $(PNR_LOGS)
	@if ! cmp -s $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v || ! cmp -s $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $(PNR_RESULTS)/1_* $(PNR_RESULTS)/2_* $(PNR_RESULTS)/3_* $(PNR_RESULTS)/4_* $(PNR_RESULTS)/5_*; \
	  cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v; \
	  cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; \
	fi

pnr-floorplan: pnr-inputs
	$(PNR_FLOW) floorplan

pnr-place: pnr-inputs
	$(PNR_FLOW) place

# CI stops after global placement and runs the project's checks there
pnr-place-ci: pnr-inputs
	$(PNR_FLOW) $(PNR_RESULTS)/3_3_place_gp.odb
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/check_flow.tcl CHECK_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=check_flow
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/check_floorplan.tcl CHECK_LAYOUT=$(PNR_RESULTS)/3_3_place_gp.odb RUN_LOG_NAME_STEM=check_floorplan

pnr-checks:
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/check_flow.tcl CHECK_STAGE=3_5_place_dp RUN_LOG_NAME_STEM=check_flow
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/scripts/check_floorplan.tcl CHECK_LAYOUT=$(PNR_RESULTS)/3_5_place_dp.odb RUN_LOG_NAME_STEM=check_floorplan

# Global route of the detailed placement, for congestion only
pnr-route-check: pnr-place
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_PROJECT)/flow/route_check.tcl RUN_LOG_NAME_STEM=route_check

# Pictures come from openroad, which reads the DEF that the router writes
pnr-picture:
	cd $(PNR_RESULTS) && QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PNR_PROJECT)/doc/img \
	  PNR_PROJECT=$(PNR_PROJECT) openroad -no_init -no_splash -exit -gui $(PNR_PROJECT)/scripts/layout_picture.tcl

# Generated tables that are committed
pnr-generated:
	cp $(PNR_RESULTS)/pin_order.csv $(PNR_PROJECT)/flow/pin_order.csv
	cp $(PNR_RESULTS)/power_sources.toml $(PNR_PROJECT)/flow/power_sources.toml

pnr-clean:
	rm -rf $(PNR_WORK)
