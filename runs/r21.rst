r21: first ECO round of release 1.1, caught by the floorplan check
==================================================================

The first whole round of the release 1.1 ECO ran ``make eco`` on the release 1.0 routed database and then the
ECO's sign-off configuration at 8 cores, at the working tree that became commit 1cc6dbf, before the faults entries
were added to it. The ECO itself took 76 seconds, and the sign-off 22 minutes.

The sign-off passed every check but ``record``, which had no row yet for ``pim_canceller_eco``:

::

    PASS  frozen       6 of 6 items passed, 208 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  slack        42 of 42 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  rtl          7 of 7 items passed, 1257 s
    PASS  mutants      2 of 2 items passed, 1305 s
    PASS  goals        4 of 4 items passed, 0 s
            note: nets_rerouted = 478, with no bound
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pim_canceller_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The project's floorplan check on the ECO's DEF failed where the sign-off had nothing to say:

::

    FAIL  u_align_buffer.u_ram0.u_macro is PLACED, not fixed
    FAIL  u_align_buffer.u_ram1.u_macro is PLACED, not fixed
    FAIL  u_pilot_buffer.u_ram0.u_macro is PLACED, not fixed
    FAIL  u_pilot_buffer.u_ram1.u_macro is PLACED, not fixed
    check_floorplan: 4 checks failed on build/eco/layout/final.def

Cause. The ECO script locks every old cell around each detailed placement and then sets the status back. It set
every cell that had been PLACED or FIRM back to PLACED, and FIRM is the database's name for DEF's FIXED, so the
SRAMs and the tap cells lost their fixed status. No cell moved, so the sign-off's ``frozen`` placement item, which
compares places, passed.

Fix. Each old cell gets its own status back after the detailed placer. The next round (r22) gives the DEF the same
4,419 FIXED components as release 1.0, and the macros pass the floorplan check. The placement, routing and netlist
of the round were otherwise those of r22, with the same cells added (252) and nets routed again (478).

Not run in this round: the faults check (no entry yet), the shift simulation and model comparison on the ECO
views, and the hand-off.
