r42: release 2.0 signed off and handed off from a clean clone
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r42`` were run in a fresh clone of commit
97ba353 with an empty build folder and an empty home folder, at 8 threads, beside the project's other checkouts so
that the sign-off found the locked files. They took 63 minutes together. The commit holds the sources of run r41 and its recorded figures (``runs/signoff.csv``),
so the release run judges the record check against them.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 1025 s
    PASS  power        4 of 4 items passed, 1354 s
    PASS  gatesim      24 of 24 items passed, 1617 s
    PASS  mutants      2 of 2 items passed, 2027 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       38 of 38 items passed, 906 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=29.498 ... setup_slack_ns=0.027864 hold_slack_ns=0.008261 ... logic_power_mw=18.401
    SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the report equals that of r41 except the bench's simulation time (12.7 s against 11.9 s), and
the final DEF and netlist are byte for byte those of r41 (SHA-256 ``7f3747fb...`` and ``bee6b13d...``), so the
tables of run record r41 hold for the release. Every own check
passed as in r41: the scan shift through the restitched chains (9,028 ``scan_out`` bits and 209,544 flop states, no
mismatch), the clock report (252.5 ps and 42.8 ps, every SRAM clock pin behind its gate), the SLVT share (8.9%), the
floorplan and slice checks, the model comparison, the four-state check, the twelve runs in the simulator, the TAPS
sweep from 3 to 6 and the lock-step check against 46bc387 (12 of 12 runs).

``make handoff RUN=r42`` wrote the manifest::

    commit     97ba353924ebe525d4425e895c2c705f3207563b (97ba353)
    tree       clean
    run        r42
    sign-off   PASS, report of 2026-12-21 14:05 UTC (build/signoff/pim_canceller/report.json)
               its 57 inputs match this tree

    pim_canceller.gds              layout                       81466318  a7c08633...
    pim_canceller.lef              abstract                        80233  644367db...
    pim_canceller.v                final netlist                10816207  bee6b13d...
    pim_canceller.spef             parasitics                   76832238  040389e0...
    pim_canceller_ss.lib           timing model, func, SS        1350054  34b2f629...
    pim_canceller_ff.lib           timing model, func, FF        1350235  9c9a9c4e...
    pim_canceller_shift_ss.lib     timing model, shift, SS       1351136  3de1418a...
    pim_canceller_shift_ff.lib     timing model, shift, FF       1351319  fb477434...
    pim_canceller.sdc              constraints, func              189186  6e0526d5...
    pim_canceller_shift.sdc        constraints, shift             212741  9ca081be...
    pim_canceller_scan_chains.txt  scan chain list                714865  c3f56915...

Both power goals of release 2.0 are met, the lock check found the locked limits, testbench and cases equal to the
project's copies, and the record check passed 17 of 17 items against ``runs/signoff.csv``, whose figures include
``power_mw`` and ``logic_power_mw``.

A first try of the same commands ran in a clone outside the folder that holds the locked files. Its sign-off reported
``SIGNOFF PASS pim_canceller: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels``, because the lock
check found nothing to compare, and it is not taken as the release run. Its DEF, netlist and
hand-off views were byte for byte those of this run, except the GDS, whose records differ only in their dates.

CI (``.ci/run``) passed 12 of 12 steps in a clean clone of c2a89c0, which adds only records and documents to
97ba353, with an empty home folder, in 16 minutes with the first try of the release run beside it (``make
mutants`` 372 s, ``make early`` 323 s, ``make lockstep`` 20 s).
