ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# layout configuration
# VARIANT is empty for the default layout, or names another layout of the same RTL whose flow settings are
# flow/VARIANT.mk: the compact derivative (compact, the default's netlist in a smaller outline) or the
# 1.2 GHz speed grade (fast, its own synthesis at the grade's clk period in the default outline). Each
# variant builds in build/pim_canceller_VARIANT, signs off with signoff/pim_canceller_VARIANT.toml and
# keeps its checks, reports and hand-off in folders of its own.
VARIANT ?=
VARIANTS := compact fast
SUFFIX := $(if $(VARIANT),_$(VARIANT))
LAYOUT_NAME := pim_canceller$(SUFFIX)
ifneq ($(VARIANT),)
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT '$(VARIANT)' is none of: $(VARIANTS))
endif
endif
FLOW_CONFIG := $(ROOT)/flow/$(if $(VARIANT),$(VARIANT),config).mk
BUILD_DIR := $(ROOT)/build/$(LAYOUT_NAME)
LAYOUT := $(BUILD_DIR)/layout

# clk period in ps of a speed grade, from its flow settings; the constraints read it from the environment,
# and take 941 ps where it is unset
PIM_CLK_PERIOD := $(shell sed -n 's/^export PIM_CLK_PERIOD *= *//p' $(FLOW_CONFIG))
ifeq ($(PIM_CLK_PERIOD),)
unexport PIM_CLK_PERIOD
else
export PIM_CLK_PERIOD
endif
# synthesis options of a speed grade, from its flow settings
SYNTH_EFFORT := $(shell sed -n 's/^export SYNTH_EFFORT *= *//p' $(FLOW_CONFIG))
SYNTH_POWER_WEIGHT := $(shell sed -n 's/^export SYNTH_POWER_WEIGHT *= *//p' $(FLOW_CONFIG))
SYNTH_CLOCK_LATENCY := $(shell sed -n 's/^export SYNTH_CLOCK_LATENCY *= *//p' $(FLOW_CONFIG))
export SYNTH_EFFORT SYNTH_POWER_WEIGHT SYNTH_CLOCK_LATENCY
# a speed grade has its own synthesis; a derivative lays out the default's netlist
SYNTH_DIR := $(if $(PIM_CLK_PERIOD),$(BUILD_DIR),$(ROOT)/build/pim_canceller)/synth

SIGNOFF_CONFIG := signoff/$(LAYOUT_NAME).toml
SIGNOFF_OUT := $(ROOT)/build/signoff
SIGNOFF_RUN := $(SIGNOFF_OUT)/$(LAYOUT_NAME)
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# the own checks of the chosen layout
CHECKS_LAYOUT := $(LAYOUT)
CHECKS_DIR := $(ROOT)/build/checks$(SUFFIX)
CHECKS_FLOW_CONFIG := $(FLOW_CONFIG)
REPORTS_SIGNOFF := $(SIGNOFF_RUN)
REPORTS_DIR := $(ROOT)/build/reports$(SUFFIX)
SCAN_LAYOUT := $(LAYOUT)
SCAN_DIR := $(ROOT)/build/scan_shift$(SUFFIX)
SIGNOFF_PARASITICS := $(SIGNOFF_RUN)/parasitics

.DEFAULT_GOAL := help

include tools/sim.mk
include tools/flow.mk
include tools/eco.mk
include tools/scan.mk
include tools/power.mk
include tools/lockstep.mk
include tools/layout_checks.mk
include scripts/checks.mk

.PHONY: help
help:
	@echo "model-test cases cases-check sim xcheck taps-sweep lockstep eco-lockstep bench"
	@echo "synth floorplan place image equivalence early check-floorplan check-slices"
	@echo "route final views equivalence-final equivalence-reference scan-shift final-checks model-compare least-period"
	@echo "power-counts power-report"
	@echo "ci signoff handoff [RUN=rNN]"
	@echo "VARIANT=compact or VARIANT=fast selects the compact derivative or the 1.2 GHz grade for the layout targets and their checks"
	@echo "datapath-fill stage-timing [STAGE=5_1_grt]"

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/bench$(SUFFIX)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/mutants$(SUFFIX)

