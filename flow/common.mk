export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

export PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_HOME)/flow/floorplan.mk

export SYNTH_NETLIST_FILES = $(PROJECT_HOME)/build/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export FUNC_SDC = $(PROJECT_HOME)/constraints/$(DESIGN_NAME)_func.sdc
export LAYOUT_SCAN_FREE ?= 1
export SDC_FILE = $(FUNC_SDC)

export SKIP_REPORT_METRICS = 1

# static drop is judged at sign-off, with the bumps as sources
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# corners: setup at the slow one, hold at both; the typical one serves the partition's views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 15
# detailed routing gave back up to 27 ps of the slack that repair reached at the tree and global route
export SETUP_SLACK_MARGIN = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# rows and their rails stop short of the macros, whose obstructions reach the edges
export MACRO_ROWS_HALO_X = 0.216
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 0 1.08
export TAPCELL_TCL = $(PROJECT_HOME)/flow/tapcell.tcl

export POST_SYNTH_TCL = $(PROJECT_HOME)/flow/keep_sdc.tcl
export POST_PDN_TCL = $(PROJECT_HOME)/flow/floorplan_def.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_HOME)/flow/placed.tcl

# clock tree, then timing repair against the budgets that follow the tree
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_HOME)/flow/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/clocked_sdc.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_HOME)/flow/clocked_sdc.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_HOME)/flow/clocked_sdc.tcl

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
