r59: release 3.2, the three layouts and their ECOs rebuilt, signed off and handed over from a clean clone
=========================================================================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r59`` ran in a clean clone of 52badbb under
``/work``, beside the lock, with an empty build folder and an empty HOME. ``make signoff`` synthesized the default
netlist, built the three layouts of release 3.1 and their ECOs of release 3.2 side by side at 5 threads each, signed
the six databases off two at a time with ``-j 8``, ran each one's own checks, and then the RTL checks of both
releases once. It took 7,015 s (116.9 min) and ended with status 1::

    signoff: default: SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: default_eco: SIGNOFF PASS pim_canceller_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: compact: SIGNOFF PASS pim_canceller_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: compact_eco: SIGNOFF PASS pim_canceller_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: fast: SIGNOFF PASS pim_canceller_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: fast_eco: SIGNOFF FAIL pim_canceller_fast_eco (not signed off): 30 passed; failed: faults; ...
    signoff: 7015 s, status 1

The grade's ECO was signed off last, and while its faults check ran the machine's disk filled. The build folders
of earlier runs on the machine (the record runs of r58, CI and trials, about 60 GB) lay on the same disk as the
sign-off's fault copies, and 29 of its 46 faults failed to build or to be copied::

    FAIL  faults       17 of 46 items passed, 314 s
          fail errpow_count_read_bypass: no item of bench went from pass to fail (error run: make exited with 2:
          Vbench__main.cpp:39:1: fatal error: error writing to /tmp/ccDVXfR6.s: No space left on device; ...
          error errpow_irq_en_no_reset: the project could not be copied: [Errno 28] No space left on device: ...

Nothing of the design was at fault, and the same check passed 46 of 46 in run record r58. The old build folders
were removed, and the grade's ECO sign-off was run again in the same clone and build folder, alone at ``-j 12``, with
``make VARIANT=fast eco-signoff-layout SIGNOFF_FLAGS=--release`` (its databases were up to date, so nothing was
built again), and ``make handoff RUN=r59`` was run again after it:

::

    PASS  faults       46 of 46 items passed, 365 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pim_canceller_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels

It took 1,753 s with its own checks, which passed as in the first start.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Check
     - Default and its ECO
     - Compact derivative and its ECO
     - 1.2 GHz grade and its ECO
   * - Verdict
     - PASS, 30 passed; PASS, 31 passed
     - PASS, 30 passed; PASS, 31 passed
     - PASS, 30 passed; FAIL on faults (disk full), then PASS, 31 passed
   * - Lock, goals
     - 2 of 2, 4 of 4; 1 of 1, 6 of 6
     - 1 of 1, 5 of 5; 1 of 1, 7 of 7
     - 1 of 1, 6 of 6; 1 of 1, 8 of 8
   * - Faults
     - 42 of 42; 46 of 46
     - 8 of 8; 8 of 8
     - 8 of 8; 17 of 46 (disk full), then 46 of 46
   * - Record
     - 17 of 17; 17 of 17
     - 17 of 17; 17 of 17
     - 17 of 17; 17 of 17
   * - Scan shift
     - 8,733 flops; 8,856 flops, SCAN PASS
     - 8,733 flops; 8,856 flops, SCAN PASS
     - 8,733 flops; 8,856 flops, SCAN PASS
   * - Clock script at SS, insertion and skew
     - 243.4 and 41.0 ps; 243.7 and 42.4 ps
     - 253.4 and 37.8 ps; 253.9 and 36.9 ps
     - 241.1 and 36.3 ps; 241.1 and 36.3 ps
   * - SLVT share
     - 9.3%; 9.5%
     - 8.6%; 8.9%
     - 18.9%; 19.1%
   * - Routed utilization (floorplan check)
     - 55.3%; 55.6%
     - 76.3%; 76.7%
     - 55.5%; 55.8%
   * - Floorplan, slices, model comparison
     - pass, 3,408 in place, within 2.0 ps (both)
     - pass, 3,408 in place, within 2.0 ps (both)
     - pass, 3,408 in place, within 2.0 ps (both)

The ECOs' figures equal those that r58 recorded: setup at SS +25.7, +22.7 and +17.8 ps, hold at FF +8.4, +9.0 and
+7.9 ps, ``power_mw`` 29.809, 29.557 and 32.262 mW, ``logic_power_mw`` 18.711, 18.464 and 21.101 mW, and 704, 801
and 726 cells added with none moved. The worst clock pin slew at TT is 22.2 ps in the default of release 3.1 and
40.8 ps in its ECO, on ``u_output.errpow_sum[10]``. The final DEFs of release 3.1 equal those of r48 by SHA-256
(00c4a95c..., e2c9ecc9..., 23b37a73...), and those of the ECOs are f8723441..., 5b2d3bc5... and 74b8435e..., the
same as the builds of r58.

The RTL checks, once: XCHECK PASS on both releases, ``make sim`` and ``make eco-sim`` passed the twelve runs at
941 ps, the TAPS sweep passed TAPS 3 to 6, the lock-step check against release 1.1 passed 12 of 12 runs (1,799,574
``clk`` and 677,333 ``hclk`` edges on 11 ports of 178 bits), and the lock-step check of release 3.2 against release
3.1 passed 12 of 12 with 8 accesses by the rule of the monitor switched off.

``make handoff RUN=r59`` wrote ``build/handoff_eco``, ``build/handoff_compact_eco`` and ``build/handoff_fast_eco``,
each manifest naming commit 52badbb, a clean tree, the ECO layout, run r59 and a sign-off of PASS, with 66, 28 and 66
inputs matching the tree. The first hand-off, written before the grade's ECO ran again, gave that one FAIL.

Not checked here: the limits of the sign-off itself (typical-only SRAM views, sampled DRC, no antenna rules or LVS
deck), as in r54. The grade's ECO verdict comes from its second start, not from the run of the six together.
