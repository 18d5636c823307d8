SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_LAYOUT ?= $(SCAN_ROOT)/build/pim_canceller/layout
SCAN_NETLIST ?= $(SCAN_LAYOUT)/final.v
SCAN_CHAINS ?= $(SCAN_LAYOUT)/scan_chains.txt
SCAN_DIR ?= $(SCAN_ROOT)/build/scan_shift
SCAN_PLATFORM ?= /opt/orfs/flow/platforms/asap7
SCAN_MACRO_MODELS ?= $(SCAN_ROOT)/tb/models/fakeram_256x128.v $(SCAN_ROOT)/tb/models/fakeram7_2048x39.v
SCAN_SEED ?= 1
SCAN_THREADS ?= 4

POPPY ?= poppy
# the kit's cell models are run without their specify blocks, so every cell has zero delay
SCAN_POPPY_FLAGS ?= --top scan_shift_tb -nospecify --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

.PHONY: scan-shift

# shift a pattern through every chain of the final netlist
scan-shift:
	rm -rf $(SCAN_DIR)
	python3 $(SCAN_ROOT)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --platform $(SCAN_PLATFORM) $(addprefix --macro-model ,$(SCAN_MACRO_MODELS)) --seed $(SCAN_SEED) --out $(SCAN_DIR)
	@cd $(SCAN_DIR) && $(POPPY) sim -f files.f $(SCAN_POPPY_FLAGS) > sim.log 2>&1; \
	status=$$?; grep -v -e '^ *$$' -e 'warning:' sim.log; \
	test $$status -eq 0 && test "$$(grep -v '^[[:space:]]*$$' sim.log | tail -n 1)" = "SCAN PASS" || \
	{ echo "scan-shift failed (see $(SCAN_DIR)/sim.log)"; exit 1; }
