# chalkline_mmu on asap7

export DESIGN_NAME     = chalkline_mmu
export DESIGN_NICKNAME = chalkline_mmu
export PLATFORM        = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export SDC_FILE ?= $(FLOW_DIR)/flow.sdc

# The flow unsets SDC_FILE after synthesis, and the hooks read the SDC again
export FLOW_SDC_FILE = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

RAM_LEF_DIR = $(PLATFORM_DIR)/lef
RAM_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS = $(RAM_LEF_DIR)/fakeram_256x128.lef $(RAM_LEF_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(RAM_LIB_DIR)/fakeram_256x128.lib $(RAM_LIB_DIR)/fakeram_256x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Core of 8316 sites by 415 rows (449.064 x 112.05 um), 1.08 um inside the die,
# sized for 53% utilization from the first full pass and fixed at RTL freeze.
export CORE_AREA = 1.08 1.08 450.144 113.13
export DIE_AREA  = 0 0 451.224 114.21

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/bumps.tcl

# Placement
export PLACE_DENSITY          = 0.62
export PRE_RESIZE_TCL         = $(FLOW_DIR)/place_resize.tcl
export GPL_TIMING_DRIVEN      = 1
# Timing-driven placement buffers and sizes at overflows of 0.3 and 0.18, while
# the cells are still spread out, and by default keeps what it added. In release
# 1.1's flow that was about 8,500 cells, for wires that the final placement
# mostly does not have (three repeaters on a 90 um hop with 600 ps of slack).
# Placement now only weights nets by timing, and the repair after it buffers
# the placed design.
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/regions_update.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl

# Clock tree and repair
# Registers per tap under the trunk; 0 hangs them on the trunk buffers, and
# the tree builder then grows one tree under each trunk with the gated
# branches in it. Taps of 1,200 registers needed about 1,000 delay buffers to
# bring the gated branches and the test clocks to the taps' latency, and 2.3
# mW went into them in release 1.1; the whole tree needs none and left about
# 2,300 fewer hold buffers in the same placement.
export CLOCK_TAP_SINKS       ?= 0
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 5
# Sign-off read setup 7 ps or more above the flow's last report on the whole
# tree. The repair aims 40 ps further, for the 25 ps goal, since the routed
# hold repair may take setup slack down to 30 ps. On the final netlist an aim
# of 30 ps left +19.0 ps and +5.5 ps of hold on the flow's extraction, with
# more cells (74,813 against 74,486 at 40 ps).
export SETUP_SLACK_MARGIN     = 40

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_repair.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route_eco.tcl

# Reports
export SKIP_REPORT_METRICS = 1
# No drop analysis in the flow. The stock one feeds the grid over every top
# strap, and the flow has neither the workload's activity nor the
# specification's SRAM power, so its figure is not that of the limit. Fed
# from the bumps with the SRAMs' Liberty power it read 6.1% of VDD; sign-off
# reads the grid from the bumps at the storm's power.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
