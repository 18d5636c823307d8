# Own checks of the placed design, run by the layout tool on the placed DEF as the other layout steps are: the
# floorplan check, the fill of the datapath rows and the bit-slice check. Included by the top Makefile after
# tools/flow.mk, whose PNR_EXE, LAYOUT_DIR, PROJECT_DIR, FLOW_CONFIG and PLATFORM_DIR it takes, and which makes
# the placed DEF. DATAPATH_FILL_MAX is the budget of the datapath fill, from the top Makefile.

.PHONY: check-floorplan datapath-fill check-slices

# $(1) is the check script, from the repository root, and $(2) further settings of its environment
define placed_check
	DEF_FILE=$(LAYOUT_DIR)/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
	  $(PNR_EXE) -exit -no_init $(PROJECT_DIR)/$(1)
endef

check-floorplan: $(LAYOUT_DIR)/place.def
	$(call placed_check,scripts/check_floorplan.tcl,FLOW_CONFIG=$(FLOW_CONFIG))

# fill of the datapath rows outside the slice bands, and of the bands, at placement
datapath-fill: $(LAYOUT_DIR)/place.def
	$(call placed_check,scripts/datapath_fill.tcl,DATAPATH_FILL_MAX=$(DATAPATH_FILL_MAX))

check-slices: $(LAYOUT_DIR)/place.def
	$(call placed_check,flow/scripts/check_slices.tcl)
