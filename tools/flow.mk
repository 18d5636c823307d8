DESIGN_NAME ?= pim_canceller
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/$(DESIGN_NAME)
# flow settings of the layout: the default's, or a derivative's that includes them
FLOW_CONFIG ?= $(PROJECT_DIR)/flow/config.mk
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

# a derivative lays out the default's netlist
SYNTH_DIR ?= $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
RESULTS := $(BUILD_DIR)/results/asap7/$(DESIGN_NAME)/base
LAYOUT_DIR := $(BUILD_DIR)/layout
EQCHECK_DIR := $(BUILD_DIR)/eqcheck

# synthesis
.PHONY: synth
synth: $(NETLIST)

# $(1) is the output folder and $(2) the RTL files
define synth_recipe
	mkdir -p $(1)
	cd $(1) && \
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	MACRO_NAMES="$(MACROS)" VERILOG_FILES="$(2)" SDC_FILE=$(SDC) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	$(SYNTH_EXE) --run-record $(1)/run.json $(PROJECT_DIR)/tools/synth.tcl > $(1)/synth.log 2>&1 || \
	{ tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
	cat $(1)/cells_by_unit.rpt
endef

# The synthesis options of the flow settings stand in a file that is written only when they change, so that a
# changed option remakes the netlist.
SYNTH_OPTIONS := effort=$(SYNTH_EFFORT) power=$(SYNTH_POWER_WEIGHT) clock_latency=$(SYNTH_CLOCK_LATENCY)
SYNTH_OPTIONS_FILE := $(SYNTH_DIR)/options.txt
ifneq ($(shell cat $(SYNTH_OPTIONS_FILE) 2>/dev/null),$(SYNTH_OPTIONS))
.PHONY: $(SYNTH_OPTIONS_FILE)
endif

$(SYNTH_OPTIONS_FILE):
	mkdir -p $(dir $@)
	echo '$(SYNTH_OPTIONS)' > $@

$(NETLIST): $(RTL_FILES) $(SDC) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/libraries.tcl $(SYNTH_OPTIONS_FILE)
	$(call synth_recipe,$(SYNTH_DIR),$(RTL_FILES))

# layout
# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS, so the list is given here.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQN*_R DFFHQN*_SL SDFL* SDFH*_R SDFH*_SL ICG*_R ICG*_SL
ORFS = $(MAKE) --no-print-directory -C $(BUILD_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS)
FLOORPLAN_SCRIPTS := $(FLOW_CONFIG) $(addprefix $(PROJECT_DIR)/flow/,config.mk scripts/dont_use.tcl scripts/pin_placement.tcl \
	scripts/floorplan.tcl scripts/scan_swap.tcl scripts/macro_placement.tcl scripts/pdn.tcl)
PLACE_SCRIPTS := $(addprefix $(PROJECT_DIR)/flow/scripts/,bitslice.tcl global_place_post.tcl port_buffers.tcl scan_chains.tcl place_repair_post.tcl place_report.tcl cell_summary.tcl)
CTS_SCRIPTS := $(addprefix $(PROJECT_DIR)/flow/scripts/,clock_tree_pre.tcl clock_tree_post.tcl scan_restitch.tcl scan_enable_repair.tcl)

.PHONY: floorplan place cts image
floorplan: $(LAYOUT_DIR)/floorplan.def
place: $(LAYOUT_DIR)/place.def
cts: $(RESULTS)/4_cts.odb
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
	mkdir -p $(LAYOUT_DIR)
	cp $(RESULTS)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt

# the tree stage stitches the chains again, so its chain list replaces that of placement
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) do-cts
	mkdir -p $(LAYOUT_DIR)
	cp $(RESULTS)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt

# routing
.PHONY: grt route
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(addprefix $(PROJECT_DIR)/flow/scripts/,global_route_post.tcl scan_enable_repair.tcl port_buffers.tcl)
	$(ORFS) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, GDS and netlist
