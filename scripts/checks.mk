CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_LAYOUT ?= $(CHECKS_ROOT)/build/pim_canceller/layout
CHECKS_DEF ?= $(CHECKS_LAYOUT)/final.def
CHECKS_NETLIST ?= $(CHECKS_LAYOUT)/final.v
CHECKS_DIR ?= $(CHECKS_ROOT)/build/checks
CHECKS_FLOW_CONFIG ?= $(CHECKS_ROOT)/flow/config.mk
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
	DEF_FILE=$(CHECKS_DEF) FLOW_CONFIG=$(CHECKS_FLOW_CONFIG) PLATFORM_DIR=$(CHECKS_PLATFORM) \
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

# The tables read the flop libraries without the clock gate's "when" condition, as model-compare does,
# so that the registers behind a gate are clocked in shift mode too.
path-tables:
	mkdir -p $(REPORTS_DIR)
	@sequential=$$(mktemp -d) && trap 'rm -rf $$sequential' EXIT && \
	$(call SEQUENTIAL_COPIES,$$sequential) && \
	for table in $(PATH_TABLES); do \
	  set -- $$(echo $$table | tr _ ' '); \
	  SIGNOFF_DIR=$(REPORTS_SIGNOFF) PLATFORM_DIR=$(CHECKS_PLATFORM) SEQUENTIAL_DIR=$$sequential \
	    MODE=$$1 LIBRARY_CORNER=$$2 DELAY_TYPE=$$3 COUNT=$$4 \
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
	  

# timing models against flat timing of the final netlist, at both corners of both modes
MODEL_COMPARE_DIR ?= $(CHECKS_DIR)/model_compare
MODEL_COMPARE_JOBS ?= 4
MODEL_COMPARE_CASES := func_slow func_fast shift_slow shift_fast
MODEL_COMPARE_SDC_func := $(CHECKS_ROOT)/flow/constraints/pim_canceller.sdc
MODEL_COMPARE_SDC_shift := $(CHECKS_ROOT)/flow/constraints/pim_canceller_shift.sdc
MODEL_COMPARE_LIB_func_slow := $(CHECKS_LAYOUT)/pim_canceller_ss.lib
MODEL_COMPARE_LIB_func_fast := $(CHECKS_LAYOUT)/pim_canceller_ff.lib
MODEL_COMPARE_LIB_shift_slow := $(CHECKS_LAYOUT)/pim_canceller_shift_ss.lib
MODEL_COMPARE_LIB_shift_fast := $(CHECKS_LAYOUT)/pim_canceller_shift_ff.lib
MODEL_COMPARE_RUN = SIDE=$(2) MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) \
	RESULT_DIR=$(MODEL_COMPARE_DIR) PLATFORM_DIR=$(CHECKS_PLATFORM) SEQUENTIAL_DIR=$(MODEL_COMPARE_SEQUENTIAL) \
	NETLIST_FILE=$(CHECKS_NETLIST) SPEF_FILE=$(CHECKS_LAYOUT)/pim_canceller.spef LEF_FILE=$(CHECKS_LAYOUT)/pim_canceller.lef \
	MODEL_FILE=$(MODEL_COMPARE_LIB_$(1)) SDC_FILE=$(MODEL_COMPARE_SDC_$(word 1,$(subst _, ,$(1)))) \
	$(CHECKS_OPENROAD) -exit -no_init -threads 1 $(CHECKS_ROOT)/scripts/model_compare.tcl

# OpenSTA passes no clock edge through an ICG whose clock arc carries the kit's "when" condition once scan_en
# holds SE high, which leaves every gated register untimed in shift mode. Both sides read run-time copies
# of the flop libraries without that condition, made outside the repository.
# run-time copies of the kit's flop libraries without that condition, into the folder $(1)
SEQUENTIAL_COPIES = for library in $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib; do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$library > $(1)/$$(basename $$library) || exit 1; \
	done

.PHONY: model-compare
model-compare:
	rm -rf $(MODEL_COMPARE_DIR)
	mkdir -p $(MODEL_COMPARE_DIR)
	sequential=$$(mktemp -d) && trap 'rm -rf $$sequential' EXIT && \
	$(call SEQUENTIAL_COPIES,$$sequential) && \
	$(MAKE) --no-print-directory -j $(MODEL_COMPARE_JOBS) MODEL_COMPARE_SEQUENTIAL=$$sequential \
	  $(foreach case,$(MODEL_COMPARE_CASES),$(MODEL_COMPARE_DIR)/$(case)_model.txt $(MODEL_COMPARE_DIR)/$(case)_flat.txt)
	$(call MODEL_COMPARE_RUN,,compare)

$(MODEL_COMPARE_DIR)/%_model.txt:
	$(call MODEL_COMPARE_RUN,$*,model) > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

$(MODEL_COMPARE_DIR)/%_flat.txt:
	$(call MODEL_COMPARE_RUN,$*,flat) > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }
