r29: release 1.0 signed off again from its own configuration at the verification closure commit
================================================================================================

``make signoff-1.0`` was run on the build of r27, the clean clone of 0c4d479, at 8 cores, and took 25 minutes. It
made the release 1.0 views and the equivalence proof of the release 1.0 netlist, ran ``signoff/pim_canceller.toml``
and the project's own checks on the release 1.0 layout. The release 1.0 DEF that r27 built is byte for byte that of
r20 and r24, so the patch tools, the faults and the TAPS sweep added to the ECO configuration change nothing for
release 1.0.

::

    PASS  bench        15 of 15 items passed, 315 s
    PASS  gatesim      22 of 22 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 872 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 285 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed as in r20 and r25: ``SCAN PASS``, insertion 232.5 ps and skew 25.3 ps at SS, SLVT share 8.3%,
the floorplan and slice checks, the model comparison and all twelve simulation runs of the release 1.0 bench. The
run was made without the release bars, and no hand-off was collected.
