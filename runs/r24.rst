r24: release 1.1 sign-off and hand-off from a clean checkout
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r24`` were run in a fresh clone of commit
d8b7699, the release commit of release 1.1, with an empty build folder at 8 cores. Together they took 28 minutes 30
seconds: synthesis and the release 1.0 layout, the ECO, the views and the equivalence proof, the ECO's sign-off with
the release bars, the project's own checks and the hand-off. The ECO's DEF and netlist are byte for byte those of
r22.

::

    PASS  frozen       6 of 6 items passed, 133 s
    PASS  bench        15 of 15 items passed, 338 s
    PASS  gatesim      22 of 22 items passed, 593 s
    PASS  rtl          7 of 7 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 306 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pim_canceller_eco: 31 passed; not applicable: antenna, rebuilt, levels

The report gives ``"verdict": "PASS"`` and ``"release": true``, with nothing open or pending. The goals read
``cells_moved: 0 (at most 0)``, ``cells_added: 252 (at most 270)``, ``bench_branch_msps: 66.42 (at least 66.4)``
and ``die_area_um2: 33273 (at most 33274)``, and ``nets_rerouted`` is 478. Every recorded figure equals its value
under ``pim_canceller_eco`` in ``runs/signoff.csv``.

The faults check planted one fault for each own check that applies to the ECO database, and each command failed
with the expected line:

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Fault
     - Planted
     - Caught by
   * - ``eco_scan_link_cut``
     - one scan-in pin of chain 3 left open in the ECO netlist
     - ``make eco-scan-shift``: ``chain 3: scan_out[3] holds x``
   * - ``eco_flop_unchained``
     - the clip flag left out of the chain list of chain 7
     - ``make eco-scan-shift``: ``scan flops are in no chain``
   * - ``eco_slice_flop_moved``
     - one slice flop moved ten rows south in the ECO DEF
     - ``make eco-final-slices``: ``outside region slice_7_column_0``
   * - ``eco_pilot_sram_mirrored``
     - a pilot SRAM mirrored in the ECO DEF
     - ``make eco-final-floorplan``: ``pins facing east, expected east side facing west``
   * - ``eco_clock_detour``
     - a leaf clock net rerouted across the die and back
     - ``make eco-clock-report``: ``is over 80 ps``
   * - ``eco_slvt_swap``
     - every LVT cell of the ECO netlist swapped to SLVT
     - ``make eco-vt-share``: ``is over 32%``
   * - ``eco_dropped_model_arc``
     - the setup arc of ``fft_tready`` removed from the SS model of the ECO
     - ``make eco-model-compare``: ``fft_tready has no setup arc in the model``

The project's own checks then passed on the ECO database and the patched sources:

::

    SCAN PASS
    clock_report: insertion 232.8 ps (at most 350) and skew 25.3 ps (at most 80) met
    vt_share: SLVT share 8.3% (at most 32%) met
    check_floorplan: all checks passed on .../build/eco/layout/final.def
    bitslice: 3408 slice registers checked, 0 misplaced
    model_compare: every port group of the four models is within 2.0 ps of flat timing or more pessimistic
    XCHECK PASS
    pass workload ... pass align_lost (twelve runs)

``make handoff RUN=r24`` collected the ten views of the ECO database into ``build/handoff`` and wrote the manifest:

::

    commit     d8b769932c570104598ca1bbbf84b59ff9497d48 (d8b7699)
    tree       clean
    run        r24
    sign-off   PASS, report of 2026-12-21 00:33 UTC (build/signoff/pim_canceller_eco/report.json)
               its 28 inputs match this tree

Not run in this release run: DRC beyond the sign-off's sampled windows, and the TAPS sweep on the patched sources,
which is in neither CI nor ``make signoff``. ``make eco-taps-sweep`` passed at TAPS 3, 4, 5 and 6 on the sources of
the release commit, run by hand after r24.