# checks on the placed design; the floorplan, datapath fill and slice checks (check-floorplan, datapath-fill,
# check-slices) are those of tools/layout_checks.mk
.PHONY: early
# the deciding budget of the outline (PIM canceller specification, section "The compact derivative")
DATAPATH_FILL_MAX ?= 0.65
early: $(LAYOUT)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/place.def -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early$(SUFFIX)

# whole sign-off from a clean checkout
# Every layout is built side by side with its ECO of release 3.3, with the cores shared out. The six databases are
# then signed off, two at a time since each sign-off run takes up to a third of the memory, each followed by its
# own checks, and the RTL checks of both releases run once.
# With --record the sign-off runs take turns, since each of them writes runs/signoff.csv. Each layout's
# output is kept in build/signoff/make_LAYOUT.log and printed at the end.
SIGNOFF_LAYOUTS := default $(VARIANTS)
SIGNOFF_BUILD_CORES ?= 5
SIGNOFF_PARALLEL ?= 2
RECORDING := $(filter --record,$(SIGNOFF_FLAGS))
variant_arg = VARIANT=$$(test $(1) = default || echo $(1))

.PHONY: signoff signoff-build signoff-layout
signoff: synth
	@started=$$(date +%s); status=0; mkdir -p $(SIGNOFF_OUT); \
	pids=""; for layout in $(SIGNOFF_LAYOUTS); do \
	  $(MAKE) --no-print-directory $(call variant_arg,$$layout) NUM_CORES=$(SIGNOFF_BUILD_CORES) signoff-build \
	    > $(SIGNOFF_OUT)/make_$$layout.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for layout in $(SIGNOFF_LAYOUTS); do echo "$$layout signoff-layout"; echo "$$layout eco-signoff-layout"; done | \
	  xargs -P $(if $(RECORDING),1,$(SIGNOFF_PARALLEL)) -L 1 sh -c \
	  '$(MAKE) --no-print-directory $(call variant_arg,$$0) $$1 >> $(SIGNOFF_OUT)/make_$$0$$(test $$1 = signoff-layout || echo _eco).log 2>&1' \
	  || status=1; \
	for layout in $(SIGNOFF_LAYOUTS); do for suffix in "" _eco; do \
	  echo "== layout $$layout$$suffix"; cat $(SIGNOFF_OUT)/make_$$layout$$suffix.log; \
	done; done; \
	echo "== RTL checks"; \
	$(MAKE) -k xcheck sim taps-sweep lockstep eco-xcheck eco-sim eco-lockstep || status=1; \
	for layout in $(SIGNOFF_LAYOUTS); do for suffix in "" _eco; do \
	  echo "signoff: $$layout$$suffix: $$(grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/make_$$layout$$suffix.log | tail -n 1)"; \
	done; done; \
	echo "signoff: $$(( $$(date +%s) - started )) s, status $$status"; \
	exit $$status

# the layout, its views and the equivalence of its final netlist, and the same for its ECO of release 3.3
signoff-build: final views equivalence-final eco eco-views eco-equivalence

# the sign-off run of one layout, then its own checks
signoff-layout: signoff-build
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUN); \
	status=$$?; \
	$(MAKE) -k scan-shift final-checks model-compare || status=1; \
	exit $$status

# the sign-off run of the layout's ECO of release 3.3, then its own checks
# The frozen check compares with the base layout's final DEF, so the base layout's final stage is made too.
ECO_SIGNOFF_CONFIG := signoff/$(LAYOUT_NAME)_eco.toml
ECO_SIGNOFF_RUN := $(SIGNOFF_OUT)/$(LAYOUT_NAME)_eco

.PHONY: eco-signoff-layout
eco-signoff-layout: final eco eco-views eco-equivalence
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_RUN); \
	status=$$?; \
	$(MAKE) -k eco-scan-shift eco-final-checks eco-model-compare || status=1; \
	exit $$status

# power by unit and kind from the sign-off's power report, with the workload's load counts and the hold cells
POWER_SIGNOFF ?= $(SIGNOFF_RUN)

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

# hand-off of every signed-off layout, each in a folder of its own
HANDOFF := $(ROOT)/build/handoff$(SUFFIX)
RUN ?=

