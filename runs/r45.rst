r45: release 2.1, both layouts rebuilt, signed off and handed over from a clean clone
=====================================================================================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff RUN=r45`` ran in a clean clone of 72181ee under
``/work``, beside the lock, with an empty build folder and an empty HOME. ``make signoff`` synthesized once, built
both layouts side by side at 8 threads each, signed each off with ``-j 8`` side by side and ran each layout's own
checks, then the RTL checks once. It took 4,116 s (68.6 min) and ended with status 0::

    signoff: default: SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: compact: SIGNOFF PASS pim_canceller_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: 4116 s, status 0

Default layout (``signoff/pim_canceller.toml``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       38 of 38 items passed, 740 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pim_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SCAN PASS
    clock_report: insertion 252.5 ps (at most 350) and skew 42.8 ps (at most 80) met
    vt_share: SLVT share 8.9% (at most 32%) met
    ok    utilization 55.2% against a target of 54%
    ok    pilot SRAMs at x = 93.042 and 132.300 um, channel 18.928 um, at the south-east corner of the core
    check_floorplan: all checks passed on .../pim_canceller/layout/final.def
    bitslice: 3408 slice registers checked, 0 misplaced
    model_compare: every port group of the four models is within 2.0 ps of flat timing or more pessimistic

Compact derivative (``signoff/pim_canceller_compact.toml``)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 729 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=24261 ... power_mw=29.15 ... setup_slack_ns=0.022609 hold_slack_ns=0.009498 ... logic_power_mw=18.057
    SIGNOFF PASS pim_canceller_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SCAN PASS
    clock_report: insertion 248.8 ps (at most 350) and skew 37.8 ps (at most 80) met
    vt_share: SLVT share 8.9% (at most 32%) met
    ok    utilization 76.1% against a target of 75%
    ok    pilot SRAMs at x = 75.222 and 109.620 um, channel 14.068 um, at the south-east corner of the core
    check_floorplan: all checks passed on .../pim_canceller_compact/layout/final.def
    bitslice: 3408 slice registers checked, 0 misplaced
    model_compare: every port group of the four models is within 2.0 ps of flat timing or more pessimistic

RTL checks, once::

    XCHECK PASS
    pass workload ... pass align_lost (make sim, twelve runs)
    TAPS 3: pass ... TAPS 6: pass
    lockstep against 46bc387: 12 of 12 runs pass, 1799460 clk and 677325 hclk edges compared on 11 ports of 178 bits, 3720 bit-edges unknown on both sides

The default's final DEF (sha256 7f3747fb...) and final netlist are byte for byte those of r41, so the default layout
is release 2.0's and was not recorded again. The derivative's final DEF and netlist are byte for byte those of r44.
Both record checks hold every recorded figure (17 of 17 each).

``make handoff RUN=r45`` wrote both hand-offs with their manifests, each naming commit 72181ee, a clean tree, the
layout, run r45 and a PASS report whose inputs all match the tree (57 for the default, 27 for the derivative):
``build/handoff`` (layout ``pim_canceller (flow/config.mk)``) and ``build/handoff_compact`` (layout
``pim_canceller_compact (flow/compact.mk)``). Each holds the GDS, LEF, final netlist, SPEF, the SS and FF Liberty of
both modes, both SDC files and the scan chain list.

CI (``.ci/run``) passed 16 of 16 steps on a clean clone of 83abf14, which adds only records and the README to 72181ee, with an empty
HOME, in 14 min 19 s, running alone; the placement of both layouts side by side took 95 s and the two early
sign-offs side by side 327 s.
