r57: the release 3.2 testbench patch
====================================

Release 3.2 adds the error power monitor (PIM canceller specification, section "Error power monitor"), and its
cases and testbench checks come as patches to the release 3.1 sources, which ``make eco-sources`` applies to a copy
in ``build/eco/src``. This record lists the new and changed cases and the runs of the patched RTL under them. Every
run was made on commit dd3f86f, in the worktree's own build folder, at 3 threads and one simulation at a time.
Verilator builds the bench as ``tools/sim.mk`` does, and ``tools/README.rst`` names the simulator.
``make eco-cases-check`` passed in 11 s (47 model tests, and the regenerated cases equal to the patched ones).

The cases
---------

The Rule column names the subsection of the specification's section "Error power monitor" that a case covers, or
another section where noted. The interface is the PIM canceller interface, section "Error power monitor". Phases
are listed by run, and numbered phases of one kind share a line.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Case
     - Checks
     - Rule
   * - ahb, lines 32 and 33 (changed)
     - the map check answers ERROR at 0x038 where it answered at 0x030
     - Monitor switched off
   * - ahb, lines 74 and 76 (changed)
     - after all ones are written, IRQ_EN reads 0x000007FF and CTRL 0x000001E7
     - Monitor switched off
   * - ahb, events and clip_cp (changed)
     - a results check after each DMRS close once CTRL[6] has been written, both reading zero because the monitor
       was switched off again before any traffic
     - Monitor switched off
   * - workload (changed)
     - the monitor measures branch 2 of the whole workload, and the check after its DMRS symbol reads a sum of
       0x1BE09 over 2048 samples, then STATUS reads 0x600
     - Counted samples, Symbol close
   * - stalls: errpow_setup, errpow_stalls
     - branch 2 with stalls on all three streams and 4% clipping, with a DMRS symbol whose reference was never
       loaded, which closes with zero
     - Counted samples, Symbol close
   * - stalls: errpow_back_pressure
     - the FFT takes one beat each 40 cycles across the end of a measured symbol and the start of the next
     - Symbol close
   * - stalls: errpow_dmrs_in_a_row
     - two measured DMRS symbols back to back, the second reference written during the first, with the FFT slow
       across both starts
     - Symbol close
   * - reset_clk: errpow_reset_setup, errpow_before_reset
     - branch 3 with IRQ_EN[10] set, one symbol reports, then STATUS and ``irq``
     - Symbol close
   * - reset_clk: errpow_reset
     - a ``clk`` reset of 24 cycles inside a measured DMRS symbol
     - Resynchronization and resets
   * - reset_clk: errpow_after_reset
     - the first accesses after the reset read ERRPOW, ERRPOW_COUNT, STATUS, CTRL and IRQ_EN as zero, with
       ``irq`` low
     - Resynchronization and resets
   * - reset_clk: errpow_first_symbol
     - the first symbol after the reset is measured, reads inside it return zero and its start sets no
       ``errpow_done``, and its own close reports
     - Resynchronization and resets
   * - reset_hclk: errpow_hclk_setup, errpow_hclk_first
     - a measured symbol on branch 0 reports
     - Symbol close
   * - reset_hclk: errpow_hclk_reset
     - an ``hclk`` reset inside a measured symbol, whose first access reads ERRPOW and returns the earlier result,
       then ERRPOW_COUNT, CTRL, IRQ_EN and STATUS, and the symbol then closes as usual
     - Resynchronization and resets
   * - saturation: errpow_saturation_setup, errpow_4095_full_scale
     - 4095 samples of -128 in both halves give a count of 4095 and a sum of 4095 x 2^15
     - Width and saturation
   * - saturation: errpow_4096_full_scale
     - 4096 such samples saturate both, at 4095 and 0x7FFFFFF
     - Width and saturation
   * - saturation: errpow_count_saturates
     - 4100 samples of (-128, 0) stop the count at 4095 while the sum reaches 4100 x 2^14
     - Width and saturation
   * - saturation: errpow_hold
     - under the clipping hold 40 full-scale samples count and add zero
     - Counted samples
   * - modes: errpow_branch_0 to _3
     - each branch in turn in adapting traffic, with the DMRS flag of ten body beats flipped in the measured
       symbol and in an empty one
     - Counted samples
   * - modes: errpow_no_adaptation
     - the same count and sum with cancellation and adaptation off
     - Counted samples
   * - modes: errpow_switch_on
     - ``errpow_en`` written inside a DMRS symbol, which is neither counted nor reported
     - Settings
   * - modes: errpow_switch_off
     - ``errpow_en`` cleared and ``errpow_branch`` changed inside a measured symbol, which reports 40 samples on
       its own branch 1
     - Settings
   * - modes: errpow_switched_off
     - a later DMRS symbol with ``errpow_en`` clear leaves the results and STATUS[10] as they were
     - Monitor switched off
   * - modes: errpow_near_boundary, errpow_after_boundary
     - ``errpow_branch`` written as the last beat before a measured symbol is transferred, with the pair of
       either branch accepted until the next report, and one pair after it
     - section "Register writes at a symbol boundary"
   * - modes: errpow_missing, errpow_stale, errpow_short_prefix
     - DMRS symbols with the reference missing, stale, or three cyclic-prefix beats close with a sum and count of
       zero and their branch
     - Symbol close
   * - modes: errpow_clip_hold
     - under the hold, with 15% clipping and every beat clipped from body beat 30, clipped samples count and add
       zero
     - Counted samples
   * - alignment: errpow_resync
     - a resynchronization 20 beats before the end of a measured symbol, whose samples before it count and which
       closes at the next symbol start
     - Resynchronization and resets
   * - ahb: errpow_registers
     - 0x030 and 0x034 answer OKAY and ignore writes, 0x038 and 0x03C answer ERROR, and CTRL[8:6] and IRQ_EN[10]
       read back as written
     - Settings, Monitor switched off
   * - ahb: errpow_irq
     - ``errpow_done`` raises ``irq`` through IRQ_EN[10] only, and its clear lowers it
     - Symbol close
   * - ahb: errpow_race_setup, errpow_calibrate_0 to _3
     - the close is timed from the rise of ``irq`` and must set ``errpow_done`` 12 ``clk`` edges before the
       closing beat's output transfer, and the clear is timed from its fall
     - Implementation
   * - ahb: errpow_clear_before_4, _same_5, _after_6
     - a STATUS clear lands one cycle before, in and after the close, and in the close's cycle the bit stays set
     - interface
   * - ahb: errpow_read_calibrate_7 to _14
     - STATUS reads place the cycle in which a read takes the registers against its address phase
     - Implementation
   * - ahb: errpow_read_before_15, _same_16, _after_17
     - a read of ERRPOW one cycle before, in and after the close, the first two returning the earlier sum
     - interface
   * - ahb: errpow_count_read_before_18, _same_19, _after_20
     - the same for ERRPOW_COUNT
     - interface
   * - ahb: errpow_pair_setup, errpow_pair_0 to _7
     - the host's reading of the pair while a close comes from three beats before its start to four after, which
       must keep one symbol's pair
     - interface, Symbol close

