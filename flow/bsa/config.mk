export DESIGN_NAME = bsa
export DESIGN_NICKNAME = bsa
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export PARTITION_VIEWS = $(PROJECT_HOME)/build/bsa_acc/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/bsa_acc.lef
export ADDITIONAL_GDS = $(PROJECT_HOME)/build/bsa_acc/flow/results/asap7/bsa_acc/base/6_final.gds
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/bsa_acc_slow.lib
export SLOW_MACRO_LIBS = $(PARTITION_VIEWS)/bsa_acc_slow.lib
export TYPICAL_MACRO_LIBS = $(PARTITION_VIEWS)/bsa_acc_typical.lib
export FAST_MACRO_LIBS = $(PARTITION_VIEWS)/bsa_acc_fast.lib

export DIE_AREA = 0 0 $(FLOORPLAN_DIE_WIDTH) $(FLOORPLAN_DIE_HEIGHT)
export CORE_AREA = $(DIE_AREA)
export MACRO_ROWS_HALO_Y = 0.27

export FOOTPRINT_TCL = $(PROJECT_HOME)/flow/bsa/footprint.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/bsa/keep_clamps.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/bsa/floorplan.tcl
export PDN_TCL = $(PROJECT_HOME)/flow/bsa/pdn.tcl

export SCAN_CHAINS = 6 clk 7 cfg_clk
export SCAN_PLAIN_FLOPS = *.stage1*
export SCAN_PARTITION_CHAINS = 0 1 2 3 4 5

export POST_CTS_TCL = $(PROJECT_HOME)/flow/bsa/post_cts.tcl
