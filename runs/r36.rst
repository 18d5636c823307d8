r36: fresh layout signed off again with the new testbench cases
================================================================

``make signoff`` and then ``make handoff RUN=r36`` were run in a fresh clone of commit b74e5d4 with an empty build
folder and an empty home folder, at 8 threads, and took 30 minutes together. The commit adds the testbench cases of
run record r35 and the records and documents of runs r30 to r34 to the sources of r33, so the RTL, the flow and the
layout are those of r33.

::

    PASS  coverage     3 of 3 items passed, 549 s
    PASS  bench        16 of 16 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 811 s
    PASS  mutants      2 of 2 items passed, 1011 s
    PASS  faults       25 of 25 items passed, 333 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the report equals that of r33 except the bench's simulation time (6.8 s against 5.6 s), so coverage
(98.5% of lines, 97.2% of branches) and the default mutant draw (26 of 30, 18 of 20) did not move. The final DEF is
byte for byte that of r32 and r33. The gate-level check ran the new cases on the synthesized and final netlists from
three random starts and from all ones, including the check of ``tx_tready`` and ``rx_tready`` after each release of
``rst_n``, with no failure. Every own check passed as in r33 (scan shift, clock report 225.4 ps and 22.2 ps, SLVT
9.2%, floorplan and slices, model comparison, four-state check, the twelve runs in the simulator, TAPS 3 to 6).

``make handoff RUN=r36`` wrote the manifest for commit b74e5d4 with a clean tree, the sign-off's 45 inputs matching
it, and the line that the sign-off ran without its release bars, so the views are no release.

CI (``.ci/run``) passed 11 of 11 steps in a clean clone of the same commit with an empty home folder in 7 minutes
54 seconds.