The testbench changes that carry these cases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Checks
   * - ``P`` line (``errpow_check``)
     - reads ERRPOW and ERRPOW_COUNT while the receive stream waits after a beat, against one pair or two
   * - ``Q`` line (``pair_protocol``)
     - the pair by the interface's protocol, up to four readings, and at the end of the run that some but not
       all readings met a close
   * - ``C`` line (``close_race``)
     - the close and clear calibrations (mode 0), clears (1), read calibrations (2) and reads of ERRPOW and
       ERRPOW_COUNT (3, 4) against a close, the results after each train, and at the end of the run that clears
       and reads each landed one cycle before, in and after the close
   * - ``rsthclk`` with an address
     - the first access after an ``hclk`` reset reads the given register
   * - ``check_errpow_coverage``
     - as a case is read, every DMRS symbol that closes after CTRL[6] is first written must have a check
   * - ``calibrate_clear``
     - the clear calibration of the clip races, now shared with the close races, with no change to it
   * - throughput window
     - the pauses of ``P`` and ``C`` lines are left out of the measured stretch, as those of the clip races

The twelve runs at 941 ps
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Target
     - Result
     - Wall time
   * - ``make eco-sim`` as it stands
     - 11 of 12, ahb fails
     - 8.0 s
   * - ``make eco-sim`` with the patched cases
     - 12 of 12
     - 9.8 s
   * - ``make eco-bench SIGNOFF_CORES=3``
     - lock 1 of 1, design 14 of 14, bench 16 of 16
     - 30.0 s (bench 27 s)
   * - Verilator bench build, ``tools/sim.mk`` rule
     - built
     - 28.6 s

