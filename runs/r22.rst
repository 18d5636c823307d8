r22: release 1.1 ECO on the release 1.0 routed database, signed off and recorded
=================================================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on the build of release 1.0, at 8 cores, in the working tree that
became commit 1cc6dbf. The ECO script of that tree differed from the committed one only by a list of new nets that
nothing read and by the report lines of the error clear inputs, so the layout is that of 1cc6dbf, and the release
run r24 rebuilt it from a clean checkout. The run made the ECO (``make eco``, 76 seconds), its views and its
equivalence proof, ran the ECO's sign-off configuration and then the project's own checks on the ECO database and
the patched sources. It took 29 minutes 55 seconds.

::

    PASS  frozen       6 of 6 items passed, 170 s
    PASS  slack        42 of 42 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  bench        15 of 15 items passed, 299 s
    PASS  gatesim      22 of 22 items passed, 757 s
    PASS  rtl          7 of 7 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1039 s
    PASS  goals        4 of 4 items passed, 0 s
            note: nets_rerouted = 478, with no bound
    PASS  faults       7 of 7 items passed, 336 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pim_canceller_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks passed: the shift simulation through all nine chains (``SCAN PASS``), the clock report (insertion
232.8 ps and skew 25.3 ps at SS, 135.8 ps insertion at FF), SLVT share 8.3%, the floorplan check with the chains of
1034, 1034, 1034, 1034, 1034, 1036, 1035, 1039 and 451 flops, the slice check (3408 slice registers, none
misplaced), the model comparison of the ECO views, the four-state reset check on the patched RTL and all twelve
simulation runs of the patched bench, align_lost included.

Patch
-----

The estimate was made from the netlist patch before the round: 135 cells added, none removed and none resized.
They are the seven flops, 16 cells copied from the next-state cones of their sibling registers (three each for
``cfg_clip_hold``, ``status[9]``, ``shadow_clip_hold`` and the two ``beat_clip_hold``, one for ``irq_en[9]``) and the
112 cells of the synthesized patch logic. Two patch outputs drive the error clear, so none of them was left without
a load.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells
     - Estimate
     - Result
     - Of the result
   * - flops (``SDFHx1``)
     - 7
     - 7
     - 
   * - next state copied from sibling registers
     - 16
     - 16
     - 
   * - patch logic
     - 112
     - 123
     - 99 kept, 24 rebuilt by repair in place of 13
   * - buffers of design and timing repair
     - 
     - 106
     - 86 buffers and inverters of timing repair, 20 slew buffers
   * - hold cells
     - 
     - 0
     - 
   * - added in all (goal: at most 270)
     - 135
     - 252
     - 
   * - removed, resized or moved among the old cells
     - 0
     - 0, 0 and 0
     - 

The sign-off's ``frozen`` check gives ``cells_added`` 252, ``cells_removed`` 0, ``cells_resized`` 0 and
``cells_moved`` 0. The estimate left out the repair, which added almost as many cells again: the clip test reads
the 128 beat data flops of the canceller output, which drive the cancellation loop with 20 to 50 ps of slack, and
repair put a buffer or an inverter pair between most of them and the new loads.

The hold term reached the error flops' clear at three inputs, found by the script as the only places where the
``clk`` reset enters the cones of the 16 error flops, each of which feeds those flops alone:

::

    error clear into u_output._3884_/B2 (AO332x1_ASAP7_75t_R), active low
    error clear into u_output._3370_/B (AND2x2_ASAP7_75t_R), active low
    error clear into u_output._3372_/A (OR2x2_ASAP7_75t_R), active high

The active-high input now takes the reset or the hold, and the active-low ones neither of them. No gate of the error adder was touched, and the
sign-off's ``equiv`` and ``rtl`` checks proved the result against the patched synthesis and the patched RTL.

Placement, clock and scan
-------------------------

.. image:: ../doc/images/eco.png
   :width: 300
   :alt: cells added by the ECO, in red, on the release 1.0 placement

