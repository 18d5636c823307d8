r41: release 2.0 laid out, signed off and recorded, against the fresh layout of r32
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the checkout of commit 74fab85 with an empty build folder on a new
machine, at 8 threads, so the whole flow ran from synthesis. The flow took 5 minutes and the sign-off and own checks
58 minutes, with the baseline's power run beside them. The commit holds the release 2.0 RTL of run record r37, the
clock tree hooks of r39, the restitch of r40 and the port buffers of r38. The sign-off passed and recorded its
figures, which 97ba353 commits as ``runs/signoff.csv``:

::

    PASS  bench        16 of 16 items passed, 762 s
    PASS  coverage     3 of 3 items passed, 1085 s
    PASS  power        4 of 4 items passed, 1295 s
    PASS  gatesim      24 of 24 items passed, 1830 s
    PASS  mutants      2 of 2 items passed, 2191 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       38 of 38 items passed, 806 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=29.498 ... setup_slack_ns=0.027864 hold_slack_ns=0.008261 ... logic_power_mw=18.401
    SIGNOFF PASS pim_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both power goals of release 2.0 are met: ``power_mw`` 29.498 mW (at most 31.0) and ``logic_power_mw``, the power less
the SRAMs' 11.098 mW, 18.401 mW (at most 19.0). The 38 planted faults include the eleven gate enables held at 0
of run record r37, the clock report's ``sram_clock_ungated`` of r39 and the lock-step check's
``narrow_reads_outside_valid``, and each was caught.

Equivalence checking proved the final netlist equal to the release 2.0 RTL with ``scan_en`` held low (``make
equivalence-final`` passed), and every own check then passed::

    scan_shift: 8731 flops in chains of 1035, 1035, 1035, 1035, 1035, 1035, 1035, 1035, 451
    9028 scan_out bits and 209544 flop states compared, 0 mismatches
    SCAN PASS
    clock_report: insertion 252.5 ps (at most 350) and skew 42.8 ps (at most 80) met
    vt_share: SLVT share 8.9% (at most 32%) met
    check_floorplan: all checks passed on .../final.def
    bitslice: 3408 slice registers checked, 0 misplaced
    model_compare: every port group of the four models is within 2.0 ps of flat timing or more pessimistic
    XCHECK PASS
    TAPS 3: pass ... TAPS 6: pass
    lockstep against 46bc387: 12 of 12 runs pass, 1799460 clk and 677325 hclk edges compared on 11 ports of 178 bits, 3720 bit-edges unknown on both sides

The shift check follows the restitched order of the chain list that the tree step wrote, and the clock report found
each SRAM clock pin behind its own gate on the ungated tree (``u_clock_gate.u_icg`` of each wrapper on
``clknet_5_2__f_clk``, ``clknet_5_12__f_clk`` and, for both pilot SRAMs, ``clknet_5_6__f_clk``).

Release 2.0 against r32
-----------------------