.PHONY: final
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.png

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(addprefix $(PROJECT_DIR)/flow/scripts/,layer_rc.tcl final_report.tcl cell_summary.tcl)
	$(ORFS) do-finish
	$(ORFS) do-gds

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v &: $(RESULTS)/6_final.gds
	mkdir -p $(LAYOUT_DIR)
	cp $(RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(RESULTS)/6_final.v $(LAYOUT_DIR)/final.v

# hand-off views
# Each corner's timing model is written in a session of its own, because with both corners loaded the
# fast model takes the slow clock-to-output. The constraints lose their driving cells, which would
# otherwise be counted into every arc of the model.
VIEWS := $(addprefix $(LAYOUT_DIR)/$(DESIGN_NAME),.lef _ss.lib _ff.lib .spef .sdc)
SHIFT_VIEWS := $(addprefix $(LAYOUT_DIR)/$(DESIGN_NAME),_shift_ss.lib _shift_ff.lib _shift.sdc)
SHIFT_SDC := $(PROJECT_DIR)/flow/constraints/$(DESIGN_NAME)_shift.sdc
VIEW_RESULTS = $(BUILD_DIR)/results/asap7/$(DESIGN_NAME)/views_$(1)

.PHONY: views
views: $(VIEWS) $(SHIFT_VIEWS)

define views_recipe
	mkdir -p $(LAYOUT_DIR)
	{ echo "# generated by tools/flow.mk from the final database's constraints, without driving cells"; \
	  grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc; } > $(LAYOUT_DIR)/$(DESIGN_NAME).sdc
	for corner in slow fast; do \
		mkdir -p $(call VIEW_RESULTS,$$corner) && \
		cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(call VIEW_RESULTS,$$corner)/ && \
		cp $(LAYOUT_DIR)/$(DESIGN_NAME).sdc $(call VIEW_RESULTS,$$corner)/6_final.sdc && \
		$(ORFS) FLOW_VARIANT=views_$$corner CORNERS=$$corner do-generate_abstract > $(call VIEW_RESULTS,$$corner)/abstract.log 2>&1 || \
		{ tail -5 $(call VIEW_RESULTS,$$corner)/abstract.log; exit 1; }; \
	done
	# each corner's library gets its own name, so that both can be loaded in one timing session
	sed '1,5s/^library ($(DESIGN_NAME))/library ($(DESIGN_NAME)_ss)/' $(call VIEW_RESULTS,slow)/$(DESIGN_NAME)_slow.lib \
		> $(LAYOUT_DIR)/$(DESIGN_NAME)_ss.lib
	sed '1,5s/^library ($(DESIGN_NAME))/library ($(DESIGN_NAME)_ff)/' $(call VIEW_RESULTS,fast)/$(DESIGN_NAME)_fast.lib \
		> $(LAYOUT_DIR)/$(DESIGN_NAME)_ff.lib
	grep -q '^library ($(DESIGN_NAME)_ss)' $(LAYOUT_DIR)/$(DESIGN_NAME)_ss.lib
	grep -q '^library ($(DESIGN_NAME)_ff)' $(LAYOUT_DIR)/$(DESIGN_NAME)_ff.lib
	cp $(call VIEW_RESULTS,slow)/$(DESIGN_NAME).lef $(LAYOUT_DIR)/$(DESIGN_NAME).lef
	cp $(RESULTS)/6_final.spef $(LAYOUT_DIR)/$(DESIGN_NAME).spef
endef

$(VIEWS) &: $(RESULTS)/6_final.gds
	$(views_recipe)

# shift models
# The shift constraints are read on the final database with its parasitics and written out with their port
# budgets resolved against the built tree, as the flow does for the functional ones.
define shift_views_recipe
	mkdir -p $(LAYOUT_DIR) $(call VIEW_RESULTS,shift_slow) $(call VIEW_RESULTS,shift_fast)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(call VIEW_RESULTS,shift_slow)/
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(call VIEW_RESULTS,shift_fast)/
	CONSTRAINTS_SOURCE=$(SHIFT_SDC) CONSTRAINTS_OUTPUT=$(call VIEW_RESULTS,shift_slow)/shift.sdc RUN_SCRIPT=$(PROJECT_DIR)/tools/write_constraints.tcl \
		$(ORFS) FLOW_VARIANT=views_shift_slow RUN_LOG_NAME_STEM=write_constraints run \
		> $(call VIEW_RESULTS,shift_slow)/constraints.log 2>&1 || { tail -5 $(call VIEW_RESULTS,shift_slow)/constraints.log; exit 1; }
	{ echo "# generated by tools/flow.mk from the shift constraints on the final database, without driving cells"; \
	  grep -v '^set_driving_cell' $(call VIEW_RESULTS,shift_slow)/shift.sdc; } > $(LAYOUT_DIR)/$(DESIGN_NAME)_shift.sdc
	for corner in slow fast; do \
		cp $(LAYOUT_DIR)/$(DESIGN_NAME)_shift.sdc $(call VIEW_RESULTS,shift_$$corner)/6_final.sdc && \
		$(ORFS) FLOW_VARIANT=views_shift_$$corner CORNERS=$$corner do-generate_abstract > $(call VIEW_RESULTS,shift_$$corner)/abstract.log 2>&1 || \
		{ tail -5 $(call VIEW_RESULTS,shift_$$corner)/abstract.log; exit 1; }; \
	done
	sed '1,5s/^library ($(DESIGN_NAME))/library ($(DESIGN_NAME)_shift_ss)/' $(call VIEW_RESULTS,shift_slow)/$(DESIGN_NAME)_slow.lib \
		> $(LAYOUT_DIR)/$(DESIGN_NAME)_shift_ss.lib
	sed '1,5s/^library ($(DESIGN_NAME))/library ($(DESIGN_NAME)_shift_ff)/' $(call VIEW_RESULTS,shift_fast)/$(DESIGN_NAME)_fast.lib \
		> $(LAYOUT_DIR)/$(DESIGN_NAME)_shift_ff.lib
	grep -q '^library ($(DESIGN_NAME)_shift_ss)' $(LAYOUT_DIR)/$(DESIGN_NAME)_shift_ss.lib
	grep -q '^library ($(DESIGN_NAME)_shift_ff)' $(LAYOUT_DIR)/$(DESIGN_NAME)_shift_ff.lib
endef

$(SHIFT_VIEWS) &: $(RESULTS)/6_final.gds $(SHIFT_SDC) $(PROJECT_DIR)/tools/write_constraints.tcl
	$(shift_views_recipe)

$(LAYOUT_DIR)/floorplan.def: $(RESULTS)/2_floorplan.odb
$(LAYOUT_DIR)/place.def: $(RESULTS)/3_place.odb
$(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/place.def:
	mkdir -p $(LAYOUT_DIR)
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/tools/write_views.tcl > $(@:.def=.def.log) 2>&1

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def
define image_recipe
	DEF_FILE=$< IMAGE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_VIEWER) -exit -no_init $(PROJECT_DIR)/flow/scripts/layout_image.tcl > $(@:.png=.png.log) 2>&1
endef

$(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/final.png:
	$(image_recipe)

# equivalence of the placed and final netlists
# Scan is held off by scan_en, and the scan outputs are taken off both sides, since the reference ties
# them low.
EQCHECK_LIBS := $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*)) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQCHECK_INPUTS := $(RTL_FILES) $(PROJECT_DIR)/tools/eqcheck_job.tcl $(PROJECT_DIR)/tools/write_views.tcl

