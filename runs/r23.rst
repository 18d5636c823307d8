r23: first release run of release 1.1, stopped by a missing start layout
========================================================================

``make signoff SIGNOFF_FLAGS=--release`` was started in a fresh clone of commit b7e019a with an empty build folder
at 8 cores. Synthesis, the release 1.0 layout and the ECO rebuilt without error, and the ECO's DEF and netlist were
byte for byte those of r22. The sign-off's ``frozen`` check could not run:

::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/pim_canceller/layout/final.def

Cause. The ECO starts from the release 1.0 database (``6_final.odb``), so ``make eco`` never asks for the release
1.0 DEF, which the ``[frozen]`` table names as its start. r22 ran on a build folder that held that DEF from release
1.0, so the gap showed only from a clean checkout.

Fix. ``make signoff`` now makes the release 1.0 DEF before the ECO's sign-off. The run was stopped once the error was
seen, after 16 checks had passed (lock, placement, size, structure, grid, design, parasitics, electrical, slack,
corners, lvs, crossings and equiv among them), and the release run was made again as r24.
