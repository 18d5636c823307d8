r62: release 3.3, the three layouts and their ECOs rebuilt, signed off and handed over from a clean clone
=========================================================================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r62`` ran in a clean clone of d0280ce under
``/work``, beside the lock, with an empty build folder and an empty HOME. ``make signoff`` built the three layouts of
release 3.1 and their ECOs of release 3.3 side by side at 5 threads each, signed the six databases off two at a time
with ``-j 8``, ran each one's own checks, and then the RTL checks of both releases once. It took 6,615 s (110.3 min)
and ended with status 1::

    signoff: default:
    signoff: default_eco: SIGNOFF PASS pim_canceller_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: compact: SIGNOFF PASS pim_canceller_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: compact_eco: SIGNOFF PASS pim_canceller_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: fast: SIGNOFF PASS pim_canceller_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: fast_eco: SIGNOFF PASS pim_canceller_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels
    signoff: 6615 s, status 1

The sign-off of the default layout of release 3.1 was stopped by the kernel for lack of memory after its crossings
check (``Killed``, then ``Error 137``; the kernel log names a python3 process of 12.1 GB). A CI run had been started
on the machine beside the two sign-off runs, which took the memory that a third job cannot have. Nothing of the
design was at fault. Once only one sign-off run was left, the default's was started again in the same clone and
build folder with ``make signoff-layout SIGNOFF_FLAGS=--release`` (its databases were up to date, so nothing was
built again)::

    PASS  faults       42 of 42 items passed, 381 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took about 35 min with its own checks, which passed.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Check
     - Default and its ECO
     - Compact derivative and its ECO
     - 1.2 GHz grade and its ECO
   * - Verdict
     - killed, then PASS, 30 passed; PASS, 31 passed
     - PASS, 30 passed; PASS, 31 passed
     - PASS, 30 passed; PASS, 31 passed
   * - Lock, goals
     - 2 of 2, 4 of 4; 1 of 1, 6 of 6
     - 1 of 1, 5 of 5; 1 of 1, 7 of 7
     - 1 of 1, 6 of 6; 1 of 1, 8 of 8
   * - Faults
     - 42 of 42; 47 of 47
     - 8 of 8; 8 of 8
     - 8 of 8; 47 of 47
   * - Record
     - 17 of 17; 17 of 17
     - 17 of 17; 17 of 17
     - 17 of 17; 17 of 17
   * - Scan shift, 0 mismatches
     - 8,733 flops; 8,857 flops
     - 8,733 flops; 8,857 flops
     - 8,733 flops; 8,857 flops
   * - Clock script at SS, insertion and skew
     - 243.4 and 41.0 ps; 243.4 and 42.1 ps
     - 253.4 and 37.8 ps; 253.4 and 36.6 ps
     - 241.1 and 36.3 ps; 241.1 and 36.3 ps
   * - SLVT share
     - 9.3%; 9.5%
     - 8.6%; 9.0%
     - 18.9%; 19.0%
   * - Routed utilization (floorplan check)
     - 55.3%; 55.6%
     - 76.3%; 76.8%
     - 55.5%; 55.8%
   * - Floorplan, slices, model comparison
     - pass, 3,408 in place, within 2.0 ps (both)
     - pass, 3,408 in place, within 2.0 ps (both)
     - pass, 3,408 in place, within 2.0 ps (both)

Each ECO's record check holds the 17 figures that r61 recorded: setup at SS +25.5, +22.5 and +17.3 ps, hold at FF
+8.2, +9.0 and +8.2 ps, ``power_mw`` 29.812, 29.568 and 32.259 mW and ``logic_power_mw`` 18.715, 18.475 and
21.098 mW, with 733, 819 and 708 cells added and none moved. The final DEFs of release 3.1 equal those of r48 by
SHA-256 (00c4a95c..., e2c9ecc9..., 23b37a73...), and those of the ECOs are c715ba11..., f035a328... and
65e4fde0..., the same as the builds of r60 and r61.

The RTL checks, once: XCHECK PASS on both releases, ``make sim`` and ``make eco-sim`` passed the twelve runs at
941 ps (the patched alignment run with its clear race), the TAPS sweep passed TAPS 3 to 6, the lock-step check
against release 1.1 passed 12 of 12 runs (1,799,574 ``clk`` and 677,333 ``hclk`` edges on 11 ports of 178 bits),
and the lock-step check of release 3.3 against release 3.1 passed 12 of 12.

``make handoff RUN=r62`` wrote ``build/handoff_eco``, ``build/handoff_compact_eco`` and ``build/handoff_fast_eco``,
each manifest naming commit d0280ce, a clean tree, the ECO layout, run r62 and a sign-off of PASS (with 67, 28 and
67 inputs of the reports matching the tree). The hand-off of release 3.1 (``make handoff-3.1``) was not written.

Not checked here: the limits of the sign-off itself (typical-only SRAM views, sampled DRC, no antenna rules or LVS
deck), as in r54. The default's verdict comes from its second start, not from the run of the six together.
