r44: the compact derivative signed off and recorded, against release 2.0 (r41)
=============================================================================

``make signoff-build OUTLINE=compact`` built the derivative of commit a85c006 (the outline of trial F, run record
r43) in an empty ``build/pim_canceller_compact`` at 8 threads from the synthesized netlist of the default, in 5 min
15 s including its views and the equivalence check of its final netlist (EQUIVALENT). Its final DEF equals that of
trial F byte for byte. ``make signoff-layout OUTLINE=compact SIGNOFF_FLAGS=--record`` then ran the sign-off with
``--record`` and every own check on it, in 50 min 44 s, beside a CI run for 17 of those minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  slack        42 of 42 items passed, 376 s
    PASS  power        4 of 4 items passed, 1144 s
    PASS  routing      6 of 6 items passed, 1334 s
    PASS  clocks       16 of 16 items passed, 1341 s
    PASS  ir           2 of 2 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 1684 s
    PASS  gatesim      24 of 24 items passed, 1696 s
    PASS  mutants      2 of 2 items passed, 1820 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 620 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=24261 core_area_um2=22915 cell_area_um2=7849.4 wire_length_um=4.077e+05 power_mw=29.15
             setup_slack_ns=0.022609 hold_slack_ns=0.009498 ... logic_power_mw=18.057
    SIGNOFF PASS pim_canceller_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The three goals of the derivative are met: ``die_area_um2`` 24,260.5 (at most 28,280), ``power_mw`` 29.150 mW (at
most 31.0) and ``logic_power_mw`` 18.057 mW (at most 19.0), with the SRAMs at 11.093 mW. The locked limits' goals
(die at most 33,274 um² and at least 66.4 Msample/s per branch, 66.42) hold too. The figures stand in
``runs/signoff.csv`` under ``pim_canceller_compact``.

Each of the eight layout faults was planted in the derivative's own build and caught by the own check that it
targets on that build (``compact_scan_link_cut``, ``compact_flop_unchained``, ``compact_slice_flop_moved``,
``compact_pilot_sram_mirrored``, ``compact_clock_detour``, ``compact_sram_clock_ungated``, ``compact_slvt_swap``,
``compact_dropped_model_arc``). The RTL faults stay in the default's configuration. Mutants: 27 of 30 and 19 of 20,
the draw of r41 with the same survivors (9, 15, 17, 93), since the RTL and bench are shared.

The own checks passed on the derivative's database::

    scan_shift: 8731 flops in chains of 1035, 1035, 1035, 1035, 1035, 1035, 1035, 1035, 451
    9028 scan_out bits and 209544 flop states compared, 0 mismatches
    SCAN PASS
    clock_report: insertion 248.8 ps (at most 350) and skew 37.8 ps (at most 80) met
    vt_share: SLVT share 8.9% (at most 32%) met
    ok    utilization 76.1% against a target of 75%
    ok    pilot SRAMs at x = 75.222 and 109.620 um, channel 14.068 um, at the south-east corner of the core
    check_floorplan: all checks passed on .../pim_canceller_compact/layout/final.def
    bitslice: 3408 slice registers checked, 0 misplaced
    model_compare: every port group of the four models is within 2.0 ps of flat timing or more pessimistic

The clock report found each SRAM clock pin behind its own gate (``u_clock_gate.u_icg`` of each wrapper, on
``clknet_5_1__f_clk``, ``clknet_5_5__f_clk``, ``clknet_5_6__f_clk`` and ``clknet_leaf_32_clk``). In the model comparison
the differences between model and flat timing of the port groups range from -5.4 to +1.5 ps over the four models,
and every one lies within 2.0 ps or on the pessimistic side. ``make handoff-layout OUTLINE=compact RUN=r44`` wrote the
derivative's hand-off into ``build/handoff_compact`` with its manifest (the LEF gives ``SIZE 132.138 BY 183.6``).

Derivative against release 2.0
------------------------------

