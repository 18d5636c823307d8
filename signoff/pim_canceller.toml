# the default layout of release 2.0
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
build = "build/pim_canceller"

[files]
synth = "$build/synth/pim_canceller.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# faults in the project's own checks
[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/cut_scan_link.py"
command = "make scan-shift"
says = "chain 3: scan_out[3] holds x"
needs = ["$build/layout/final.v", "$build/layout/scan_chains.txt"]

[[fault]]
name = "flop_unchained"
build = "python3 tests/faults/unchain_flop.py"
command = "make scan-shift"
says = "scan flops are in no chain"
needs = ["$build/layout/final.v", "$build/layout/scan_chains.txt"]

[[fault]]
name = "slice_flop_moved"
build = "python3 tests/faults/move_slice_flop.py"
command = "make final-slices"
says = "outside region slice_7_column_0"
needs = ["$build/layout/final.def"]

[[fault]]
name = "pilot_sram_mirrored"
build = "python3 tests/faults/flip_pilot_sram.py"
command = "make final-floorplan"
says = "pins facing east, expected east side facing west"
needs = ["$build/layout/final.def"]

[[fault]]
name = "clock_detour"
build = "python3 tests/faults/clock_detour.py"
command = "make clock-report"
says = "is over 80 ps"
needs = ["$build/layout/final.def"]

[[fault]]
name = "sram_clock_ungated"
build = "python3 tests/faults/sram_clock_ungated.py"
command = "make clock-report"
says = "and not by a clock gate"
needs = ["$build/layout/final.def"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/lvt_to_slvt.py"
command = "make vt-share"
says = "is over 32%"
needs = ["$build/layout/final.v"]

[[fault]]
name = "fft_tvalid_no_reset"
patch = "tests/faults/fft_tvalid_no_reset.patch"
command = "make xcheck"
says = "fft_tvalid x"

[[fault]]
name = "coef_count_width"
patch = "tests/faults/coef_count_width.patch"
command = "make taps-sweep"
says = "TAPS 6: FAIL"

# timing models
[[fault]]
name = "dropped_model_arc"
build = "python3 tests/faults/drop_model_arc.py"
command = "make model-compare"
says = "fft_tready has no setup arc in the model"
needs = ["$build/layout/final.v", "$build/layout/pim_canceller.spef",
         "$build/layout/pim_canceller_ss.lib", "$build/layout/pim_canceller_ff.lib",
         "$build/layout/pim_canceller_shift_ss.lib", "$build/layout/pim_canceller_shift_ff.lib"]

# lock-step against release 1.1
[[fault]]
name = "narrow_reads_outside_valid"
patch = "tests/faults/narrow_reads_outside_valid.patch"
command = "make lockstep"
says = "first fft_tdata differs"

# faults in the receive clipping hold

[[fault]]
patch = "tests/faults/clip_i_positive.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_q_negative.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_flag_unqualified.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/near_miss_i.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/near_miss_q.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_bypassed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/beat_copy_bypassed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/output_copy_bypassed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_ignores_clip_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_not_clearing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_clip_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_clip_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_clip_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_ignores_clip.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_enable_unwritten.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ctrl_clip_hold_unread.patch"
fails = "bench"

# clock gate enables held at 0

[[fault]]
patch = "tests/faults/basis_stage3_gate_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/output_head_gate_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/output_spare_gate_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/align_read_gate_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_spare_gate_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rx_spare_gate_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/response_gate_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/response_fifo_word_gate_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_gate_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_read_gate_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/alignment_sram_gate_closed.patch"
fails = "bench"

# faults in the two-entry output buffer of release 3.0

[[fault]]
patch = "tests/faults/output_read_pointer_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/output_write_pointer_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/output_entry_loaded_when_full.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/output_entry1_reset_dropped.patch"
fails = "bench"
