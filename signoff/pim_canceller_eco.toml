include = "signoff/pim_canceller.limits.toml"
design = "eco/design.json"

[vars]
build = "build/eco"

[files]
synth = "$build/synth/pim_canceller.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pim_canceller.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pim_canceller_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[power]
workload = "test=workload"

# scan ports in func, and every port in shift, where the specification gives no budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_clk_reset_sync.*", "u_hclk_reset_sync.*"]
modes = ["func"]
reason = "Each port reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain."

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
to = ["u_peer_reset_sync_clk.*", "u_peer_reset_sync_hclk.*"]
reason = "Each domain takes the other domain's port reset through a two-flop synchronizer, which clears its own FIFO pointers while the other side is in reset."

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "With scan_mode high the port resets bypass the reset synchronizers and reach the registers directly. The tester holds rst_n and hresetn high while it shifts."

# asynchronous FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.wr_gray*", "u_command_fifo.rd_gray*", "u_response_fifo.wr_gray*", "u_response_fifo.rd_gray*"]
reason = "The FIFO pointers are Gray coded, so one bit changes for each push or pop, and each bit crosses through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.storage*", "u_response_fifo.storage*"]
reason = "A FIFO word is read only once the synchronized write pointer shows it written, and is written again only once the synchronized read pointer shows it read."

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.irq$*"]
reason = "irq is a level held in a clk register, synchronized into hclk and registered again before the port."

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and their chains are added in the layout, and functional mode holds scan_en and scan_mode low."

# structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both have HTRANS[1] set and IDLE and BUSY both have it clear, so a slave that does not follow bursts needs only HTRANS[1]."

# the ECO against the release 1.0 routed database
[frozen]
start = "build/pim_canceller/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# the seven flops of the receive clipping hold join existing clock leaf nets; no cell is removed
except = [
    "u_registers.cfg_clip_hold$_SDFFE_PP0P_",
    "u_registers.irq_en[9]$_SDFFE_PP0P_",
    "u_registers.status[9]$_SDFF_PP0_",
    "u_sequencer.shadow_clip_hold$_SDFFE_PP0P_",
    "u_sequencer.beat_clip_hold$_DFFE_PP_",
    "u_output.beat_clip_hold$_DFFE_PP_",
    "u_output.narrow_clipped$_SDFF_PP0_",
]
reason = "Release 1.1 adds seven registers (CTRL[5], its shadow, its copies in the beat descriptor and the output unit, the clip flag, STATUS[9] and IRQ_EN[9]). Each is a new sink on the leaf net of its nearest ungated neighbour, so the clock tree gains these sinks and nothing else."

# ECO goals
# The netlist patch holds 135 cells: the seven flops, 16 cells copied from the next-state cones of
# their neighbours, and 112 cells of the synthesized patch logic.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 270

[[goal]]
figure = "nets_rerouted"

# faults in the project's own checks on the ECO database
[[fault]]
name = "eco_scan_link_cut"
build = "python3 tests/faults/cut_scan_link.py build/eco/layout"
command = "make eco-scan-shift"
says = "chain 3: scan_out[3] holds x"
needs = ["$build/layout/final.v", "$build/layout/scan_chains.txt"]

[[fault]]
name = "eco_flop_unchained"
build = "python3 tests/faults/unchain_eco_flop.py build/eco/layout"
command = "make eco-scan-shift"
says = "scan flops are in no chain"
needs = ["$build/layout/final.v", "$build/layout/scan_chains.txt"]

[[fault]]
name = "eco_slice_flop_moved"
build = "python3 tests/faults/move_slice_flop.py build/eco/layout"
command = "make eco-final-slices"
says = "outside region slice_7_column_0"
needs = ["$build/layout/final.def"]

[[fault]]
name = "eco_pilot_sram_mirrored"
build = "python3 tests/faults/flip_pilot_sram.py build/eco/layout"
command = "make eco-final-floorplan"
says = "pins facing east, expected east side facing west"
needs = ["$build/layout/final.def"]

[[fault]]
name = "eco_clock_detour"
build = "python3 tests/faults/clock_detour.py build/eco/layout"
command = "make eco-clock-report"
says = "is over 80 ps"
needs = ["$build/layout/final.def"]

[[fault]]
name = "eco_slvt_swap"
build = "python3 tests/faults/lvt_to_slvt.py build/eco/layout"
command = "make eco-vt-share"
says = "is over 32%"
needs = ["$build/layout/final.v"]

[[fault]]
name = "eco_dropped_model_arc"
build = "python3 tests/faults/drop_model_arc.py build/eco/layout"
command = "make eco-model-compare"
says = "fft_tready has no setup arc in the model"
needs = ["$build/layout/final.v", "$build/layout/pim_canceller.spef",
         "$build/layout/pim_canceller_ss.lib", "$build/layout/pim_canceller_ff.lib",
         "$build/layout/pim_canceller_shift_ss.lib", "$build/layout/pim_canceller_shift_ff.lib"]

# faults in the receive clipping hold
# These patch the release 1.1 sources in build/eco/src, which the bench reads, and have no build step,
# because make eco-sources would write the unpatched sources back over them.

[[fault]]
patch = "tests/faults/eco_clip_i_positive.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_clip_q_negative.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_clip_flag_unqualified.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_near_miss_i.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_near_miss_q.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_shadow_bypassed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_beat_copy_bypassed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_output_copy_bypassed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_hold_ignores_clip_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_hold_not_clearing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_status_clip_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_status_clip_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_status_clip_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_irq_ignores_clip.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_irq_enable_unwritten.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_ctrl_clip_hold_unread.patch"
fails = "bench"
