r17: first whole sign-off from a clean checkout
===============================================

``make signoff`` was run in a fresh clone of commit 2f48e03 with an empty build folder, at 8 cores. It rebuilt the
synthesis, the layout to a filled GDS, the hand-off views and the equivalence of the final netlist, then ran the
whole sign-off and the project's own checks. It took 18 minutes 45 seconds, of which the sign-off took 14 minutes
and 12 GB. The layout is the same as r16, since the flow repeats exactly at a fixed thread count.

Every check of the sign-off passed but ``record``, which failed because ``runs/signoff.csv`` did not exist yet:

::

    PASS  slack        42 of 42 items passed, 250 s
    PASS  clocks       16 of 16 items passed, 730 s
    PASS  electrical   13 of 13 items passed, 249 s
    PASS  crossings    8 of 8 items passed, 133 s
    PASS  gatesim      22 of 22 items passed, 594 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  drc          3 of 3 items passed, 770 s
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 853 s
    SIGNOFF FAIL pim_canceller (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures were then recorded by a second whole run with ``--record`` on the same build (r18), which wrote
``runs/signoff.csv`` and ended as follows:

::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pim_canceller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout:

::

    scan_shift: 8724 flops in chains of 1034, 1034, 1034, 1034, 1034, 1034, 1034, 1035, 451
    9035 scan_out bits and 209376 flop states compared, 0 mismatches
    clock_report: insertion 232.5 ps (at most 350) and skew 25.3 ps (at most 80) met
    vt_share: SLVT share 8.3% (at most 32%) met
    ok    utilization 55.8% against a target of 54%
    bitslice: 3408 slice registers checked, 0 misplaced

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - func
     - shift
     - limit
   * - setup slack, SS / TT / FF
     - +22.9 / +179.1 / +231.2 ps
     - +79.0 / n/a / +495.4 ps
     - 0 or more
   * - hold slack, SS / TT / FF
     - +20.8 / +13.6 / +8.2 ps
     - +20.8 / n/a / +8.2 ps
     - 0 or more
   * - clock latency and skew at SS (sign-off, registers)
     - 212.9 ps, 27.6 ps
     -
     - 350 ps, 80 ps
   * - insertion and skew at SS (own script, registers and SRAM clock pins)
     - 232.5 ps, 25.3 ps
     -
     - 350 ps, 80 ps
   * - insertion and skew at FF (own script)
     - 135.6 ps, 19.7 ps
     -
     - reported only
   * - clock pin slew at TT
     - 48.9 ps
     -
     - 60 ps
   * - power (workload, TT), of it SRAMs and clock
     - 44.3 mW, 22.0 mW, 4.2 mW
     -
     -
   * - static IR drop, VDD and VSS
     - 0.76% (5.3 mV), 0.63% (4.4 mV)
     -
     - 3%

The IR drop is judged from the block's M9 supply pins. The SRAMs carry 22.0 of the 44.3 mW, which includes the
specified 3 mW and 2 mW a macro on top of their own clock power, so the figure is conservative; the worst VDD point
is at the north alignment SRAM. The SRAM views are typical only and abstract, so every timing and power figure
that involves them is an estimate. The rtl check rests 1,158 of 26,782 compare points, the SRAM write-data pins of
the pilot buffer, on 20,000 random cycles rather than a proof. The drc check ran the flow's deck on 71 of the die's
352 windows, as the sign-off samples them, and judged no marker of a rule that stock blocks also break.
