# the 1.2 GHz speed grade of release 3.0: its own synthesis at 833 ps, laid out in the default outline
# (PIM canceller specification, section "The 1.2 GHz speed grade")
include = ["signoff/pim_canceller.limits.toml", "signoff/pim_canceller.common.toml"]

# the testbench, its throughput and the power workload run at the grade's clk period
design = "design_fast.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/pim_canceller.sdc"]
vars = { PIM_CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pim_canceller_shift.sdc"]
vars = { PIM_CLK_PERIOD = "833" }

# goals of the grade: its clock and throughput, and the power goals of release 2.0 scaled by 1.2/1.0625,
# the same energy per sample
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "bench_branch_msps"
min = 75.0

[[goal]]
figure = "power_mw"
max = 35.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 21.5

[power]
workload = "test=workload"

[vars]
build = "build/pim_canceller_fast"

[files]
synth = "$build/synth/pim_canceller.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# Faults in the own checks of this layout, planted in its own build. The RTL faults belong to the
# default's configuration, whose RTL and bench this layout shares.
[[fault]]
name = "fast_scan_link_cut"
build = "python3 tests/faults/cut_scan_link.py build/pim_canceller_fast/layout"
command = "make scan-shift VARIANT=fast"
says = "chain 3: scan_out[3] holds x"
needs = ["$build/layout/final.v", "$build/layout/scan_chains.txt"]

[[fault]]
name = "fast_flop_unchained"
build = "python3 tests/faults/unchain_flop.py build/pim_canceller_fast/layout"
command = "make scan-shift VARIANT=fast"
says = "scan flops are in no chain"
needs = ["$build/layout/final.v", "$build/layout/scan_chains.txt"]

[[fault]]
name = "fast_slice_flop_moved"
build = "python3 tests/faults/move_slice_flop.py build/pim_canceller_fast/layout"
command = "make final-slices VARIANT=fast"
says = "outside region slice_7_column_0"
needs = ["$build/layout/final.def"]

[[fault]]
name = "fast_pilot_sram_mirrored"
build = "python3 tests/faults/flip_pilot_sram.py build/pim_canceller_fast/layout"
command = "make final-floorplan VARIANT=fast"
says = "pins facing east, expected east side facing west"
needs = ["$build/layout/final.def"]

[[fault]]
name = "fast_clock_detour"
build = "python3 tests/faults/clock_detour.py build/pim_canceller_fast/layout"
command = "make clock-report VARIANT=fast"
says = "is over 80 ps"
needs = ["$build/layout/final.def"]

[[fault]]
name = "fast_sram_clock_ungated"
build = "python3 tests/faults/sram_clock_ungated.py build/pim_canceller_fast/layout"
command = "make clock-report VARIANT=fast"
says = "and not by a clock gate"
needs = ["$build/layout/final.def"]

[[fault]]
name = "fast_slvt_swap"
build = "python3 tests/faults/lvt_to_slvt.py build/pim_canceller_fast/layout"
command = "make vt-share VARIANT=fast"
says = "is over 32%"
needs = ["$build/layout/final.v"]

[[fault]]
name = "fast_dropped_model_arc"
build = "python3 tests/faults/drop_model_arc.py build/pim_canceller_fast/layout"
command = "make model-compare VARIANT=fast"
says = "fft_tready has no setup arc in the model"
needs = ["$build/layout/final.v", "$build/layout/pim_canceller.spef",
         "$build/layout/pim_canceller_ss.lib", "$build/layout/pim_canceller_ff.lib",
         "$build/layout/pim_canceller_shift_ss.lib", "$build/layout/pim_canceller_shift_ff.lib"]
