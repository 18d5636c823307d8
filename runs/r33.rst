r33: fresh layout signed off from a clean clone
===============================================

``make signoff`` and then ``make handoff RUN=r33`` were run in a fresh clone of commit 57e5cd2 with an empty build
folder and an empty home folder, at 8 threads. They took 32 minutes together. The build is that of the folded
sources of release 1.1 through the whole flow with the frozen outline, and it is not a release.

::

    PASS  crossings    8 of 8 items passed
    PASS  slack        42 of 42 items passed, 192 s
    PASS  clocks       16 of 16 items passed, 688 s
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       25 of 25 items passed, 407 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report gives ``"verdict": "PASS"`` with nothing pending. Every figure equals that of r32 except the bench's
simulation time (5.6 s against 5.9 s), and the final DEF and netlist are byte for byte those of r32
(MD5 2a302380961b9d5f94f854f0b5e20789 and b45680912e453e4b3b2b968d7d8eefa4). The faults check caught the eight
faults of release 1.0's own checks and of its RTL, the clip flag left out of the chain list, and the sixteen faults of
the clipping hold, each through a failing bench run.

The project's own checks all passed:

::

    SCAN PASS
    clock_report: insertion 225.4 ps (at most 350) and skew 22.2 ps (at most 80) met
    vt_share: SLVT share 9.2% (at most 32%) met
    check_floorplan: all checks passed on .../build/pim_canceller/layout/final.def
    bitslice: 3408 slice registers checked, 0 misplaced
    model_compare: every port group of the four models is within 2.0 ps of flat timing or more pessimistic
    XCHECK PASS
    pass workload ... pass align_lost (twelve runs in the simulator)
    TAPS 3: pass ... TAPS 6: pass

``make handoff RUN=r33`` collected the ten views and wrote the manifest (commit 57e5cd2, tree clean, sign-off PASS,
its 45 inputs matching the tree). The manifest was written a second time by the same command at 07:15, with the
same content, after a test of a changed manifest script had overwritten it. Since this run the manifest also says
when the sign-off ran without its release bars, as here.

::

    pim_canceller.lef            abstract                        80233  644367db83bfa474...
    pim_canceller.v              final netlist                11132245  65fb9882f290b005...
    pim_canceller_ss.lib         timing model, func, SS        1328176  327994d90925b4ff...

The picture ``doc/images/layout.png`` is the layout picture of this build, scaled down. The DRC check ran on the
sign-off's sampled windows, as in every run before.