The picture marks the 252 new cells in red on the placement (grey) with the SRAMs (blue). 188 of them lie in a
column at x = 69 to 77 um from y = 24 to 165 um, beside the 128 beat data flops of the canceller output, which the
bit-slice placement spreads over x = 67 to 74 um and y = 25 to 177 um. The other 64 lie near the north end of the
datapath (y = 166 to 192 um), where the output unit's control flops, the sequencer and the register file sit close
together. The clip flag is 1.0 um from ``narrow_valid`` and 9.5 um from STATUS[9], so the status event is a short
net. The long nets of the patch are those that gather the clip test along the column.

Each flop joined the leaf net of its nearest ungated neighbour (0.5 to 2.9 um away) and a chain hop between two
flops of that leaf net, which made each chain 0 to 4.9 um longer. Chains 5, 6 and 7 grew by two, one and four flops.

Routing
-------

The script removed the wires of 439 nets (every net with a pin of a new cell or with changed pins) and the
incremental global route and the detailed route routed them again, with 0 violations and 0 antenna violations.
The sign-off counts 478 nets whose wiring differs from release 1.0; the other 39 are neighbours whose wires the
router moved to make room. The detailed route took 2.6 seconds.

Slack
-----

At global route, before repair, the new nets gave -354.9 ps at SS (the clip flag's gather over the column,
unbuffered); after repair the estimate read 13.4 ps, the same as that of release 1.0. The sign-off's own tables,
before (r20) and after (r22), by ``scripts/eco_slack.py``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoints
     - Setup, func SS
     - Hold, func FF
     - Setup, shift SS
   * - error flops (D, 16)
     - 103.5 to 103.4 ps
     - 37.7 to 38.2 ps
     - 395.4 to 354.0 ps
   * - new flops (D and SI)
     - 90.3 ps
     - 15.1 ps
     - 323.3 ps
   * - STATUS[9] (D)
     - 432.3 ps
     - 47.0 ps
     - 548.1 ps
   * - ``response_value[5]``, ``[9]`` and ``irq`` (D)
     - 298.9 to 243.5 ps
     - 31.0 to 47.0 ps
     - 199.2 to 145.0 ps
   * - block
     - 22.9 to 23.1 ps
     - 8.2 to 8.4 ps
     - 79.0 to 76.7 ps

The worst setup endpoint of the block is still in the MAC columns, and the worst hold endpoint a scan hop between
leaf nets, as in r19. The worst new setup path runs from ``sum_stage_branch[0]`` through the clip test to the clip
flag (90.3 ps), and the worst path into STATUS[9] at SS comes from the address decode of the register file, not
from the event. Shift hold is that of func at FF, because the same paths set it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r20)
     - Release 1.1 (r22)
   * - Setup slack, func SS / TT / FF
     - +22.9 / +179.1 / +231.2 ps
     - +23.1 / +181.7 / +230.9 ps
   * - Hold slack, func SS / TT / FF
     - +20.8 / +13.6 / +8.2 ps
     - +22.0 / +13.9 / +8.4 ps
   * - Shift setup, SS / FF
     - +79.0 / +495.4 ps
     - +76.7 / +494.4 ps
   * - Placed cells, cell area
     - 54,407, 8,101.6 um2
     - 54,659, 8,126.7 um2
   * - Wire length, vias
     - 448,103 um, 558,645
     - 455,824 um, 564,354
   * - Power on the workload (TT), clock, SRAMs
     - 44.29 mW, 4.15 mW, 22.0 mW
     - 44.37 mW, 4.16 mW, 22.0 mW
   * - IR drop from the M9 pins, VDD and VSS
     - 0.757% and 0.627%
     - 0.758% and 0.629%
   * - Clock insertion and skew at SS (own report)
     - 232.5 and 25.3 ps
     - 232.8 and 25.3 ps
   * - Model against flat timing, worst group
     - +1.0 ps optimistic, -4.5 ps pessimistic
     - +1.0 ps optimistic, -7.2 ps pessimistic (fft inputs, hold)

The figures were recorded under ``pim_canceller_eco`` in ``runs/signoff.csv``. The power and IR figures rest on
the typical-only SRAM views and are estimates, as in release 1.0.

Not checked here: the hand-off (made in the release run), and DRC beyond the sign-off's sampled windows.