The baseline is the fresh layout of the release 1.1 sources, rebuilt on this machine from b74e5d4 (the commit of
r36, whose DEF equals that of r32) with ``make final views`` at 8 threads. Its power run (``--only power``) gave
44.442 mW, the figure of r32, and its timing run (``--only slack,clocks``) the baseline columns below that r32 does
not give. Figures are the sign-off's, unless marked as the clock script's, the path tables' or the hold cell
tables'.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1 sources (r32)
     - Release 2.0 (r41)
   * - Setup slack, func SS / TT / FF
     - +19.2 / +195.9 / +237.6 ps
     - +27.9 / +167.1 / +228.7 ps
   * - Hold slack, func SS / TT / FF
     - +23.1 / +15.1 / +9.7 ps
     - +29.8 / +17.2 / +8.3 ps
   * - Setup slack, shift SS / TT / FF
     - +171.5 / +406.8 / +538.7 ps
     - +112.4 / +371.6 / +506.5 ps
   * - Hold slack, shift SS / FF
     - +23.1 / +9.7 ps
     - +29.8 / +8.3 ps
   * - Pilot read path at SS (path tables' risk table)
     - +105.7 ps (+93.8 ps in r19)
     - +85.3 ps, from pilot SRAM 1
   * - Clock script at SS, insertion and skew over registers and SRAM pins
     - 225.4 and 22.2 ps
     - 252.5 and 42.8 ps
   * - Sign-off ``clk`` arrival at SS over the register clock pins, mean and spread
     - 211.3 and 20.4 ps
     - 221.6 and 28.1 ps
   * - Clock pin slew at TT
     - 42.0 ps
     - 22.0 ps
   * - Hold cells in total, of them on scan inputs (hold cell tables)
     - 3,684, 2,778
     - 2,144, 407
   * - Cells synthesized, routed (standard cells of the final netlist)
     - 46,596, 54,782
     - 45,178, 52,032
   * - Wire length
     - 443,110 um
     - 466,027 um
   * - Utilization (cells, taps and SRAMs over the core, routed)
     - 55.9%
     - 55.2%
   * - IR drop from the M9 pins, VDD and VSS
     - 0.77% and 0.60%
     - 0.58% and 0.59%
   * - SLVT share
     - 9.2%
     - 8.9%
   * - Power on the workload (TT), of it SRAMs (estimate)
     - 44.44 mW, 22.00 mW
     - 29.50 mW, 11.10 mW

Setup at SS gained 8.7 ps: the worst path is again a multiply stage of a MAC column
(``column[2].u_mac_column.sel_ci[16]`` to ``mul_ci_xq_high[24]``). At TT and FF the worst path runs, as in r32, from
``fft_tready`` into the FFT output head, whose load multiplexer stays behind its gate; it is 28.8 ps tighter at TT
and keeps 167.1 ps. The sign-off's mean register arrival, from which the port budgets count, moved from 211.3 to
221.6 ps at SS. Shift setup lost 59 ps at SS on ``rst_n`` into ``u_registers.response_value``, an input path
whose budget is unchanged, and shift hold equals functional hold, as in r32.

The pilot read path lost 20.4 ps. Each SRAM clock now comes through its gate (an ICGx4, about 57 ps at SS) in
place of a leaf buffer (about 32 ps), so the SRAM pins are the latest sinks of the tree (244.5 to 252.5 ps against a
register mean of 221.6 ps), as run record r39 foresaw, and the read launches later. The path keeps 85.3 ps at SS,
and the insertion and skew of the clock script stay under their aims of 300 and 60 ps.

The restitch left 546 of the 8,722 hops across two leaf nets (4,305 in r32), and the hold cells on scan inputs fell
from 2,778 to 407, under the target of 1,000. All hold cells fell from 3,684 to 2,144. The longer scan hops raised
the wire length by 5.2%, against 1.8% on the branch build of r40.

Power
-----

``make power-report POWER_BASELINE=... POWER_BASELINE_LAYOUT=...`` read this sign-off beside that of the baseline.
Power by kind, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - r32
     - r41
     - Change
     - Cells (r41)
   * - SRAMs, Liberty view (estimate)
     - 12.004
     - 1.098
     - -10.907
     - 4
   * - Flops on ``clk`` without a gate
     - 7.458
     - 3.966
     - -3.492
     - 1,856
   * - Combinational logic
     - 8.312
     - 8.137
     - -0.175
     - 40,376
   * - Clock buffers
     - 4.228
     - 3.111
     - -1.116
     - 710
   * - Flops behind an RTL clock gate
     - 1.945
     - 2.716
     - +0.772
     - 6,433
   * - Flops on ``hclk`` without a gate
     - 0.230
     - 0.230
     - 0.000
     - 461
   * - Hold cells
     - 0.195
     - 0.103
     - -0.092
     - 2,144
   * - Clock gates
     - 0.071
     - 0.137
     - +0.066
     - 52
   * - SRAMs, stated power for IR (estimate)
     - 10.000
     - 10.000
     - 0.000
     - 4
   * - Total
     - 44.442
     - 29.498
     - -14.944
     -

By unit the alignment and pilot buffers fell by 5.57 and 5.46 mW (their SRAMs), the basis generator by 0.92 mW,
the canceller output by 0.73 mW, the clock tree buffers by 1.12 mW, the two inputs by 0.31 and 0.29 mW and the
sequencer by 0.22 mW. The MAC and update columns, which stay ungated, moved by less than 0.04 mW.

Each change against its estimate in run record r34, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Measured saving
     - Estimate (r34)
     - Of the estimate, leaf buffers
   * - 28 register clock gates (group's flops and gate)
     - 2.771
     - 4.135
     - 1.378
   * - 4 SRAM clock gates (estimate on the abstract views)
     - 10.878
     - 10.886
     -
   * - Scan restitch (hold cells on scan inputs)
     - 0.135
     - 0.132
     -

The saving of a register gate covers its group's flops and the gate itself. The estimate of r34 also counts the
leaf buffers of the tree that the gated flops no longer load; without them it is 2.757 mW, against 2.771 mW
measured, and their share appears as the fall of the clock buffers by 1.116 mW. The enables ran at the rates that
r34 counted, except the spares of the transmit input and of the FFT output, whose enables made from registers
(``tx_beat_valid & tx_tready`` and ``push``) are high in 5.2% of the cycles where the spare itself loads in none;
their savings are 0.159 and 0.164 mW. The SRAM savings rest on the abstract views, which charge clock energy on every
edge whatever the chip enable, and are estimates for a compiled SRAM.

Not checked here
----------------

The baseline's power and timing were run with ``--only``, not as a whole sign-off. The release run is run record r42.
