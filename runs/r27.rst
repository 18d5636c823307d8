r27: release 1.1 signed off again with its verification closure
===============================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r27`` were run in a fresh clone of commit
0c4d479 with an empty build folder at 8 cores, and took 29 minutes 51 seconds together. The commit holds the cases,
model corrections and faults of the verification closure (run record r28) and no change of the RTL, so the design is
that of release 1.1. The ECO's DEF and netlist are byte for byte those of r22 and r24.

::

    PASS  frozen       6 of 6 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 476 s
    PASS  bench        16 of 16 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       23 of 23 items passed, 289 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pim_canceller_eco: 31 passed; not applicable: antenna, rebuilt, levels

The report gives ``"verdict": "PASS"`` and ``"release": true``, with nothing open or pending. The bench and the
gate-level check ran twelve runs, align_lost included, from three random starts and from all ones on the synthesized
and the ECO netlist. Every recorded figure equals its value under ``pim_canceller_eco`` in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r27
   * - Bench runs, gate-level items
     - 11, 22
     - 12, 24
   * - Simulation time of the bench runs
     - 1.4 s
     - 5.4 s
   * - Coverage of lines and branches
     - 98.2%, 96.9%
     - 98.5%, 97.2%
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Faults caught
     - 7 of 7
     - 23 of 23
   * - Setup and hold slack, cells added
     - +23.1 ps, +8.4 ps, 252
     - +23.1 ps, +8.4 ps, 252

The six mutant survivors are those that the specification's section Verification explains. Each of the sixteen new
faults of the release 1.1 logic was caught by the bench, most of them first by the stalls run, whose clipped beats
under stalls and back-pressure exercise every decision of the hold:

::

    eco_clip_i_positive         caught by bench:run/test=stalls,seed=1: BENCH FAIL stalls: too many errors (8 errors)
    eco_hold_ignores_clip_hold  caught by bench:run/test=workload: BENCH FAIL workload: too many errors (8 errors)
    eco_status_clip_clear_wins  caught by bench:run/test=ahb: BENCH FAIL ahb: mismatches (2 errors)
    eco_irq_enable_unwritten    caught by bench:run/test=reset_clk: BENCH FAIL reset_clk: mismatches (2 errors)
    eco_ctrl_clip_hold_unread   caught by bench:run/test=stalls,seed=1: BENCH FAIL stalls: mismatches (1 errors)

The project's own checks passed on the ECO database and the patched sources, now with the TAPS sweep of the patched
sources inside ``make signoff``:

::

    SCAN PASS
    clock_report: insertion 232.8 ps (at most 350) and skew 25.3 ps (at most 80) met
    vt_share: SLVT share 8.3% (at most 32%) met
    check_floorplan: all checks passed on .../build/eco/layout/final.def
    model_compare: every port group of the four models is within 2.0 ps of flat timing or more pessimistic
    XCHECK PASS
    pass workload ... pass align_lost (twelve runs)
    TAPS 3: pass ... TAPS 6: pass

``make handoff RUN=r27`` collected the ten views of the ECO database and wrote the manifest:

::

    commit     0c4d4799b2922ca2af5fd4d7142ef31a5d821717 (0c4d479)
    tree       clean
    run        r27
    sign-off   PASS, report of 2026-12-21 03:46 UTC (build/signoff/pim_canceller_eco/report.json)
               its 44 inputs match this tree

The netlist, SPEF, LEF, models and SDC carry the checksums of r24's views. The GDS checksum differs from run to run,
as for release 1.0.
