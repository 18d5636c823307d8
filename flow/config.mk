export DESIGN_NAME = pim_canceller
export DESIGN_NICKNAME = pim_canceller
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(FLOW_DIR)/constraints/pim_canceller.sdc

# libraries
MACROS = fakeram_256x128 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 154.818 214.92
export CORE_AREA = 2.16 2.16 152.658 212.76
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# width of the channel between the two pilot SRAMs
export PILOT_CHANNEL = 18.9
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/bitslice.tcl
# density of the slice registers in their bands
export SLICE_BAND_FILL = 0.5
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair_post.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_pre.tcl
# leaves aim at 30 ps because they route on layers slower than the M5 that the estimates assume
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -max_skew 55 -max_slew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_post.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)

# global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_post.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report.tcl

# floorplan check: utilization of cells and SRAMs over the core, as a target and the allowance either
# side of it, and the range of the core's height over its width
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_UTILIZATION_ALLOWANCE = 0.10
export FLOORPLAN_ASPECT = 1.33 1.47
