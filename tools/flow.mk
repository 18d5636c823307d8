DESIGN_NAME ?= pim_canceller
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/$(DESIGN_NAME)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
NUM_CORES ?= 8

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQCHECK_EXE ?= eqcheck
OPENROAD_VIEWER ?= openroad

RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
SDC := $(PROJECT_DIR)/flow/constraints/$(DESIGN_NAME).sdc
MACROS := fakeram_256x128 fakeram7_2048x39

SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
RESULTS := $(BUILD_DIR)/results/asap7/$(DESIGN_NAME)/base
LAYOUT_DIR := $(BUILD_DIR)/layout
EQCHECK_DIR := $(BUILD_DIR)/eqcheck

# synthesis
.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC) $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && \
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	MACRO_NAMES="$(MACROS)" VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(PROJECT_DIR)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || \
	{ tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.rpt

# layout
# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS, so the list is given here.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQN*_R DFFHQN*_SL SDFL* SDFH*_R SDFH*_SL ICG*_R ICG*_SL
ORFS := $(MAKE) --no-print-directory -C $(BUILD_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS)
FLOORPLAN_SCRIPTS := $(addprefix $(PROJECT_DIR)/flow/,config.mk scripts/dont_use.tcl scripts/pin_placement.tcl \
	scripts/floorplan.tcl scripts/scan_swap.tcl scripts/macro_placement.tcl scripts/pdn.tcl)
PLACE_SCRIPTS := $(addprefix $(PROJECT_DIR)/flow/scripts/,bitslice.tcl place_report.tcl)

.PHONY: floorplan place image
floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(LAYOUT_DIR)/place.def
image: $(LAYOUT_DIR)/place.png

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(BUILD_DIR)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	$(ORFS) synth
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

$(LAYOUT_DIR)/floorplan.def: $(RESULTS)/2_floorplan.odb
$(LAYOUT_DIR)/place.def: $(RESULTS)/3_place.odb
$(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.def:
	mkdir -p $(LAYOUT_DIR)
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/tools/write_views.tcl > $(@:.def=.def.log) 2>&1

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def
	DEF_FILE=$< IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_VIEWER) -exit -no_init $(PROJECT_DIR)/flow/scripts/layout_image.tcl > $(@:.png=.png.log) 2>&1

# equivalence of the placed netlist
EQCHECK_LIBS := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*)) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/report.json

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
$(EQCHECK_DIR)/report.json: $(RESULTS)/3_place.odb $(RTL_FILES) $(PROJECT_DIR)/tools/eqcheck_job.tcl
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQCHECK_LIBS)) \
		--findings $(EQCHECK_DIR)/in/reference.v.found -o $(EQCHECK_DIR)/in/reference.v $(RTL_FILES) \
		> $(EQCHECK_DIR)/reference.log 2>&1
	ODB_FILE=$< VERILOG_FILE=$(EQCHECK_DIR)/in/layout_raw.v $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/tools/write_views.tcl \
		> $(EQCHECK_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	tclsh $(PROJECT_DIR)/tools/eqcheck_job.tcl $(DESIGN_NAME) $(EQCHECK_DIR) $(EQCHECK_LIBS)
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 || \
		{ tail -3 eqcheck.log; rm -f report.json; exit 1; }
	tail -1 $(EQCHECK_DIR)/eqcheck.log
