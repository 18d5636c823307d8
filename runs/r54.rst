r54: release 3.1, the three layouts rebuilt, signed off and handed over from a clean clone
==========================================================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r54`` ran in a clean clone of 57452b1 under
``/work``, beside the lock, with an empty build folder and an empty HOME. ``make signoff`` synthesized the default
netlist, built the three layouts side by side at 5 threads each (the grade from its own synthesis at high effort),
signed them off two at a time with ``-j 8``, ran each layout's own checks, and then the RTL checks once. It took
5,196 s (86.6 min) and ended with status 0, and the hand-offs took 22 s more::

    signoff: default: SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: compact: SIGNOFF PASS pim_canceller_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: fast: SIGNOFF PASS pim_canceller_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: 5196 s, status 0

The 1.2 GHz grade is signed off. In the release run r49 of release 3.0 its bench, coverage, mutant and gate-level
checks failed on the ahb run at 833 ps; here they pass with the testbench of run record r50::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 482 s
    PASS  record       17 of 17 items passed, 0 s

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Default
     - Compact derivative
     - 1.2 GHz grade
   * - Verdict
     - PASS, 30 passed
     - PASS, 30 passed
     - PASS, 30 passed
   * - Lock, goals
     - 2 of 2, 4 of 4
     - 1 of 1, 5 of 5
     - 1 of 1, 6 of 6
   * - Faults
     - 42 of 42, ``output_entry1_reset_dropped`` among them
     - 8 of 8
     - 8 of 8
   * - Record
     - 17 of 17
     - 17 of 17
     - 17 of 17
   * - Coverage of lines and branches, mutants caught
     - 98.5%, 97.2%, 27 of 30, 19 of 20
     - 98.5%, 97.2%, 27 of 30, 19 of 20
     - 98.5%, 97.2%, 27 of 30, 19 of 20 at 833 ps
   * - Setup and hold slack, worst corner
     - +25.4 ps, +8.3 ps
     - +22.6 ps, +7.4 ps
     - +18.2 ps, +7.9 ps
   * - ``power_mw``, ``logic_power_mw``
     - 29.583, 18.485 mW
     - 29.302, 18.209 mW
     - 32.005, 20.844 mW
   * - Scan shift, 8,733 flops in 9 chains
     - SCAN PASS
     - SCAN PASS
     - SCAN PASS
   * - Clock script at SS, insertion and skew
     - 243.4 and 41.0 ps
     - 253.4 and 37.8 ps
     - 241.1 and 36.3 ps
   * - SLVT share
     - 9.3%
     - 8.6%
     - 18.9%
   * - Floorplan, slices, model comparison
     - pass, 3,408 in their bands, within 2.0 ps
     - pass, 3,408 in their bands, within 2.0 ps
     - pass, 3,408 in their bands, within 2.0 ps

The RTL checks, once: XCHECK PASS, ``make sim`` passed the twelve runs at 941 ps, the TAPS sweep passed TAPS 3 to 6,
and the lock-step check against release 1.1 passed 12 of 12 runs, with 1,799,574 ``clk`` and 677,333 ``hclk`` edges
compared on 11 ports of 178 bits, 132,304 transfers compared in order and 504 bit-edges unknown on both sides. The
edge counts differ from those of r49 (1,799,460, 677,325 and 132,303) because the testbench now moves ``hclk``
before its races and resets.

Each final DEF and final netlist equals that of r48 and r49 byte for byte (default 00c4a95c..., compact
e2c9ecc9..., grade 23b37a73...), so the recorded figures of r48 hold and no layout was recorded again. In each
hand-off every view but the GDS equals that of r49 byte for byte. Compared record by record, the GDS files differ
only in their BGNLIB and BGNSTR records, which hold the time of the build.

``make handoff RUN=r54`` wrote ``build/handoff``, ``build/handoff_compact`` and ``build/handoff_fast``, each manifest
naming commit 57452b1, a clean tree, the layout, run r54 and a sign-off of PASS, with 61, 27 and 27 inputs matching
the tree.

CI ran ``.ci/run`` on another clean clone of 57452b1 with an empty HOME, beside the rebuild and gate-level check of
the grade before this run: 22 passed, 0 failed, in 15 min 27 s. Its longest steps were the coverage and mutants of
the default and of the grade side by side (320 s), the early sign-offs of the three layouts (262 s) and their
placements (153 s). Again on 7b7617a, which adds only records and documents to 57452b1, running alone: 22 passed,
0 failed, in 17 min 4 s.

Unchecked here: nothing beyond the sign-off's own limits (typical-only SRAM views, sampled DRC, no antenna rules or
LVS deck in the kit), as the README lists.