.PHONY: handoff handoff-layout
# Release 3.3 is the ECO database of each layout, and make handoff writes its views. make handoff-3.1 writes
# those of release 3.1.
define handoff_recipe
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2)/final.gds $(1)/pim_canceller.gds
	cp $(2)/final.v $(1)/pim_canceller.v
	cp $(addprefix $(2)/pim_canceller,.lef .spef .sdc _shift.sdc _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib) $(1)/
	cp $(2)/scan_chains.txt $(1)/pim_canceller_scan_chains.txt
	$(PYTHON) scripts/handoff_manifest.py --folder $(1) --report $(3)/report.json --run '$(RUN)' \
	  --layout '$(4) ($(patsubst $(ROOT)/%,%,$(FLOW_CONFIG)))'
endef

.PHONY: handoff-3.1 eco-handoff-layout
handoff:
	@for layout in $(SIGNOFF_LAYOUTS); do \
	  $(MAKE) --no-print-directory $(call variant_arg,$$layout) eco-handoff-layout || exit 1; \
	done

handoff-3.1:
	@for layout in $(SIGNOFF_LAYOUTS); do \
	  $(MAKE) --no-print-directory $(call variant_arg,$$layout) handoff-layout || exit 1; \
	done

handoff-layout: final views
	$(call handoff_recipe,$(HANDOFF),$(LAYOUT),$(SIGNOFF_RUN),$(LAYOUT_NAME))

eco-handoff-layout: eco eco-views
	$(call handoff_recipe,$(HANDOFF)_eco,$(ECO_LAYOUT),$(ECO_SIGNOFF_RUN),$(LAYOUT_NAME)_eco)

# release 3.3 sources
# The release 3.1 sources stay as they are. A copy of them takes the patches of eco/, and only files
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

# release 3.3 model and cases: the patched model's unit tests, then the patched generator run in a copy of the
# patched sources, whose cases must equal the patched ones, like cases-check for release 3.1
ECO_CASES_CHECK := $(ECO_DIR)/cases-check

.PHONY: eco-cases-check
eco-cases-check: eco-sources
	rm -rf $(ECO_CASES_CHECK)
	mkdir -p $(ECO_CASES_CHECK)/tests
	cp -r $(ECO_SOURCES)/model $(ECO_CASES_CHECK)/
	cd $(ECO_CASES_CHECK) && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	cd $(ECO_CASES_CHECK) && $(PYTHON) model/gen_cases.py
	diff -r $(ECO_SOURCES)/tests/cases $(ECO_CASES_CHECK)/tests/cases

# own checks of the ECO layouts and of the patched sources
ECO_CHECKS := clock-report vt-share final-floorplan final-slices final-checks model-compare
ECO_CHECK_FOLDERS := CHECKS_LAYOUT=$(ECO_LAYOUT) CHECKS_DIR=$(ROOT)/build/checks$(SUFFIX)_eco \
	REPORTS_SIGNOFF=$(ECO_SIGNOFF_RUN) REPORTS_DIR=$(ROOT)/build/reports$(SUFFIX)_eco

.PHONY: eco-scan-shift $(addprefix eco-,$(ECO_CHECKS)) eco-xcheck eco-sim eco-bench eco-mutants
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(ECO_LAYOUT) SCAN_DIR=$(ROOT)/build/scan_shift$(SUFFIX)_eco

$(addprefix eco-,$(ECO_CHECKS)): eco-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_FOLDERS)

eco-xcheck: eco-sources
	$(MAKE) --no-print-directory xcheck SIM_RTL_DIR=$(ECO_SOURCES)/rtl SIM_DIR=$(ECO_DIR)/sim

eco-sim: eco-sources
	$(MAKE) --no-print-directory sim SIM_RTL_DIR=$(ECO_SOURCES)/rtl SIM_BENCH=$(ECO_SOURCES)/tb/pim_canceller_tb.sv SIM_DIR=$(ECO_DIR)/sim \
	  SIM_PLUSARGS=+cases=$(ECO_SOURCES)/tests/cases

eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco_bench$(SUFFIX)

eco-mutants: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco_mutants$(SUFFIX)

# continuous integration
.PHONY: ci
ci:
	.ci/run
