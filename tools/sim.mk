SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_DIR ?= $(SIM_ROOT)/build/sim
SIM_RTL_DIR ?= $(SIM_ROOT)/rtl
SIM_RTL ?= $(wildcard $(SIM_RTL_DIR)/*.v)
SIM_MODELS ?= $(wildcard $(SIM_ROOT)/tb/models/*.v)
SIM_BENCH ?= $(SIM_ROOT)/tb/pim_canceller_tb.sv
SIM_TOP ?= pim_canceller_tb
SIM_PERIOD_NS ?= 0.941
SIM_THREADS ?= 4
SIM_SEED ?= 1

SIM_RUNS ?= workload stalls reset_clk reset_hclk pingpong delay saturation ecc modes ahb alignment align_lost
SIM_ARGS_stalls ?= +seed=1
# plusargs of every run, such as the case folder of the patched sources
SIM_PLUSARGS ?=

POPPY ?= poppy
POPPY_FLAGS ?= --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_THREADS) --timescale 1ns/1ps
VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module $(SIM_TOP) -j $(SIM_THREADS)

XCHECK_BENCH ?= $(SIM_ROOT)/scripts/xcheck_reset.sv
XCHECK_TOP ?= pim_canceller_xcheck

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL or reports an error
define sim_verdict
test -z "$$(grep -l -e 'BENCH FAIL' -e '^%Error' -e '^%Fatal' $(1))" && \
test "$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $(1) | tail -n 1)" = "BENCH PASS"
endef

.PHONY: sim-bench sim-run sim-taps sim-bench-verilator sim-xcheck

$(SIM_DIR)/bench.f: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $@

# every run in the team simulator
sim-bench: $(SIM_DIR)/bench.f
	mkdir -p $(SIM_DIR)/poppy
	@cd $(SIM_ROOT) && failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.log; \
	  case $$run in stalls) extra="$(SIM_ARGS_stalls)";; *) extra="";; esac; \
	  $(POPPY) sim -f $(SIM_DIR)/bench.f $(POPPY_FLAGS) +test=$$run $$extra $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call sim_verdict,$$log); then echo "pass $$run"; else echo "FAIL $$run (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# one run, for example make sim-run SIM_TEST=stalls SIM_ARGS=+seed=2
sim-run: $(SIM_DIR)/bench.f
	cd $(SIM_ROOT) && $(POPPY) sim -f $(SIM_DIR)/bench.f $(POPPY_FLAGS) +test=$(SIM_TEST) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS)

# the case of the TAPS that SIM_RTL_DIR is built with
sim-taps: $(SIM_DIR)/bench.f
	cd $(SIM_ROOT) && $(POPPY) sim -f $(SIM_DIR)/bench.f $(POPPY_FLAGS) +test=taps +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/taps.log 2>&1; \
	status=$$?; cat $(SIM_DIR)/taps.log; \
	test $$status -eq 0 && $(call sim_verdict,$(SIM_DIR)/taps.log)

# every run in Verilator, as sign-off builds it
$(SIM_DIR)/verilator/bench: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator/obj -o ../bench $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -n 40 $(SIM_DIR)/verilator/build.log; exit 1)

sim-bench-verilator: $(SIM_DIR)/verilator/bench
	@cd $(SIM_ROOT) && failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator/$$run.log; \
	  case $$run in stalls) extra="$(SIM_ARGS_stalls)";; *) extra="";; esac; \
	  $(SIM_DIR)/verilator/bench +test=$$run $$extra $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call sim_verdict,$$log); then echo "pass $$run"; else echo "FAIL $$run (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# four-state run: no control output may be unknown once the resets have acted
sim-xcheck: $(SIM_RTL) $(SIM_MODELS) $(XCHECK_BENCH)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(XCHECK_BENCH) > $(SIM_DIR)/xcheck.f
	cd $(SIM_ROOT) && $(POPPY) sim -f $(SIM_DIR)/xcheck.f --top $(XCHECK_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps \
	  > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; cat $(SIM_DIR)/xcheck.log; \
	test $$status -eq 0 && grep -v '^[[:space:]]*$$' $(SIM_DIR)/xcheck.log | tail -n 1 | grep -qx 'XCHECK PASS'
