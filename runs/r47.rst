r47: the release 3.0 RTL laid out in the three layouts
======================================================

Run record r46 left one RTL change for release 3.0, the FFT output buffer (PIM canceller specification, section
"The 1.2 GHz speed grade"). Commit b31657f makes it: two entries written in turn and a registered read pointer
whose multiplexer drives ``fft_tdata``, ``fft_tuser`` and ``fft_tlast``, so that ``fft_tready`` reaches four flops
and no load enable of a data bit. This record lays the new RTL out in all three layouts, at commit 645df89 in an
empty build folder: ``make synth``, then ``make final`` of the default, the compact derivative and the 1.2 GHz
grade side by side at 4 threads each, then ``make signoff-build`` of each (views and the equivalence of the final
netlist) at 5 threads each.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Synthesis
     - 941 ps, release 2.1 (r41)
     - 941 ps, release 3.0
     - 833 ps, release 3.0
   * - Cells, of them registers
     - 45,182, 8,750
     - 45,671, 8,752
     - 46,403, 8,752
   * - SLVT share
     - 17.1%
     - 19.0%
     - 20.2%
   * - Cell area
     - 16,040.5 um²
     - 16,083.3 um²
     - 16,148.7 um²

The two new registers are the entry pointers (``buffer_full`` takes the place of the spare's valid). The netlist of
the 1.0625 GHz layouts (md5 aef397b4...) replaces that of release 2.1 (e80c13c3...), and that of the grade is
c9d11818....

The synthesis estimate of the grade's layout puts its latest path from ``read_pointer`` through the new multiplexer
to ``fft_tdata`` and misses the clock by 125 ps there. As in r46, the estimate times the port against an ideal clock
at the registers' tree depth, and placement, which times the port budgets from the mean register arrival, found
the path met (below). Beside that miss the grade's netlist has 678 fewer cells and 6.3 points less SLVT than that of
r46, and a total negative slack by the estimate of -105.5 ns against -67.4 ns. Whether the miss on the port drew
the effort away from the datapath was not traced, and placement repair made up for it.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - At placement and global route (SS)
     - Default
     - Compact derivative
     - 1.2 GHz grade
   * - Utilization at placement (placer's figure)
     - 54.8%
     - 75.5%
     - 55.1%
   * - Datapath rows outside the bands, placed
     - 44.0%
     - 63.9% (at most 65%)
     - 44.1%
   * - Worst setup slack at global route, estimated from placement
     - +10.9 ps
     - +11.9 ps
     - +4.3 ps
   * - Total negative slack
     - 0
     - 0
     - 0
   * - Pilot read paths (SRAM 0, SRAM 1)
     - 73.6 ps, 66.0 ps
     - 77.1 ps, 69.2 ps
     - 39.5 ps, 32.1 ps
   * - Cells, hold buffers at global route
     - 52,391, 2,165
     - 52,205, 2,057
     - 53,977, 2,600
   * - Overflow at the end of global route
     - 0
     - 0
     - 0

The compact derivative's datapath rows stay under the budget of 65% that decides its outline, so the outline of
release 2.1 stands. The grade passed its floorplan check (55.1% placed against the target of 54%) and the slice
check (3,408 slice registers, none outside its band).

The grade's endpoints by class at global route, against the trial of r46 (``make endpoint-classes VARIANT=fast
STAGE=5_1_grt SLACK_LIMIT_PS=50``, which counts from this commit on the output ports as a class of their own):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - r46, failing
     - r46, under 50 ps
     - r47, failing
     - r47, under 50 ps
   * - Multiply stages
     - 5
     - 553
     - 0
     - 398
   * - Basis generator
     - 0
     - 109
     - 0
     - 81
   * - Output head, from ``fft_tready``
     - 0
     - 100 (worst 14.7 ps)
     - 0
     - 1 (47.9 ps, ``buffer_full``)
   * - Output sums and ``beat_data``
     - 15
     - 89
     - 0
     - 68
   * - Pilot read
     - 0
     - 13
     - 0
     - 11
   * - ``write_room``
     - 0
     - 1
     - 0
     - 1
   * - Output ports (``fft_*``, readies)
     - 0
     - counted under other
     - 0
     - 130 (worst 24.5 ps)
   * - Other
     - 0
     - 5
     - 0
     - 2

The change took the ``fft_tready`` paths out of the critical set, from 100 endpoints within 50 ps to one. It moved
the multiplexer onto the output port paths, where the select drives 131 bits: the worst of them runs from
``read_pointer`` through a buffer tree of four cells, an ``AO22x2`` and the port buffer to ``fft_tlast`` with 24.5
ps at global route, which the sign-off times against the 335 ps that the port budget leaves.

Routed
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - The flow's final report
     - Default
     - Compact derivative
     - 1.2 GHz grade
   * - Setup at SS, at FF
     - +18.9 ps, +251.6 ps
     - +17.1 ps, +234.8 ps
     - +17.6 ps, +173.5 ps
   * - Hold at SS, at FF
     - +29.9 ps, +7.0 ps
     - +28.9 ps, +7.8 ps
     - +28.3 ps, +9.6 ps
   * - Cells, SLVT share
     - 52,391, 9.3%
     - 52,205, 8.6%
     - 53,977, 16.9%
   * - Utilization
     - 55.3%
     - 76.3%
     - 55.8%

Every final netlist is equivalent to the release 3.0 RTL (``make equivalence-final`` of each layout). The flow's hold
figure at FF is its own, with both corners in one session, and the sign-off times each corner alone (run record r48).
The grade's routed layout is ``doc/images/layout_fast.png``.

Closing the grade
-----------------

The sign-off of this first grade layout (``signoff run signoff/pim_canceller_fast.toml --record``, 645df89) passed
slack at every corner (setup +18.6 ps, hold +8.0 ps) and eight of eight layout faults, and missed two items beside the
pending items of the testbench::

    FAIL  electrical   12 of 13 items passed, 491 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_tvalid
    FAIL  goals        5 of 6 items passed, 0 s
            fail logic_power_mw: 21.541 (at most 21.5)

Port buffer. The placement stage puts a buffer on every data port after global placement, and the timing repair
after placement then took the buffer of ``rx_tvalid`` out again (it was there in ``3_5_place_dp.odb`` and gone in
``3_6_place_repair_timing.odb``), leaving the port on an ``AO32x2`` and a ``NAND2x1``. The same miss stood on outline
E of run record r43. Commit 297f380 puts back any port buffer that a repair took out: after the repair of placement
(a new hook, ``place_repair_post.tcl``, with legalization), after the repair of the tree stage and after the repair at
global route. After a repair an inverter that the repair put on a port counts as its buffer, as it does at sign-off,
so the default and the compact layouts come out byte for byte as before (their final DEFs, sha256 00c4a95c... and
e2c9ecc9..., equal those signed off in run record r48). In the grade one buffer was put back after placement,
``rx_tvalid``, and the sign-off's electrical check passed (13 of 13).

Logic power. The grade drew 21.541 mW of logic power against a goal of 21.5 mW, and 21.73 mW once its port buffer
was back, where the layout came out with 19.3% SLVT cells against 16.9% (``power_mw`` 32.889 mW). Against the default
layout of the same RTL, split by cell kind from the sign-off's power report, the setup repair buffers of the grade
drew 2.77 mW where the default's drew 1.92 mW, 0.60 mW more than the clock ratio alone gives, and were the largest
excess. Three changes were tried, each laid out from synthesis and judged by the sign-off's power, slack and
electrical checks:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Grade layout (sign-off, TT workload at 833 ps)
     - Cells routed
     - Repair buffers, their power
     - ``power_mw``, logic power
     - Setup, hold (ps)
   * - port buffer back, synthesis as before
     - 53,990
     - 5,567, 2.770 mW
     - 32.889, 21.728
     - +19.9, +7.9
   * - power recovery at global route
     - no change
     - no change
     - no change
     - no change
   * - synthesis at high effort
     - 52,684
     - 4,985, 2.257 mW
     - 32.005, 20.844
     - +18.2, +7.9
   * - synthesis with a price on switching power
     - 55,163
     - 4,473, 1.849 mW
     - 32.125, 20.964
     - +29.8, +9.4

The flow's own power recovery step after global route stops at a power report that names no corner while two are
loaded (STA-0103), and the repair's recovery, called from the hook after global route with 100% of the paths and a
setup margin of 5 ps, changed no cell, so it was dropped. Synthesis at high effort gave a netlist of 45,507 cells
instead of 46,403 that placement repaired with 582 fewer buffers, and the tree stage with 46 fewer clock buffers and
284 fewer hold buffers. Its logic power is 20.844 mW, 0.66 mW under the goal. The price on switching power gave more
setup slack and fewer SLVT cells (11.3%) for 1,173 more cells and slightly more power. Commit 8c76f0a synthesizes the
grade at high effort (``SYNTH_EFFORT = high`` in ``flow/fast.mk``); the 1.0625 GHz layouts keep the default effort.