``make eco-sim`` runs the simulator from the repository root without ``+cases``, so the patched testbench reads
``tests/cases``, the cases of release 3.1, and the ahb run fails on the lines that release 3.2 changes:

::

    ERROR: 45.313 ns: tests/cases/ahb.case: the dmrs symbol that closes at beat 64 of phase events is not checked
    ERROR: 45.313 ns: tests/cases/ahb.case: the dmrs symbol that closes at beat 0 of phase clip_cp is not checked
    ERROR: 400.313 ns: read 0x0030 (case line 32) got OKAY, expected ERROR
    ERROR: 740.313 ns: read 0x0018 (case line 74) returned 000007ff, expected 000003ff under mask ffffffff

The other eleven runs pass there, but none of them holds a new case. With ``+cases=build/eco/src/tests/cases``
added to the simulator's flags on the make command line, every run passes. The sign-off's bench names the patched
cases in ``eco/design.json`` and passes, with 66.42 Msample/s on the workload. Neither the target nor the makefile
was changed here. The times of each run, with the simulator's compile included in each of its runs:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Simulator (s)
     - Verilator (s)
     - Results checks, pair readings
   * - workload
     - 0.6
     - 0.5
     - 1, 0
   * - stalls
     - 0.8
     - 0.4
     - 5, 0
   * - reset_clk
     - 0.6
     - 0.4
     - 3, 0
   * - reset_hclk
     - 0.4
     - 0.2
     - 2, 0
   * - pingpong
     - 0.5
     - 0.2
     - none
   * - delay
     - 0.6
     - 0.3
     - none
   * - saturation
     - 1.0
     - 2.3
     - 4, 0
   * - ecc
     - 0.6
     - 0.2
     - none
   * - modes
     - 0.7
     - 0.9
     - 14, 0
   * - ahb
     - 0.4
     - 0.6
     - 32, 8
   * - alignment
     - 0.6
     - 0.8
     - 1, 0
   * - align_lost
     - 1.0
     - 7.4
     - none

Both simulators give the same cycle counts (45,951 ``clk`` cycles for workload, 51,059 for ahb). In the ahb run the
clears and reads landed where they were aimed::

    close race (case line 1333): clear lands 0 cycles after the close (aimed at 0)
    close race (case line 1707): read of 0x0030 0 cycles after the close (aimed at 0) returns 00000a61
    close race (case line 1809): read of 0x0034 0 cycles after the close (aimed at 0) returns 00020006
    pair reading (case line 2110): 2 readings, first 00001423 0000000a, kept 00000ca4 0000000b

Clock periods and ratios
------------------------

The testbench takes the ``clk`` period from ``+period_ns`` and the ``hclk`` period from ``+hclk_period_ns``
(2.5 ns by default). Each cell gives the runs passed of twelve and their time, in Verilator on the bench built above
and in the simulator. The exact ratios use ``hclk`` periods of 1.882, 2.823, 3.764 and 4.705 ns at 941 ps,
1.800, 2.700, 3.600 and 4.500 ns at 900 ps, and 1.666, 2.499, 3.332 and 4.165 ns at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - ``hclk``
     - 941 ps, Verilator
     - 941 ps, simulator
     - 900 ps, Verilator
     - 900 ps, simulator
     - 833 ps, Verilator
     - 833 ps, simulator
   * - 2.5 ns
     - 12, 13.0 s
     - 12, 6.6 s
     - 12, 14.0 s
     - 12, 6.1 s
     - 12, 12.7 s
     - 12, 6.3 s
   * - 2 to 1
     - 12, 13.4 s
     - 12, 6.6 s
     - 12, 13.5 s
     - 12, 6.3 s
     - 12, 12.2 s
     - 12, 6.6 s
   * - 3 to 1
     - 12, 12.8 s
     - 12, 7.5 s
     - 12, 13.8 s
     - 12, 6.7 s
     - 12, 13.6 s
     - 12, 7.0 s
   * - 4 to 1
     - 12, 13.3 s
     - 12, 6.2 s
     - 12, 11.4 s
     - 12, 6.2 s
     - 12, 14.2 s
     - 12, 7.0 s
   * - 5 to 1, miss
     - 10, 13.8 s
     - 10, 6.0 s
     - 10, 12.4 s
     - 10, 5.6 s
     - 10, 13.4 s
     - 10, 5.8 s

