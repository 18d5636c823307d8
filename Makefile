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
include scripts/checks.mk

.PHONY: help
help:
	@echo "model-test cases cases-check sim xcheck taps-sweep bench"
	@echo "synth floorplan place image equivalence early check-floorplan check-slices"
	@echo "route final views equivalence-final scan-shift final-checks model-compare"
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
	$(MAKE) scan-shift final-checks model-compare sim || status=1; \
	exit $$status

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
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --report $(SIGNOFF_OUT)/pim_canceller/report.json --run '$(RUN)'

# release 1.1 sources
# The release 1.0 sources stay as they are. A copy of them takes the patches of eco/, and only files
# whose content changed are replaced, so that later stages see no new dates.
ECO_DIR := $(ROOT)/build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_SOURCE_DIRS := rtl tb model tests/cases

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

# continuous integration
.PHONY: ci
ci:
	.ci/run
