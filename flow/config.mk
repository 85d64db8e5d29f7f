PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_ROOT)/flow
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

-include $(PROJECT_ROOT)/tools/tools.mk
export OPENROAD_EXE = $(PNR_EXE)

# design
export PLATFORM = asap7
export DESIGN_NAME = wqm
export DESIGN_NICKNAME = wqm
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/wqm.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/wqm_func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export WORK_HOME = $(FLOW_BUILD)

# libraries: LVT first, SLVT where timing needs it
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, from the synthesized area
-include $(FLOW_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(FLOW_BUILD)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_guide.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export SCAN_CORE_CHAINS = 7
export SCAN_SYNC_FIRST_STAGE = stage1

# clock tree and timing repair; the last hold repair is at global route.
# The hold margin is 18 ps because the routed lane read up to 8 ps less hold
# at sign-off than that repair aimed for, and a level above that times the
# block flat reads 4 to 6 ps less again.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -max_skew 30 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/groute_report.tcl
export HOLD_SLACK_MARGIN = 18

# routing: signals up to M7, M8 and M9 carry the supply
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
export SKIP_REPORT_METRICS = 1
