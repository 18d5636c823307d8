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
include tools/eco.mk
include tools/scan.mk
include scripts/checks.mk

.PHONY: help
help:
	@echo "model-test cases cases-check sim xcheck taps-sweep bench"
	@echo "synth floorplan place image equivalence early check-floorplan check-slices"
	@echo "route final views equivalence-final scan-shift final-checks model-compare"
	@echo "eco-sources eco-cases-check eco eco-views eco-equivalence eco-scan-shift eco-final-checks eco-model-compare"
	@echo "eco-xcheck eco-sim eco-taps-sweep eco-bench eco-mutants"
	@echo "ci signoff signoff-1.0 handoff handoff-1.0 [RUN=rNN]"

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

.PHONY: eco-bench eco-mutants
eco-bench: eco-sources
	signoff run signoff/pim_canceller_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco_bench

eco-mutants: eco-sources
	signoff run signoff/pim_canceller_eco.toml --only coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco_mutants

# checks on the placed design
.PHONY: early check-floorplan check-slices
early: $(LAYOUT)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/place.def -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

check-floorplan: $(LAYOUT)/place.def
	DEF_FILE=$(LAYOUT)/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-slices: $(LAYOUT)/place.def
	DEF_FILE=$(LAYOUT)/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init flow/scripts/check_slices.tcl

# whole sign-off from a clean checkout
# Release 1.1 is the ECO database. Release 1.0 is signed off from its own configuration by signoff-1.0.
ECO_SIGNOFF_CONFIG := signoff/pim_canceller_eco.toml

.PHONY: signoff signoff-1.0
# The frozen check compares the ECO with the routed DEF of release 1.0, which the ECO itself does not need.
signoff: $(LAYOUT)/final.def eco eco-views eco-equivalence
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/pim_canceller_eco; \
	status=$$?; \
	$(MAKE) -k eco-scan-shift eco-final-checks eco-model-compare eco-xcheck eco-sim eco-taps-sweep || status=1; \
	exit $$status

signoff-1.0: final views equivalence-final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/pim_canceller; \
	status=$$?; \
	$(MAKE) -k scan-shift final-checks model-compare sim || status=1; \
	exit $$status

# hand-off of the signed-off build
HANDOFF := $(ROOT)/build/handoff
RUN ?=

define handoff_recipe
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(1)/final.gds $(HANDOFF)/pim_canceller.gds
	cp $(1)/final.v $(HANDOFF)/pim_canceller.v
	cp $(addprefix $(1)/pim_canceller,.lef .spef .sdc _shift.sdc _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib) $(HANDOFF)/
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --report $(2)/report.json --run '$(RUN)'
endef

.PHONY: handoff handoff-1.0
handoff: eco eco-views
	$(call handoff_recipe,$(ROOT)/build/eco/layout,$(SIGNOFF_OUT)/pim_canceller_eco)

handoff-1.0: final views
	$(call handoff_recipe,$(LAYOUT),$(SIGNOFF_OUT)/pim_canceller)

# release 1.1 sources
# The release 1.0 sources stay as they are. A copy of them takes the patches of eco/, and only files
# whose content changed are replaced, so that later stages see no new dates.
ECO_DIR := $(ROOT)/build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_DIR)/patching
	mkdir -p $(ECO_DIR)/patching/tests $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_DIR)/patching/
	cp -r tests/cases $(ECO_DIR)/patching/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_DIR)/patching < $$patch || exit 1; done
	find $(ECO_DIR)/patching \( -name '*.orig' -o -name '*.rej' \) | grep -q . && exit 1 || true
	cd $(ECO_DIR)/patching && find . -type f | while read -r file; do \
	  cmp -s $$file $(ECO_SOURCES)/$$file || { mkdir -p $(ECO_SOURCES)/$$(dirname $$file) && cp $$file $(ECO_SOURCES)/$$file; }; \
	done
	cd $(ECO_SOURCES) && find . -type f | while read -r file; do test -e $(ECO_DIR)/patching/$$file || rm $$file; done
	rm -rf $(ECO_DIR)/patching

# editing the patches: make eco-edit copies the patched sources to build/eco/edit once, and
# make eco-patches writes eco/*.patch back from that copy
ECO_EDIT ?= $(ECO_DIR)/edit

.PHONY: eco-edit eco-patches
eco-edit: eco-sources
	test -d $(ECO_EDIT) || cp -r $(ECO_SOURCES) $(ECO_EDIT)

eco-patches:
	scripts/eco_patches.sh $(ECO_EDIT)

# release 1.1 cases: the patched model's unit tests, then the patched generator run in a copy of the patched sources,
# whose cases must equal the patched ones, like cases-check for release 1.0
ECO_CASES_CHECK := $(ECO_DIR)/cases-check

.PHONY: eco-cases-check
eco-cases-check: eco-sources
	rm -rf $(ECO_CASES_CHECK)
	mkdir -p $(ECO_CASES_CHECK)/tests
	cp -r $(ECO_SOURCES)/model $(ECO_CASES_CHECK)/
	cd $(ECO_CASES_CHECK) && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	cd $(ECO_CASES_CHECK) && $(PYTHON) model/gen_cases.py
	diff -r $(ECO_SOURCES)/tests/cases $(ECO_CASES_CHECK)/tests/cases

# checks of the project's own on release 1.1
# The same checks as for release 1.0 run on the ECO database and on the patched sources.
ECO_CHECKS := clock-report vt-share final-floorplan final-slices final-checks model-compare
ECO_CHECK_FOLDERS := CHECKS_LAYOUT=$(ECO_DIR)/layout CHECKS_DIR=$(ECO_DIR)/checks MODEL_COMPARE_DIR=$(ECO_DIR)/checks/model_compare

.PHONY: eco-scan-shift $(addprefix eco-,$(ECO_CHECKS)) eco-xcheck eco-sim eco-taps-sweep
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(ECO_DIR)/layout SCAN_DIR=$(ECO_DIR)/scan_shift

$(addprefix eco-,$(ECO_CHECKS)): eco-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_FOLDERS)

eco-xcheck: eco-sources
	$(MAKE) --no-print-directory xcheck SIM_RTL_DIR=$(ECO_SOURCES)/rtl SIM_DIR=$(ECO_DIR)/sim

eco-sim: eco-sources
	$(MAKE) --no-print-directory sim SIM_RTL_DIR=$(ECO_SOURCES)/rtl SIM_BENCH=$(ECO_SOURCES)/tb/pim_canceller_tb.sv SIM_DIR=$(ECO_DIR)/sim

eco-taps-sweep: eco-sources
	scripts/taps_sweep.sh $(ECO_DIR)/taps_sweep $(ECO_SOURCES)

# continuous integration
.PHONY: ci
ci:
	.ci/run
