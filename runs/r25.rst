r25: release 1.0 signed off again from its own configuration at the release 1.1 commit
======================================================================================

``make signoff-1.0`` was run on the build of r24, the clean clone of d8b7699, at 8 cores. It made the release 1.0
views and the equivalence proof of the release 1.0 netlist, ran ``signoff/pim_canceller.toml`` and the project's own
checks on the release 1.0 layout, and took 25 minutes 8 seconds. The release 1.0 DEF that r24 built is byte for byte
that of r20, so the shared recipes of synthesis, views, pictures and equivalence and the fault scripts that now take
a layout folder change nothing for release 1.0.

::

    PASS  bench        15 of 15 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 293 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed as in r20: ``SCAN PASS``, insertion 232.5 ps and skew 25.3 ps at SS, SLVT share 8.3%, the
floorplan and slice checks, the model comparison and all twelve simulation runs of the release 1.0 bench.
The run was made without the release bars, and no hand-off was collected.