Figures are the sign-off's, unless marked as the flow's, the clock script's, the path tables' (``make
closure-reports OUTLINE=compact``), the hold cell tables' or the datapath fill script's. r41 is the recorded run of
release 2.0, whose layout r42 rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 2.0 (r41)
     - Compact derivative (r44)
   * - Die, core
     - 154.818 x 214.920 um (33,273.5 um²), 150.498 x 210.600 um
     - 132.138 x 183.600 um (24,260.5 um²), 127.818 x 179.280 um
   * - Aspect ratio of the core
     - 1.399
     - 1.403
   * - Utilization placed, routed (cells and SRAMs over the core)
     - 54.6%, 55.2%
     - 75.3%, 76.1%
   * - Datapath fill outside the bands, placed and routed (datapath fill script)
     - 42.8%, 44.4%
     - 64.2%, 67.2%
   * - Pilot channel
     - 18.928 um
     - 14.068 um
   * - Setup slack, func SS / TT / FF
     - +27.9 / +167.1 / +228.7 ps
     - +22.6 / +171.3 / +223.7 ps
   * - Hold slack, func SS / TT / FF
     - +29.8 / +17.2 / +8.3 ps
     - +30.3 / +16.3 / +9.5 ps
   * - Setup slack, shift SS / TT / FF
     - +112.4 / +371.6 / +506.5 ps
     - +106.5 / +347.4 / +475.9 ps
   * - Pilot read path at SS (path tables' risk table)
     - +85.3 ps, from pilot SRAM 1
     - +101.3 ps, from pilot SRAM 0
   * - Clock script at SS, insertion and skew over registers and SRAM pins
     - 252.5 and 42.8 ps
     - 248.8 and 37.8 ps
   * - Sign-off ``clk`` arrival at SS over the register clock pins, mean and spread
     - 221.6 and 28.1 ps
     - 222.7 and 23.8 ps
   * - Clock pin slew at TT
     - 22.0 ps
     - 22.0 ps
   * - Hold cells in total, of them on scan inputs (hold cell tables)
     - 2,144, 407
     - 2,047, 383
   * - Cells synthesized, routed
     - 45,178, 52,032
     - 45,178, 51,647
   * - Wire length
     - 466,027 um
     - 407,698 um
   * - Overflow at global route (flow, horizontal / vertical / total edges)
     - 0 / 1 / 1
     - 0 / 1 / 1
   * - Router violations
     - 0
     - 0
   * - IR drop from the M9 pins, VDD and VSS
     - 0.58% and 0.59%
     - 0.64% and 0.66% (4.45 and 4.60 mV)
   * - SLVT share
     - 8.9%
     - 8.9%
   * - Power on the workload (TT), of it SRAMs (estimate)
     - 29.498 mW, 11.098 mW
     - 29.150 mW, 11.093 mW
   * - Logic power (``power_mw`` less ``macro_power_mw``)
     - 18.401 mW
     - 18.057 mW

The sign-off's arrival mean and spread are taken over the ``clk`` sinks of ``timing/func/SS/sta.tsv`` in the
sign-off folder, 8,289 register clock pins in each layout.

Setup at SS lost 5.3 ps: the worst path is again a multiply stage of a MAC column
(``column[1].u_mac_column.sel_ci[5]`` to ``mul_ci_xi_low[26]``), now in column 1. At TT and FF the worst path runs
from ``fft_tready`` into the FFT output head, as in r41. Shift setup lost 5.9 ps at SS on ``rst_n``, an input path
whose budget is unchanged. The pilot read path gained 16.0 ps, because the 14 um channel brings the outer pilot SRAM
and its read logic 4.9 um closer to the DMRS history. The clock tree is shorter by the smaller core: insertion fell
3.7 ps and skew 5.0 ps. Wire fell 12.5% and with it 0.35 mW of power, while the IR drop rose by 0.06 points because
the derivative has six M9 straps of each supply where the default has seven.

The datapath rows reached 67.2% at routing, 3 points over their placed fill, from the hold, repair and tree cells
added after placement. The budget of 65% applies at placement, where the derivative meets it with 0.8 points to
spare.
