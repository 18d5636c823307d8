r53: the 1.2 GHz grade with its ports timed from the registers' clock, routed and signed off
=============================================================================================

Run record r52 found that synthesis with the port paths timed from the registers' clock (``SYNTH_CLOCK_LATENCY``)
took the grade from 35 failing endpoints at global route to 1. Commit 0f4f4f8 set it in the grade's flow settings,
and this run laid the grade out from synthesis to the final database and signed it off with ``--record``, to see
whether the gain reaches the signed-off layout.

``make signoff-build VARIANT=fast NUM_CORES=8`` built the grade in an empty folder in 5 min 21 s (netlist MD5
ece438a6..., as in r52), and the final netlist proved equivalent to the RTL. ``make signoff-layout VARIANT=fast
SIGNOFF_FLAGS=--record`` then gave::

    SIGNOFF PASS pim_canceller_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

in 43.5 min at ``-j 8``, with the testbench of run record r50 (bench 16 of 16, coverage 3 of 3, mutants 2 of 2,
gatesim 24 of 24, faults 8 of 8, goals 6 of 6). Its own checks passed: scan shift over the nine chains, the clock
report, the SLVT share, the floorplan and slice checks and the model comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Grade at sign-off
     - Release 3.0 (r48, r49)
     - Ports from the registers' clock (r53)
   * - Setup slack, func SS / TT / FF
     - +18.2 / +129.3 / +181.5 ps
     - +14.1 / +146.7 / +186.0 ps
   * - Hold slack, func SS / TT / FF
     - +27.0 / +15.9 / +7.9 ps
     - +32.3 / +17.8 / +8.8 ps
   * - Shift setup slack, SS / FF
     - +84.4 / +437.0 ps
     - +83.5 / +445.4 ps
   * - ``power_mw``, ``logic_power_mw`` (goals 35.0 and 21.5 mW)
     - 32.005, 20.844 mW
     - 32.306, 21.146 mW
   * - Clock, combinational, sequential and leakage power
     - 3.515, 9.568, 7.762, 0.637 mW
     - 3.642, 9.618, 7.885, 0.622 mW
   * - Mean ``clk`` arrival and skew at SS (sign-off)
     - 214.9 and 25.3 ps
     - 227.8 and 24.4 ps
   * - Insertion and skew at SS (clock script)
     - 241.1 and 36.3 ps
     - 258.0 and 43.9 ps
   * - Cells synthesized, routed
     - 45,503, 52,684
     - 45,837, 52,317
   * - SLVT share
     - 18.9%
     - 14.4%
   * - Cell area, utilization
     - 7,998.2 um², 55.8%
     - 8,019.9 um², 55.9%
   * - Wire length
     - 457,091 um
     - 459,504 um
   * - IR drop, worst rail
     - 0.63%
     - 0.65%

The gain at global route did not reach the signed-off layout. The flow's repairs after global route close the
present grade as well, and the new layout ends with 4.1 ps less setup slack at SS, the worst corner and the one that
the period is judged at, and 0.30 mW more logic power, which halves the margin to the grade's goal from 0.66 to
0.35 mW. Its tree is 17 ps deeper by the clock script, and the clock and sequential power rise by 0.25 mW together.
It gains at TT and FF, in hold, in cells and in SLVT, none of which binds the grade.

The grade therefore keeps the synthesis of release 3.0. Commit e81624d takes the setting out of ``flow/fast.mk``,
and ``runs/signoff.csv`` keeps the grade's figures of r48, which the release run r54 compares. The setting stays in
the synthesis script for a later trial, unset in every layout. The default was laid out with it to global route in
r52 only, where it met timing either way and spent more SLVT, so it was not routed.

The final DEF of this layout (sha256 f9e593cb...) and its sign-off report were kept in the build folder of the run and
are not part of any hand-off.
