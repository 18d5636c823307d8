r49: release 3.0, the three layouts rebuilt, signed off and handed over from a clean clone
==========================================================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r49`` ran in a clean clone of 7779a07 under
``/work``, beside the lock, with an empty build folder and an empty HOME. ``make signoff`` synthesized the default
netlist, built the three layouts side by side at 5 threads each (the grade from its own synthesis at high effort),
signed them off two at a time with ``-j 8``, ran each layout's own checks, and then the RTL checks once. For 27
minutes of it a CI run of 15b1fa4 shared the cores. It took 6,377 s (106.3 min) and ended with status 1, because the
grade's sign-off fails under ``--release`` on its open items::

    signoff: default: SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: compact: SIGNOFF PASS pim_canceller_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: fast: SIGNOFF FAIL pim_canceller_fast (not signed off): 26 passed; failed: bench, coverage, mutants,
             gatesim; not applicable: frozen, antenna, rebuilt, levels
    signoff: 6377 s, status 1

A release run allows nothing open, so the four items that ``tb/pending`` lists for the grade, all from the locked
testbench's ahb run at 833 ps (PIM canceller specification, section "The 1.2 GHz speed grade"), fail here where the
recorded run r48 showed them open. No other item of the grade failed::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  bench        15 of 16 items passed, 530 s
            fail run/test=ahb: BENCH FAIL ahb: mismatches (6 errors), after: access to 0x0000 after reset: OKAY
            after 1 ERROR responses
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 479 s
    PASS  record       17 of 17 items passed, 0 s

The default and the derivative::

    default   PASS  lock 3 of 3, goals 4 of 4, faults 41 of 41, record 17 of 17
    compact   PASS  lock 2 of 2, goals 5 of 5, faults 8 of 8, record 17 of 17

Own checks, each layout after its sign-off:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Own check
     - Default
     - Compact derivative
     - 1.2 GHz grade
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
   * - Floorplan check, utilization routed
     - 55.3%
     - 76.3%
     - 55.5%
   * - Slice registers outside their bands
     - 0 of 3,408
     - 0 of 3,408
     - 0 of 3,408
   * - Model comparison
     - within 2.0 ps or pessimistic
     - within 2.0 ps or pessimistic
     - within 2.0 ps or pessimistic

RTL checks, once: XCHECK PASS; ``make sim`` passed the twelve runs at 941 ps; the TAPS sweep passed TAPS 3 to 6; and
the lock-step check against release 1.1 passed 12 of 12 runs, with 1,799,460 ``clk`` and 677,325 ``hclk`` edges
compared on 11 ports of 178 bits, 132,303 transfers compared in order and 504 bit-edges unknown on both sides.

Each final DEF and final netlist equals that of the recorded run r48 byte for byte (default 00c4a95c..., compact
e2c9ecc9..., grade 23b37a73...), and every recorded figure holds (17 of 17 in each record check). The final netlist
of each layout is equivalent to the RTL.

``make handoff RUN=r49`` wrote the three hand-offs with their manifests, each naming commit 7779a07, a clean tree,
the layout and run r49: ``build/handoff`` (sign-off PASS, 60 inputs matching the tree), ``build/handoff_compact``
(PASS, 27 inputs) and ``build/handoff_fast`` (FAIL, the ``--release`` verdict of the open items above, 27 inputs).
Each holds the GDS, LEF, final netlist, SPEF, the SS and FF Liberty of both modes, both SDC files and the scan chain
list. The grade's SDC has ``clk`` at 833 ps and its bounds between the clocks and from the reset ports at 833 ps.

Unchecked here: nothing beyond the sign-off's own limits (typical-only SRAM views, sampled DRC, no antenna rules or
LVS deck in the kit), as the README lists.
