CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_LAYOUT ?= $(CHECKS_ROOT)/build/pim_canceller/layout
CHECKS_DEF ?= $(CHECKS_LAYOUT)/final.def
CHECKS_NETLIST ?= $(CHECKS_LAYOUT)/final.v
CHECKS_DIR ?= $(CHECKS_ROOT)/build/checks
CHECKS_PLATFORM ?= /opt/orfs/flow/platforms/asap7
CHECKS_OPENROAD ?= openroad
CHECKS_PYTHON ?= python3

.PHONY: clock-report vt-share final-floorplan final-slices final-checks

final-checks: clock-report vt-share final-floorplan final-slices

# Both corners read one copy of the layout, so that a layout written meanwhile can't meet the other's parasitics.
clock-report:
	mkdir -p $(CHECKS_DIR)
	cp $(CHECKS_DEF) $(CHECKS_DIR)/clock_report.def
	DEF_FILE=$(CHECKS_DIR)/clock_report.def PLATFORM_DIR=$(CHECKS_PLATFORM) REPORT_DIR=$(CHECKS_DIR) CORNER=slow PARASITICS=extract \
	  $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/clock_report.tcl > $(CHECKS_DIR)/clock_slow.log 2>&1; \
	status=$$?; if [ $$status -eq 0 ]; then sed -n '/^clock_report:/,$$p' $(CHECKS_DIR)/clock_slow.log; \
	else tail -n 20 $(CHECKS_DIR)/clock_slow.log; fi; exit $$status
	DEF_FILE=$(CHECKS_DIR)/clock_report.def PLATFORM_DIR=$(CHECKS_PLATFORM) REPORT_DIR=$(CHECKS_DIR) CORNER=fast \
	  PARASITICS=$(CHECKS_DIR)/clock_report.spef \
	  $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/clock_report.tcl > $(CHECKS_DIR)/clock_fast.log 2>&1; \
	status=$$?; if [ $$status -eq 0 ]; then sed -n '/^clock_report:/,$$p' $(CHECKS_DIR)/clock_fast.log; \
	else tail -n 20 $(CHECKS_DIR)/clock_fast.log; fi; exit $$status

vt-share:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/vt_share.py $(CHECKS_NETLIST)

# utilization, macros, keep-outs, pins and chains of the routed layout
final-floorplan:
	DEF_FILE=$(CHECKS_DEF) PLATFORM_DIR=$(CHECKS_PLATFORM) \
	  $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/check_floorplan.tcl

# every slice register still inside its region after routing
final-slices:
	DEF_FILE=$(CHECKS_DEF) PLATFORM_DIR=$(CHECKS_PLATFORM) \
	  $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/flow/scripts/check_slices.tcl

# closure records from a sign-off run: worst endpoints, risk paths and hold cells
REPORTS_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/pim_canceller
REPORTS_DIR ?= $(CHECKS_ROOT)/build/reports
PATH_TABLES := func_SS_max_10 shift_SS_max_5 func_FF_min_10 shift_FF_min_5

.PHONY: closure-reports path-tables hold-cells

closure-reports: path-tables hold-cells

path-tables:
	mkdir -p $(REPORTS_DIR)
	@for table in $(PATH_TABLES); do \
	  set -- $$(echo $$table | tr _ ' '); \
	  SIGNOFF_DIR=$(REPORTS_SIGNOFF) PLATFORM_DIR=$(CHECKS_PLATFORM) MODE=$$1 LIBRARY_CORNER=$$2 DELAY_TYPE=$$3 COUNT=$$4 \
	    $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/path_table.tcl > $(REPORTS_DIR)/paths_$$table.log 2>&1 || \
	    { tail -n 5 $(REPORTS_DIR)/paths_$$table.log; exit 1; }; \
	  grep -e '^path_table' -e '^[0-9]' -e '	' $(REPORTS_DIR)/paths_$$table.log | grep -v -e '^\[' > $(REPORTS_DIR)/paths_$$table.tsv; \
	  echo "$(REPORTS_DIR)/paths_$$table.tsv"; \
	done

hold-cells:
	mkdir -p $(REPORTS_DIR)
	@for corner in fast:FF slow:SS; do \
	  DEF_FILE=$(CHECKS_DEF) PLATFORM_DIR=$(CHECKS_PLATFORM) CORNER=$${corner%:*} \
	    SPEF_FILE=$(REPORTS_SIGNOFF)/parasitics/$${corner#*:}.spef CHAINS_FILE=$(dir $(CHECKS_DEF))scan_chains.txt OUT_FILE=$(REPORTS_DIR)/hold_cells_$${corner%:*}.tsv \
	    $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/hold_buffers.tcl > $(REPORTS_DIR)/hold_cells_$${corner%:*}.log 2>&1 || \
	    { tail -n 5 $(REPORTS_DIR)/hold_cells_$${corner%:*}.log; exit 1; }; \
	done
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/hold_cell_summary.py --fast $(REPORTS_DIR)/hold_cells_fast.tsv \
	  --slow $(REPORTS_DIR)/hold_cells_slow.tsv --power $(REPORTS_SIGNOFF)/power/instances.tsv \
	  
