ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG := signoff/pim_canceller.toml
SIGNOFF_OUT := $(ROOT)/build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT := $(ROOT)/build/pim_canceller/layout
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

.DEFAULT_GOAL := help

include tools/sim.mk
include tools/flow.mk
include tools/scan.mk
include tools/power.mk
include tools/lockstep.mk
include scripts/checks.mk

.PHONY: help
help:
	@echo "model-test cases cases-check sim xcheck taps-sweep lockstep bench"
	@echo "synth floorplan place image equivalence early check-floorplan check-slices"
	@echo "route final views equivalence-final equivalence-reference scan-shift final-checks model-compare least-period"
	@echo "power-counts power-report"
	@echo "ci signoff handoff [RUN=rNN]"

# model and cases
.PHONY: model-test cases cases-check
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	$(PYTHON) model/gen_cases.py
	diff -r build/cases-check/committed tests/cases

# simulation
.PHONY: sim xcheck taps-sweep
sim: sim-bench

xcheck: sim-xcheck

taps-sweep:
	scripts/taps_sweep.sh $(ROOT)/build/taps_sweep

# sign-off groups while working
.PHONY: bench mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mutants

# checks on the placed design
.PHONY: early check-floorplan check-slices
early: $(LAYOUT)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/place.def -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

check-floorplan: $(LAYOUT)/place.def
	DEF_FILE=$(LAYOUT)/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-slices: $(LAYOUT)/place.def
	DEF_FILE=$(LAYOUT)/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init flow/scripts/check_slices.tcl

# whole sign-off from a clean checkout
.PHONY: signoff
signoff: final views equivalence-final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/pim_canceller; \
	status=$$?; \
	$(MAKE) -k scan-shift final-checks model-compare xcheck sim taps-sweep lockstep || status=1; \
	exit $$status

# power by unit and kind from the sign-off's power report, with the workload's load counts and the hold cells
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/pim_canceller

# baseline sign-off folder and its layout folder, for the comparison
POWER_BASELINE ?=
POWER_BASELINE_LAYOUT ?=
POWER_BASELINE_FLAGS = $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE) \
	--baseline-netlist $(POWER_BASELINE_LAYOUT)/final.v --baseline-chains $(POWER_BASELINE_LAYOUT)/scan_chains.txt)
ifneq ($(POWER_BASELINE),)
ifeq ($(POWER_BASELINE_LAYOUT),)
$(error POWER_BASELINE needs POWER_BASELINE_LAYOUT)
endif
endif

.PHONY: power-report
power-report: power-counts hold-cells
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF) --netlist $(LAYOUT)/final.v --chains $(LAYOUT)/scan_chains.txt \
	  --counts $(POWER_DIR)/counts.log --hold-fast $(REPORTS_DIR)/hold_cells_fast.tsv \
	  --hold-slow $(REPORTS_DIR)/hold_cells_slow.tsv $(POWER_BASELINE_FLAGS) \
	  > $(POWER_DIR)/breakdown.txt || { cat $(POWER_DIR)/breakdown.txt; exit 1; }
	cat $(POWER_DIR)/breakdown.txt

# hand-off of the signed-off build
HANDOFF := $(ROOT)/build/handoff
RUN ?=

.PHONY: handoff
handoff: final views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(LAYOUT)/final.gds $(HANDOFF)/pim_canceller.gds
	cp $(LAYOUT)/final.v $(HANDOFF)/pim_canceller.v
	cp $(addprefix $(LAYOUT)/pim_canceller,.lef .spef .sdc _shift.sdc _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib) $(HANDOFF)/
	cp $(LAYOUT)/scan_chains.txt $(HANDOFF)/pim_canceller_scan_chains.txt
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --report $(SIGNOFF_OUT)/pim_canceller/report.json --run '$(RUN)'

# continuous integration
.PHONY: ci
ci:
	.ci/run
