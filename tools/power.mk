POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_DIR ?= $(POWER_ROOT)/build/power
POWER_RTL ?= $(wildcard $(POWER_ROOT)/rtl/*.v)
POWER_MODELS ?= $(wildcard $(POWER_ROOT)/tb/models/*.v)
POWER_BENCH ?= $(POWER_ROOT)/tb/pim_canceller_tb.sv
POWER_COUNTS ?= $(POWER_ROOT)/tests/power/pim_power_counts.sv
POWER_TEST ?= workload
# clk period of the workload run in ns: that of the layout's flow settings (PIM_CLK_PERIOD in ps, which the top
# Makefile exports from them, 941 where they set none), unless given
POWER_PERIOD_NS ?= $(shell awk 'BEGIN { print $(or $(PIM_CLK_PERIOD),941) / 1000 }')
POWER_THREADS ?= 4
POWER_SEED ?= 1

POPPY ?= poppy

.PHONY: power-counts

# load counts of the ungated registers, the clock gate enables and the SRAM ports over the workload run
power-counts:
	mkdir -p $(POWER_DIR)
	printf '%s\n' $(POWER_RTL) $(POWER_MODELS) $(POWER_BENCH) $(POWER_COUNTS) > $(POWER_DIR)/counts.f
	cd $(POWER_ROOT) && $(POPPY) sim -f $(POWER_DIR)/counts.f --top pim_power_counts --seed $(POWER_SEED) --threads 1 \
	  --build-threads $(POWER_THREADS) --timescale 1ns/1ps +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) \
	  > $(POWER_DIR)/counts.log 2>&1; status=$$?; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_DIR)/counts.log && grep -q '^LOADS' $(POWER_DIR)/counts.log \
	  && grep -q '^GATE' $(POWER_DIR)/counts.log \
	  || (tail -n 20 $(POWER_DIR)/counts.log; exit 1)