In all 30 ahb runs of the table, 5 to 1 included, each of the nine close races landed where it was aimed. The
read calibration placed the cycle in which a read takes the registers 6, 7 and 8 ``clk`` edges after its address
phase at 2, 3 and 4 to 1 (7 at 2.5 ns), and 2, 3 and 4 of the eight pair readings met a close (3 at 2.5 ns).

At an exact 5 to 1, which lies outside the ratios that the bench supports (run record r50), both simulators fail
reset_clk and ahb at each period, on release 3.1 cases alone. At 941 ps::

    ERROR: 24105.597 ns: clip race (case line 763): calibration of branch 0 not settled (event 0000000000000000000110000000000000000000, clear 000000000001000000000000)
    ERROR: 13395.841 ns: read 0x002c (case line 1109) returned 00000001, expected 00000000 under mask ffffffff
    ERROR: 14694.421 ns: read 0x0028 (case line 1201) returned 00000000, expected 00000001 under mask ffffffff

These are the clip race of branch 0 and the reset of 11 ``clk`` cycles that r50 gives as limits of the cases at that
ratio. The new cases pass there, the close races included.

Planted faults
--------------

``signoff/pim_canceller_eco.toml`` lists the 38 faults of the new logic as ``[[fault]]`` entries with
``patch = "tests/faults/errpow_*.patch"`` and ``fails = "bench"``. Each was applied to a fresh copy of
``build/eco/src`` in a scratch folder of the build folder, and the bench was built there by the ``tools/sim.mk``
rule and run on the twelve runs at 941 ps with the patched cases. Every fault fails at least one run, so none is a
miss. A build took 18 to 29 s and the twelve runs 10 to 15 s, 22 min 24 s for all 38. The table gives the number of
failing runs, the first failing run in the order of the twelve with the phase of its first error, and that error.

