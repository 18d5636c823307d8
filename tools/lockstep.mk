LOCKSTEP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LOCKSTEP_DIR ?= $(LOCKSTEP_ROOT)/build/lockstep
LOCKSTEP_REFERENCE ?= 46bc387
LOCKSTEP_MODELS ?= $(wildcard $(LOCKSTEP_ROOT)/tb/models/*.v)
LOCKSTEP_BENCH ?= $(LOCKSTEP_ROOT)/tb/pim_canceller_tb.sv
LOCKSTEP_TOP ?= pim_canceller_tb
LOCKSTEP_THREADS ?= 3
LOCKSTEP_SEED ?= 1
LOCKSTEP_PYTHON ?= python3

POPPY ?= poppy
LOCKSTEP_FLAGS ?= --top $(LOCKSTEP_TOP) --seed $(LOCKSTEP_SEED) --threads 1 --build-threads $(LOCKSTEP_THREADS) \
  --timescale 1ns/1ps

.PHONY: lockstep

# reference RTL from git and the RTL of this tree side by side under the testbench, on every run of design.json
# stream payloads are compared while valid, and the stream valids and the readies by their transfers in order
lockstep:
	rm -rf $(LOCKSTEP_DIR)
	$(LOCKSTEP_PYTHON) $(LOCKSTEP_ROOT)/scripts/lockstep_wrapper.py --reference $(LOCKSTEP_REFERENCE) --out $(LOCKSTEP_DIR)
	{ cat $(LOCKSTEP_DIR)/sources.f && printf '%s\n' $(LOCKSTEP_MODELS) $(LOCKSTEP_BENCH); } > $(LOCKSTEP_DIR)/bench.f
	mkdir -p $(LOCKSTEP_DIR)/logs
	@cd $(LOCKSTEP_ROOT) && runs=0; failed=0; clk_total=0; hclk_total=0; unknown_total=0; transfer_total=0; shape=""; \
	while read -r run plusargs; do \
	  log=$(LOCKSTEP_DIR)/logs/$$run.log; \
	  $(POPPY) sim -f $(LOCKSTEP_DIR)/bench.f $(LOCKSTEP_FLAGS) $$plusargs > $$log 2>&1 < /dev/null; \
	  status=$$?; runs=$$((runs + 1)); \
	  set -- $$(grep '^LOCKSTEP ' $$log | tail -n 1); \
	  clk=$${3:-0}; hclk=$${5:-0}; ports=$${7:-0}; bits=$${9:-0}; differences=$${11:-0}; unknown=$${13:-0}; transfers=$${15:-0}; \
	  last=$$(grep -v -e '^LOCKSTEP ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$# -ne 15 ]; then reason="no compare summary"; \
	  elif [ $$differences -ne 0 ]; then \
	    reason="$$differences differences, first $$(sed -n 's/^ERROR: .*: lockstep: //p' $$log | head -n 1)"; \
	  elif [ $$status -ne 0 ]; then reason="exit code $$status, $$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log)"; \
	  elif grep -q -e '^ERROR' -e 'BENCH FAIL' $$log; then reason="$$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log)"; \
	  elif [ "$$last" != "BENCH PASS" ]; then reason="the testbench did not end with BENCH PASS"; \
	  elif [ $$clk -eq 0 ] || [ $$hclk -eq 0 ]; then reason="no clock edge compared"; \
	  elif [ $$transfers -eq 0 ]; then reason="no stream transfer compared"; \
	  else reason=""; fi; \
	  if [ $$# -eq 15 ]; then \
	    clk_total=$$((clk_total + clk)); hclk_total=$$((hclk_total + hclk)); \
	    unknown_total=$$((unknown_total + unknown)); transfer_total=$$((transfer_total + transfers)); shape="$$ports ports of $$bits bits"; \
	  fi; \
	  if [ -z "$$reason" ]; then \
	    echo "pass $$run: $$clk clk and $$hclk hclk edges, $$transfers transfers in order, $$unknown bit-edges unknown on both sides"; \
	  else \
	    echo "FAIL $$run: $$reason (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(LOCKSTEP_DIR)/runs.txt; \
	echo "lockstep against $(LOCKSTEP_REFERENCE): $$((runs - failed)) of $$runs runs pass," \
	  "$$clk_total clk and $$hclk_total hclk edges compared on $${shape:-no ports}," \
	  "$$transfer_total transfers compared in order," \
	  "$$unknown_total bit-edges unknown on both sides"; \
	test $$runs -gt 0 && test $$failed -eq 0

# release 3.1 RTL of this tree and the patched RTL of release 3.3 side by side under the unpatched testbench,
# every output at every edge but the accesses that the error power monitor's rule covers
ECO_LOCKSTEP_DIR ?= $(LOCKSTEP_ROOT)/build/eco/lockstep
ECO_LOCKSTEP_CURRENT ?= $(LOCKSTEP_ROOT)/eco/design.json

.PHONY: eco-lockstep
eco-lockstep: eco-sources
	rm -rf $(ECO_LOCKSTEP_DIR)
	$(LOCKSTEP_PYTHON) $(LOCKSTEP_ROOT)/scripts/eco_lockstep.py prepare --current $(ECO_LOCKSTEP_CURRENT) \
	  --out $(ECO_LOCKSTEP_DIR)
	{ cat $(ECO_LOCKSTEP_DIR)/sources.f && printf '%s\n' $(LOCKSTEP_MODELS) $(LOCKSTEP_BENCH); } > $(ECO_LOCKSTEP_DIR)/bench.f
	mkdir -p $(ECO_LOCKSTEP_DIR)/logs
	@cd $(LOCKSTEP_ROOT) && while read -r run plusargs; do \
	  $(POPPY) sim -f $(ECO_LOCKSTEP_DIR)/bench.f $(LOCKSTEP_FLAGS) $$plusargs \
	    > $(ECO_LOCKSTEP_DIR)/logs/$$run.log 2>&1 < /dev/null; \
	  echo $$? > $(ECO_LOCKSTEP_DIR)/logs/$$run.status; \
	done < $(ECO_LOCKSTEP_DIR)/runs.txt
	$(LOCKSTEP_PYTHON) $(LOCKSTEP_ROOT)/scripts/eco_lockstep.py summary --out $(ECO_LOCKSTEP_DIR)