.PHONY: equivalence equivalence-final
equivalence: $(EQCHECK_DIR)/report.json
equivalence-final: $(EQCHECK_DIR)_final/report.json

$(EQCHECK_DIR)/report.json: EQCHECK_ODB = $(RESULTS)/3_place.odb
$(EQCHECK_DIR)/report.json: $(RESULTS)/3_place.odb $(EQCHECK_INPUTS)
$(EQCHECK_DIR)_final/report.json: EQCHECK_ODB = $(RESULTS)/6_final.odb
$(EQCHECK_DIR)_final/report.json: $(RESULTS)/6_final.gds $(EQCHECK_INPUTS)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
define eqcheck_recipe
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--findings $(@D)/in/reference.v.found -o $(@D)/in/reference.v $(RTL_FILES) \
		> $(@D)/reference.log 2>&1
	ODB_FILE=$(EQCHECK_ODB) VERILOG_FILE=$(@D)/in/layout_raw.v REMOVE_PORTS='scan_out*' \
		$(PNR_EXE) -exit -no_init $(PROJECT_DIR)/tools/write_views.tcl > $(@D)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	tclsh $(PROJECT_DIR)/tools/eqcheck_job.tcl $(DESIGN_NAME) $(@D) $(EQCHECK_LIBS)
	cd $$(realpath $(@D)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 || \
		{ tail -3 eqcheck.log; rm -f report.json; exit 1; }
	tail -1 $(@D)/eqcheck.log
endef

$(EQCHECK_DIR)/report.json $(EQCHECK_DIR)_final/report.json:
	$(eqcheck_recipe)

# equivalence of the synthesized netlist with another netlist of the same RTL, such as the reference netlist
# of an earlier release (make equivalence-reference REFERENCE_NETLIST=path); the RTL gives only the macros'
# boxes and its findings
REFERENCE_NETLIST ?=
EQCHECK_REFERENCE_DIR := $(BUILD_DIR)/eqcheck_reference

.PHONY: equivalence-reference
equivalence-reference: $(NETLIST)
	test -f "$(REFERENCE_NETLIST)" || { echo "equivalence-reference: REFERENCE_NETLIST '$(REFERENCE_NETLIST)' is not a file"; exit 1; }
	rm -rf $(EQCHECK_REFERENCE_DIR)
	mkdir -p $(EQCHECK_REFERENCE_DIR)/in $(EQCHECK_REFERENCE_DIR)/rtl
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--findings $(EQCHECK_REFERENCE_DIR)/in/reference.v.found -o $(EQCHECK_REFERENCE_DIR)/rtl/reference.v $(RTL_FILES) \
		> $(EQCHECK_REFERENCE_DIR)/reference.log 2>&1
	cp $(EQCHECK_REFERENCE_DIR)/rtl/reference.v.boxes $(EQCHECK_REFERENCE_DIR)/in/reference.v.boxes
	cp $(REFERENCE_NETLIST) $(EQCHECK_REFERENCE_DIR)/in/reference.v
	cp $(NETLIST) $(EQCHECK_REFERENCE_DIR)/in/layout_raw.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_REFERENCE_DIR)/in/stages
	md5sum $(REFERENCE_NETLIST) $(NETLIST)
	tclsh $(PROJECT_DIR)/tools/eqcheck_job.tcl $(DESIGN_NAME) $(EQCHECK_REFERENCE_DIR) $(EQCHECK_LIBS)
	cd $$(realpath $(EQCHECK_REFERENCE_DIR)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 || \
		{ tail -3 eqcheck.log; rm -f report.json; exit 1; }
	tail -1 $(EQCHECK_REFERENCE_DIR)/eqcheck.log

# least periods of the timing models' session, on the flow's SPEF and on the sign-off's extraction
LEAST_PERIOD_DIR := $(BUILD_DIR)/checks/least_period
SIGNOFF_PARASITICS ?= $(PROJECT_DIR)/build/signoff/$(DESIGN_NAME)/parasitics

.PHONY: least-period
least-period:
	mkdir -p $(LEAST_PERIOD_DIR)
	for corner in slow:SS fast:FF; do \
	  views=$(call VIEW_RESULTS,$${corner%:*}); \
	  for spef in $$views/6_final.spef $(SIGNOFF_PARASITICS)/$${corner#*:}.spef; do \
	    log=$(LEAST_PERIOD_DIR)/$${corner#*:}_$$(basename $$(dirname $$spef)).log; \
	    ODB_FILE=$$views/6_final.odb SDC_FILE=$$views/6_final.sdc SPEF_FILE=$$spef LIBRARY_CORNER=$${corner#*:} \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/scripts/least_period.tcl > $$log 2>&1 || \
	      { tail -5 $$log; exit 1; }; \
	    grep -e '^least_period:' -e 'period_min' $$log || exit 1; \
	  done; \
	done

# enable setup slack of every clock gate on a stage database at SS (STAGE=3_place, 4_cts or 5_1_grt)
STAGE ?= 4_cts

.PHONY: gate-enable-slack
gate-enable-slack:
	mkdir -p $(BUILD_DIR)/checks
	ODB_FILE=$(RESULTS)/$(STAGE).odb SDC_FILE=$(RESULTS)/$(STAGE).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/scripts/gate_enable_slack.tcl > $(BUILD_DIR)/checks/gate_enable_$(STAGE).log 2>&1 || \
	  { tail -5 $(BUILD_DIR)/checks/gate_enable_$(STAGE).log; exit 1; }
	grep -e '^port' -e '^gate_enable_slack' $(BUILD_DIR)/checks/gate_enable_$(STAGE).log

# setup timing, pilot read paths and hold buffers of a stage database at SS (STAGE=3_place, 4_cts or 5_1_grt)
.PHONY: stage-timing
stage-timing:
	mkdir -p $(BUILD_DIR)/checks
	ODB_FILE=$(RESULTS)/$(STAGE).odb SDC_FILE=$(RESULTS)/$(STAGE).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/scripts/stage_timing.tcl > $(BUILD_DIR)/checks/stage_timing_$(STAGE).log 2>&1 || \
	  { tail -5 $(BUILD_DIR)/checks/stage_timing_$(STAGE).log; exit 1; }
	grep -e '^stage_timing' -e '^endpoint' -e '^pilot' $(BUILD_DIR)/checks/stage_timing_$(STAGE).log

# failing setup endpoints of a stage database at SS by clock and class, with each class's worst path
# (STAGE=3_place, 4_cts or 5_1_grt; SLACK_LIMIT_PS=108 counts the endpoints that a period 108 ps shorter fails)
SLACK_LIMIT_PS ?= 0

.PHONY: endpoint-classes
endpoint-classes:
	mkdir -p $(BUILD_DIR)/checks
	ODB_FILE=$(RESULTS)/$(STAGE).odb SDC_FILE=$(RESULTS)/$(STAGE).sdc PLATFORM_DIR=$(PLATFORM_DIR) SLACK_LIMIT_PS=$(SLACK_LIMIT_PS) \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/scripts/endpoint_classes.tcl > $(BUILD_DIR)/checks/endpoint_classes_$(STAGE).log 2>&1 || \
	  { tail -5 $(BUILD_DIR)/checks/endpoint_classes_$(STAGE).log; exit 1; }
	grep -e "^endpoint_classes" -e "^class" -e "^worst" -e "^    " $(BUILD_DIR)/checks/endpoint_classes_$(STAGE).log

# the flow's power recovery after global route, tried on a copy of a global route database with the corners of
# RECOVERY_CORNERS loaded; the flow is not changed
RECOVERY_ODB ?= $(RESULTS)/5_1_grt.odb
RECOVERY_CORNERS ?= slow
RECOVERY_PERCENT ?= 100
RECOVERY_NAME := $(subst $() ,_,$(strip $(RECOVERY_CORNERS)))
RECOVERY_DIR := $(BUILD_DIR)/checks/power_recovery_$(RECOVERY_NAME)

.PHONY: power-recovery
power-recovery:
	mkdir -p $(RECOVERY_DIR)
	cp $(RECOVERY_ODB) $(RECOVERY_DIR)/5_1_grt.odb
	cp $(RECOVERY_ODB:.odb=.sdc) $(RECOVERY_DIR)/5_1_grt.sdc
	sha256sum $(RECOVERY_ODB) $(RECOVERY_DIR)/5_1_grt.odb
	ODB_FILE=$(RECOVERY_DIR)/5_1_grt.odb SDC_FILE=$(RECOVERY_DIR)/5_1_grt.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  CORNERS='$(RECOVERY_CORNERS)' RECOVER_POWER=$(RECOVERY_PERCENT) DONT_USE_CELLS='$(DONT_USE_CELLS)' THREADS=$(NUM_CORES) \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/scripts/power_recovery.tcl > $(RECOVERY_DIR)/recovery.log 2>&1 || \
	  { tail -5 $(RECOVERY_DIR)/recovery.log; exit 1; }
	grep -e '^power_recovery' -e 'STA-' $(RECOVERY_DIR)/recovery.log