.. list-table::
   :header-rows: 1
   :widths: 27 7 22 44

   * - Fault
     - Runs
     - First run, phase
     - First error
   * - ``errpow_branch_bit1_ignored``
     - 8
     - workload, traffic
     - ERRPOW 00024058 ERRPOW_COUNT 00020fff (case line 6821), expected 0001be09 00020800
   * - ``errpow_branch_shadow_bypassed``
     - 1
     - modes, errpow_switch_off
     - ERRPOW 00000634 ERRPOW_COUNT 00010028 (case line 6282), expected 000009b3 00010028
   * - ``errpow_close_last_branch``
     - 1
     - ahb, errpow_calibrate_2
     - close race (case line 1235): errpow_done set 0 edges before the output transfer, not 12
   * - ``errpow_close_unmeasured``
     - 11
     - stalls, traffic
     - read 0x0014 (case line 1133) returned 00000400, expected 00000000
   * - ``errpow_count_branch_unread``
     - 7
     - workload, traffic
     - ERRPOW 0001be09 ERRPOW_COUNT 00000800 (case line 6821), expected 0001be09 00020800
   * - ``errpow_count_cp_beats``
     - 8
     - workload, traffic
     - ERRPOW 0001c3c1 ERRPOW_COUNT 00020890 (case line 6821), expected 0001be09 00020800
   * - ``errpow_count_not_restarted``
     - 5
     - stalls, errpow_stalls
     - ERRPOW 00000000 ERRPOW_COUNT 00020030 (case line 3108), expected 00000000 00020000
   * - ``errpow_count_read_bypass``
     - 1
     - ahb, errpow_count_read_same_19
     - close race (case line 1809): read of 0x0034 0 cycles after the close returned 00030006, expected 00020006
   * - ``errpow_count_unaligned``
     - 1
     - alignment, errpow_resync
     - ERRPOW 00000b7f ERRPOW_COUNT 00010030 (case line 6163), expected 00000816 0001001d
   * - ``errpow_count_without_reference``
     - 2
     - stalls, errpow_stalls
     - ERRPOW 0000dbdb ERRPOW_COUNT 00020028 (case line 3108), expected 00000000 00020000
   * - ``errpow_count_wraps``
     - 1
     - saturation, errpow_4096_full_scale
     - ERRPOW 07ffffff ERRPOW_COUNT 00010000 (case line 13970), expected 07ffffff 00010fff
   * - ``errpow_ctrl_no_reset``
     - 1
     - reset_clk, errpow_after_reset
     - read 0x0004 (case line 2939) returned 000001c0, expected 00000000
   * - ``errpow_ctrl_unread``
     - 4
     - reset_hclk, errpow_hclk_reset
     - read 0x0004 (case line 1421) returned 00000007, expected 00000047
   * - ``errpow_en_shadow_bypassed``
     - 1
     - modes, errpow_switch_off
     - ERRPOW 00000434 ERRPOW_COUNT 00010013 (case line 6282), expected 000009b3 00010028
   * - ``errpow_irq_en_no_reset``
     - 1
     - reset_clk, errpow_after_reset
     - read 0x0018 (case line 2940) returned 00000400, expected 00000000
   * - ``errpow_irq_en_unread``
     - 2
     - reset_hclk, errpow_hclk_reset
     - read 0x0018 (case line 1422) returned 00000000, expected 00000400
   * - ``errpow_irq_en_unwritten``
     - 3
     - reset_clk, errpow_before_reset
     - irq is 0, expected 1 (case line 2691)
   * - ``errpow_irq_term_dropped``
     - 3
     - reset_clk, errpow_before_reset
     - irq is 0, expected 1 (case line 2691)
   * - ``errpow_map_with_0x038``
     - 1
     - ahb, registers
     - read 0x0038 (case line 32) got OKAY, expected ERROR
   * - ``errpow_map_without_0x030``
     - 8
     - workload, traffic
     - read 0x0030 (case line 6821) got an ERROR response
   * - ``errpow_map_without_0x034``
     - 8
     - workload, traffic
     - read 0x0034 (case line 6821) got an ERROR response
   * - ``errpow_mark_any_cp_beat``
     - 4
     - stalls, errpow_dmrs_in_a_row
     - ERRPOW 00000000 ERRPOW_COUNT 00020000 (case line 3931), expected 0000014e 00020028
   * - ``errpow_mark_second_cp_beat``
     - 1
     - ahb, errpow_calibrate_2
     - close race (case line 1235): errpow_done set -4 edges before the output transfer, not 12
   * - ``errpow_measured_any_symbol``
     - 3
     - reset_hclk, errpow_hclk_reset
     - read 0x0030 after reset (case line 1419) returned 00000000, expected 000014cf
   * - ``errpow_measured_disabled``
     - 9
     - stalls, traffic
     - read 0x0014 (case line 1133) returned 00000400, expected 00000000
   * - ``errpow_open_no_reset``
     - 1
     - reset_clk, errpow_first_symbol
     - read 0x0014 (case line 3165) returned 00000400, expected 00000000 under mask 00000400
   * - ``errpow_read_bypass``
     - 1
     - ahb, errpow_read_same_16
     - close race (case line 1707): read of 0x0030 0 cycles after the close returned 00000a1a, expected 00000a61
   * - ``errpow_read_low_half``
     - 3
     - workload, traffic
     - ERRPOW 0000be09 ERRPOW_COUNT 00020800 (case line 6821), expected 0001be09 00020800
   * - ``errpow_result_branch_live``
     - 1
     - modes, errpow_switch_off
     - ERRPOW 000009b3 ERRPOW_COUNT 00020028 (case line 6282), expected 000009b3 00010028
   * - ``errpow_results_no_reset``
     - 1
     - reset_clk, errpow_after_reset
     - read 0x0030 after reset (case line 2936) returned 00000ff0, expected 00000000
   * - ``errpow_square_i_twice``
     - 8
     - workload, traffic
     - ERRPOW 0001c84e ERRPOW_COUNT 00020800 (case line 6821), expected 0001be09 00020800
   * - ``errpow_square_q_twice``
     - 8
     - workload, traffic
     - ERRPOW 0001b3c4 ERRPOW_COUNT 00020800 (case line 6821), expected 0001be09 00020800
   * - ``errpow_status_clear_ignored``
     - 3
     - reset_hclk, errpow_hclk_reset
     - irq is 1, expected 0 (case line 1525)
   * - ``errpow_status_clear_wins``
     - 1
     - ahb, errpow_clear_same_5
     - read 0x0014 (case line 1333) returned 00000002, expected 00000400 under mask 00000400
   * - ``errpow_status_no_reset``
     - 1
     - reset_clk, errpow_after_reset
     - read 0x0014 (case line 2938) returned 00000400, expected 00000000
   * - ``errpow_status_not_set``
     - 8
     - workload, check
     - read 0x0014 (case line 6919) returned 00000200, expected 00000600
   * - ``errpow_sum_not_restarted``
     - 5
     - stalls, errpow_stalls
     - ERRPOW 00017419 ERRPOW_COUNT 00020000 (case line 3108), expected 00000000 00020000
   * - ``errpow_sum_wraps``
     - 1
     - saturation, errpow_4096_full_scale
     - ERRPOW 00000000 ERRPOW_COUNT 00010fff (case line 13970), expected 07ffffff 00010fff

