export PLATFORM = asap7
export DESIGN_NAME = uoc2
export DESIGN_NICKNAME = uoc2

UOC2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UOC2_PNR_DIR ?= $(UOC2_ROOT)/build/pnr
export UOC2_FLOW_DIR := $(UOC2_ROOT)/flow

# inputs
export SYNTH_NETLIST_FILES ?= $(UOC2_ROOT)/build/synth/uoc2.v
export SDC_FILE ?= $(UOC2_ROOT)/constraints/uoc2_func.sdc

# libraries
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
UOC2_MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(UOC2_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(UOC2_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# outline.mk holds DIE_AREA and CORE_AREA, worked out from the netlist
-include $(UOC2_PNR_DIR)/outline.mk
export UOC2_UTILIZATION = 62
export UOC2_ASPECT = 1.6
export MACRO_PLACEMENT_TCL = $(UOC2_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_IO_PLACEMENT_TCL = $(UOC2_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(UOC2_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(UOC2_FLOW_DIR)/pdn.tcl
# The floorplan only strips the synthesis buffers. Its other choice, timing
# repair on wire-load models, moved most cells and flops to RVT and took
# barred cells, because the dont-use list is not yet set at that step.
export REMOVE_ABC_BUFFERS = 1

# routing layers
# the platform gives M1 no capacitance and its rails and pins fill it, so
# signal routing starts on M2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UOC2_FLOW_DIR)/place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(UOC2_FLOW_DIR)/place_ports.tcl
export POST_RESIZE_TCL = $(UOC2_FLOW_DIR)/repair_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree and routing
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
