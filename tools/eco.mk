# release 3.3: the error power monitor and the kept coefficient clear request as a functional ECO on the routed
# database of the chosen layout
# The ECO of each layout builds in build/LAYOUT_eco. The default and the compact derivative share the reference
# netlist of the patched RTL, as they share the netlist of release 3.1.
ECO_BUILD := $(BUILD_DIR)_eco
ECO_RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/eco/design.json))
ECO_SYNTH_DIR := $(if $(PIM_CLK_PERIOD),$(ECO_BUILD),$(PROJECT_DIR)/build/$(DESIGN_NAME)_eco)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/errpow_patch.v
ECO_RESULTS := $(ECO_BUILD)/results/asap7/$(DESIGN_NAME)/base
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/$(DESIGN_NAME)/base
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_SCRIPTS := $(addprefix $(PROJECT_DIR)/flow/scripts/,eco_patch.tcl eco_route.tcl dont_use.tcl error_flop_paths.tcl)

# patched sources
$(ECO_RTL_FILES): $(PROJECT_DIR)/build/eco/src/.patched ;

$(PROJECT_DIR)/build/eco/src/.patched: $(wildcard $(PROJECT_DIR)/eco/*.patch) $(RTL_FILES)
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-sources
	touch $@

# reference netlist of the patched RTL, made with the frozen synthesis script and the layout's options
.PHONY: eco-synth eco-patch-netlist
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_RTL_FILES) $(SDC) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/libraries.tcl \
	$(SYNTH_OPTIONS_FILE)
	$(call synth_recipe,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

# cells of the netlist patch, synthesized at the layout's period
eco-patch-netlist: $(ECO_PATCH_NETLIST)

$(ECO_PATCH_NETLIST): $(PROJECT_DIR)/eco/errpow_patch.v $(PROJECT_DIR)/tools/eco_patch.tcl $(PROJECT_DIR)/tools/libraries.tcl
	mkdir -p $(ECO_PATCH_DIR)
	PATCH_DIR=$(ECO_PATCH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PATCH_TOP=errpow_patch PATCH_RTL=$< \
	$(SYNTH_EXE) $(PROJECT_DIR)/tools/eco_patch.tcl > $(ECO_PATCH_DIR)/synth.log 2>&1 || \
	{ tail -20 $(ECO_PATCH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_PATCH_DIR)/synth.log

# paths of the error flops in the release 3.1 database, by the ECO stage's report and estimate
.PHONY: eco-baseline-paths
eco-baseline-paths: $(RESULTS)/6_final.gds
	RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/error_paths.tcl $(ORFS) RUN_LOG_NAME_STEM=error_paths run \
	> $(BUILD_DIR)/error_paths.log 2>&1; \
	test -s $(BUILD_DIR)/reports/asap7/$(DESIGN_NAME)/base/error_paths.rpt || \
	{ grep -m 5 -e '^\[ERROR' -e '^Error' $(BUILD_DIR)/error_paths.log; tail -20 $(BUILD_DIR)/error_paths.log; exit 1; }
	grep -e '^Startpoint' -e '^Endpoint' -e 'slack' $(BUILD_DIR)/reports/asap7/$(DESIGN_NAME)/base/error_paths.rpt

# ECO stages on the release 3.1 routed database
ECO_STAGES := $(ECO_RESULTS)/eco_2_grt.odb $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds
$(ECO_STAGES): private BUILD_DIR = $(ECO_BUILD)

.PHONY: eco eco-views eco-equivalence
eco: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.png $(ECO_LAYOUT)/eco.png

# the stage script ends with the database it writes, so a missing file is its failure
$(ECO_RESULTS)/eco_2_grt.odb: $(RESULTS)/6_final.gds $(LAYOUT_DIR)/scan_chains.txt $(ECO_NETLIST) $(ECO_PATCH_NETLIST) $(ECO_SCRIPTS)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	ECO_REFERENCE=$(ECO_NETLIST) ECO_PATCH_NETLIST=$(ECO_PATCH_NETLIST) ECO_CHAINS_IN=$(LAYOUT_DIR)/scan_chains.txt \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_patch.tcl $(ORFS) RUN_LOG_NAME_STEM=eco_patch run \
	> $(ECO_BUILD)/eco_patch.log 2>&1; \
	test -f $@ || { grep -m 5 -e '^\[ERROR' -e '^Error' $(ECO_BUILD)/eco_patch.log; tail -20 $(ECO_BUILD)/eco_patch.log; exit 1; }
	cat $(ECO_REPORTS)/eco_patch.rpt | grep -v -e '^clock of' -e '^scan of' -e '^map check'

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_2_grt.odb
	rm -f $@
	RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_route.tcl $(ORFS) RUN_LOG_NAME_STEM=eco_route run \
	> $(ECO_BUILD)/eco_route.log 2>&1; \
	test -f $@ || { grep -m 5 -e '^\[ERROR' -e '^Error' $(ECO_BUILD)/eco_route.log; tail -20 $(ECO_BUILD)/eco_route.log; exit 1; }
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(addprefix $(PROJECT_DIR)/flow/scripts/,layer_rc.tcl final_report.tcl cell_summary.tcl)
	$(ORFS) -o $(ECO_RESULTS)/6_1_fill.odb -o $(ECO_RESULTS)/6_1_fill.sdc do-6_report do-gds \
	> $(ECO_BUILD)/eco_final.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_final.log; exit 1; }

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.txt &: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_LAYOUT)
	cp $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT)/final.v
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt

$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def
	$(image_recipe)

# the cells that the ECO added, marked on the layout
$(ECO_LAYOUT)/eco.png: $(ECO_LAYOUT)/final.def $(PROJECT_DIR)/scripts/eco_image.py
	$${PYTHON_EXE:-python3} $(PROJECT_DIR)/scripts/eco_image.py --def $< --cells $(ECO_REPORTS)/eco_cells.txt --out $@ \
	  $(addprefix --lef ,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef))

# views of the ECO database, made as those of release 3.1
ECO_VIEWS := $(addprefix $(ECO_LAYOUT)/$(DESIGN_NAME),.lef _ss.lib _ff.lib .spef .sdc)
ECO_SHIFT_VIEWS := $(addprefix $(ECO_LAYOUT)/$(DESIGN_NAME),_shift_ss.lib _shift_ff.lib _shift.sdc)

eco-views: $(ECO_VIEWS) $(ECO_SHIFT_VIEWS)

$(ECO_VIEWS) $(ECO_SHIFT_VIEWS): private BUILD_DIR = $(ECO_BUILD)
$(ECO_VIEWS) $(ECO_SHIFT_VIEWS): private RESULTS = $(ECO_RESULTS)
$(ECO_VIEWS) $(ECO_SHIFT_VIEWS): private LAYOUT_DIR = $(ECO_LAYOUT)

$(ECO_VIEWS) &: $(ECO_RESULTS)/6_final.gds
	$(views_recipe)

$(ECO_SHIFT_VIEWS) &: $(ECO_RESULTS)/6_final.gds $(SHIFT_SDC) $(PROJECT_DIR)/tools/write_constraints.tcl
	$(shift_views_recipe)

# equivalence of the ECO netlist with the patched RTL
eco-equivalence: $(ECO_BUILD)/eqcheck_final/report.json

$(ECO_BUILD)/eqcheck_final/report.json: private EQCHECK_ODB = $(ECO_RESULTS)/6_final.odb
$(ECO_BUILD)/eqcheck_final/report.json: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_BUILD)/eqcheck_final/report.json: private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_BUILD)/eqcheck_final/report.json: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST) $(PROJECT_DIR)/tools/eqcheck_job.tcl $(PROJECT_DIR)/tools/write_views.tcl
	$(eqcheck_recipe)