Reads without a mask in the table were compared under mask ffffffff. Line 6821 of the workload and lines 3108 and
3931 of stalls are ``P`` checks, and the ahb lines from 1235 on are close races. In ``errpow_close_unmeasured`` and
``errpow_measured_disabled`` the first error comes from a release 3.1 phase of stalls, where a close sets
``errpow_done`` with the monitor switched off.

Faults not planted
------------------

Six places of the new logic have no planted fault, because no port can observe a change to them. The patched RTL
in ``build/eco/src/rtl`` gives the reasons below. A result reaches the ports only through ERRPOW, ERRPOW_COUNT and
STATUS[10], which the register file loads at ``errpow_close``, that is ``sample_close & open_measured``.
``open_measured`` is taken at each close from the new symbol's ``errpow_en`` and DMRS flag, and is cleared by the
``clk`` reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Why no port sees it
   * - ``errpow_en`` term of the counted flag (``beat_errpow_count`` in the sequencer)
     - a symbol with ``errpow_en`` clear closes with ``open_measured`` clear, so its count and sum are never
       loaded, and every close restarts them for the next symbol
   * - DMRS term of the counted flag (``pend_dmrs`` in ``body_dmrs``)
     - ``pend_dmrs`` is taken once for each symbol, and a symbol that is not a DMRS symbol also closes with
       ``open_measured`` clear, so its samples are dropped in the same way
   * - reset of the running sum (``errpow_sum``)
     - the first close after a reset is never reported, because ``open_measured`` resets to zero, and it loads the
       sum with zero before any counted sample of the new symbol
   * - reset of the running count (``errpow_count``)
     - the same as the sum
   * - reset of the shadow (``shadow_errpow_en``, ``shadow_errpow_branch``)
     - the shadow is loaded at every symbol start before the beats of that symbol take it, so every close takes
       the branch and flag of a beat after a start, and beats before the first start after a reset reach only the
       sum that the first close discards
   * - reset of the per-sample flags (``sample_add``, ``sample_close``, with ``square_first`` and
       ``square_valid`` behind them)
     - ``narrow_valid`` is cleared at the first edge of the reset, so the flags are zero within four edges, and
       the reset holds the sum, count and ``open_measured`` until it ends, which takes longer

Each of these was also removed in a scratch copy, one at a time and with the square flags apart from the sample
flags, seven copies in all. Every copy passed the twelve runs at 941 ps in Verilator and in the simulator, whose
runs are four-state. That supports the reasons for these runs only, and no fault was added for them.

Not checked
-----------

The sign-off's faults check was not run, so the table above comes from the same patches and runs and not from it.
The faults ran at 941 ps in Verilator only. ``make eco-xcheck``, ``make eco-lockstep``, ``make eco-mutants``,
coverage and gate-level simulation of the patched RTL were not run here. At dd3f86f ``make eco-sim`` read the
release 3.1 cases and failed the ahb run, and it is a step of ``make signoff``. Commit 5353b07 gives it the patched
case folder (``SIM_PLUSARGS``), and it then passed 12 of 12 in 16.3 s, with the ahb log checking the monitor's
results.
