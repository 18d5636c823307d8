# the compact derivative of release 2.1: the default's netlist in a smaller outline (PIM canceller
# specification, section "The compact derivative")
include = ["signoff/pim_canceller.limits.toml", "signoff/pim_canceller.common.toml"]

design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/pim_canceller.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pim_canceller_shift.sdc"]

# power goals of release 2.0, at TT on the workload
[[goal]]
figure = "power_mw"
max = 31.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 19.0

[power]
workload = "test=workload"

[vars]
build = "build/pim_canceller_compact"

[files]
synth = "build/pim_canceller/synth/pim_canceller.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# area goal of the derivative: 85% of the default's die
[[goal]]
figure = "die_area_um2"
max = 28280

# Faults in the own checks of this layout, planted in its own build. The RTL faults belong to the
# default's configuration, whose RTL and bench this layout shares.
[[fault]]
name = "compact_scan_link_cut"
build = "python3 tests/faults/cut_scan_link.py build/pim_canceller_compact/layout"
command = "make scan-shift VARIANT=compact"
says = "chain 3: scan_out[3] holds x"
needs = ["$build/layout/final.v", "$build/layout/scan_chains.txt"]

[[fault]]
name = "compact_flop_unchained"
build = "python3 tests/faults/unchain_flop.py build/pim_canceller_compact/layout"
command = "make scan-shift VARIANT=compact"
says = "scan flops are in no chain"
needs = ["$build/layout/final.v", "$build/layout/scan_chains.txt"]

[[fault]]
name = "compact_slice_flop_moved"
build = "python3 tests/faults/move_slice_flop.py build/pim_canceller_compact/layout"
command = "make final-slices VARIANT=compact"
says = "outside region slice_7_column_0"
needs = ["$build/layout/final.def"]

[[fault]]
name = "compact_pilot_sram_mirrored"
build = "python3 tests/faults/flip_pilot_sram.py build/pim_canceller_compact/layout"
command = "make final-floorplan VARIANT=compact"
says = "pins facing east, expected east side facing west"
needs = ["$build/layout/final.def"]

[[fault]]
name = "compact_clock_detour"
build = "python3 tests/faults/clock_detour.py build/pim_canceller_compact/layout"
command = "make clock-report VARIANT=compact"
says = "is over 80 ps"
needs = ["$build/layout/final.def"]

[[fault]]
name = "compact_sram_clock_ungated"
build = "python3 tests/faults/sram_clock_ungated.py build/pim_canceller_compact/layout"
command = "make clock-report VARIANT=compact"
says = "and not by a clock gate"
needs = ["$build/layout/final.def"]

[[fault]]
name = "compact_slvt_swap"
build = "python3 tests/faults/lvt_to_slvt.py build/pim_canceller_compact/layout"
command = "make vt-share VARIANT=compact"
says = "is over 32%"
needs = ["$build/layout/final.v"]

[[fault]]
name = "compact_dropped_model_arc"
build = "python3 tests/faults/drop_model_arc.py build/pim_canceller_compact/layout"
command = "make model-compare VARIANT=compact"
says = "fft_tready has no setup arc in the model"
needs = ["$build/layout/final.v", "$build/layout/pim_canceller.spef",
         "$build/layout/pim_canceller_ss.lib", "$build/layout/pim_canceller_ff.lib",
         "$build/layout/pim_canceller_shift_ss.lib", "$build/layout/pim_canceller_shift_ff.lib"]
