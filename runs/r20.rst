r20: release 1.0 sign-off and hand-off from a clean checkout
============================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r20`` were run in a fresh clone of commit ea1e92c, the release commit, with an empty build folder at 8 cores.
Together they took 27 minutes 36 seconds, of which the sign-off took about 20 minutes and its faults check 5.
The routed DEF is byte for byte that of r19, so the layout is the one signed off in r17 and r19.

The sign-off ran with the release bars, and nothing was open or pending:

::

    PASS  slack        42 of 42 items passed, 227 s
    PASS  bench        15 of 15 items passed, 430 s
    PASS  gatesim      22 of 22 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 300 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report gives ``"verdict": "PASS"``, ``"release": true`` and no check left unrun.
The goal lines read ``die_area_um2: 33273 (at most 33274)`` and ``bench_branch_msps: 66.42 (at least 66.4)``, and every recorded figure equals its value in ``runs/signoff.csv``.

The faults check planted one fault for each of the project's own checks, and each command failed with the expected line:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Fault
     - Planted
     - Caught by
   * - ``scan_link_cut``
     - one scan-in pin of chain 3 left open in the final netlist
     - ``make scan-shift``: ``chain 3: scan_out[3] holds x``
   * - ``slice_flop_moved``
     - one slice flop moved ten rows south in the routed DEF
     - ``make final-slices``: ``outside region slice_7_column_0``
   * - ``pilot_sram_mirrored``
     - a pilot SRAM mirrored in the routed DEF
     - ``make final-floorplan``: ``pins facing east, expected east side facing west``
   * - ``clock_detour``
     - a leaf clock net rerouted across the die and back
     - ``make clock-report``: ``is over 80 ps``
   * - ``slvt_swap``
     - every LVT cell of the final netlist swapped to SLVT
     - ``make vt-share``: ``is over 32%``
   * - ``fft_tvalid_no_reset``
     - the reset of ``fft_tvalid`` removed from the RTL
     - ``make xcheck``: ``fft_tvalid x``
   * - ``coef_count_width``
     - a coefficient count one bit too narrow for TAPS 6
     - ``make taps-sweep``: ``TAPS 6: FAIL``
   * - ``dropped_model_arc``
     - the setup arc of ``fft_tready`` removed from the SS timing model
     - ``make model-compare``: ``fft_tready has no setup arc in the model``

The project's own checks then passed on the build:

::

    9035 scan_out bits and 209376 flop states compared, 0 mismatches
    SCAN PASS
    clock_report: insertion 232.5 ps (at most 350) and skew 25.3 ps (at most 80) met
    vt_share: SLVT share 8.3% (at most 32%) met
    check_floorplan: all checks passed on .../build/pim_canceller/layout/final.def
    bitslice: 3408 slice registers checked, 0 misplaced
    model_compare: every port group of the four models is within 2.0 ps of flat timing or more pessimistic
    pass align_lost

All twelve testbench runs passed in the simulator, the align_lost run among them.
The model comparison gave the same table as on r19, which the integration notes quote.

``make handoff`` wrote ten files and the manifest into ``build/handoff/``:

::

    commit     ea1e92ca4e2252391f66758f4ef0615efd75e967 (ea1e92c)
    tree       clean
    run        r20
    sign-off   PASS, report of 2026-12-20 21:13 UTC (build/signoff/pim_canceller/report.json)
               its 29 inputs match this tree
    pim_canceller.gds            layout                       81905718  8c47a917e85d...
    pim_canceller.lef            abstract                        80233  644367db83bf...
    pim_canceller.v              final netlist                11138029  6e2d1fff3da4...
    pim_canceller.spef           parasitics                   76242622  33adeb45a42d...
    pim_canceller_ss.lib         timing model, func, SS        1325013  b16f40fe9a53...
    pim_canceller_ff.lib         timing model, func, FF        1343551  32ff7acf3e78...
    pim_canceller_shift_ss.lib   timing model, shift, SS       1326070  100c24440d90...
    pim_canceller_shift_ff.lib   timing model, shift, FF       1344638  daf413ed1314...
    pim_canceller.sdc            constraints, func              180926  3e44ede21101...
    pim_canceller_shift.sdc      constraints, shift             190439  229ce105fe2f...

Every view but the GDS has the checksum of the same view built from the r19 layout.
The GDS differs from the one of r19 in 1,578 bytes of the same length, the first of them in the date of the library header, which the GDS merge writes at each run.
The DEF that both were streamed from is the same.

.. list-table:: Figures against the README's table
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r17 and r19
     - r20
   * - setup slack, func, SS
     - +22.9 ps
     - +22.9 ps
   * - hold slack, func, FF
     - +8.2 ps
     - +8.2 ps
   * - shift setup slack, SS
     - +79.0 ps
     - +79.0 ps
   * - insertion delay and skew at SS (clock script)
     - 232.5 ps, 25.3 ps
     - 232.5 ps, 25.3 ps
   * - power on the workload at TT
     - 44.3 mW
     - 44.3 mW
   * - SLVT share
     - 8.3%
     - 8.3%
   * - cells, synthesized and routed
     - 46,631 and 54,407
     - 46,631 and 54,407
   * - die area
     - 33,273 um2
     - 33,273 um2
   * - branch throughput
     - 66.42 Msample/s
     - 66.42 Msample/s

Not run here: the CI steps that stop at placement (run on every landing instead), and DRC outside the sign-off's 71 sampled windows.
