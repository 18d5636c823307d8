r32: fresh layout signed off and recorded, against the ECO layout of release 1.1
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a checkout of c15779f (the synthesis fix of run record r31) with the
build of r31 left in place, so the whole flow ran again from synthesis. It took 34 minutes at 8 threads, with other
runs beside it. The sign-off passed and recorded its figures, which 0905e1e commits as ``runs/signoff.csv`` in place
of those of release 1.0 and of the ECO configuration:

::

    PASS  crossings    8 of 8 items passed, 206 s
    PASS  slack        42 of 42 items passed, 217 s
    PASS  mutants      2 of 2 items passed, 1111 s
    PASS  faults       25 of 25 items passed
    SIGNOFF PASS pim_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check then passed: the scan shift through all nine chains (1,035 flops in each of chains 0 to 7, 451 in
chain 8), the clock report, the SLVT share, the floorplan and slice checks on the routed layout (3,408 slice
registers, none outside its region), the model comparison, the four-state check, the twelve runs in the simulator
and the TAPS sweep from 3 to 6.

Fresh layout and ECO layout
---------------------------

The fresh layout is the folded RTL of release 1.1 through the flow of release 1.0 with the frozen outline. The ECO
layout is the routed database of release 1.0 with the netlist patch of release 1.1, from run r27. Figures are the
sign-off's unless marked as the clock script's or the hold cell tables'.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ECO layout (r27)
     - Fresh layout (r32)
   * - Setup slack, func SS / TT / FF
     - +23.1 / +181.7 / +230.9 ps
     - +19.2 / +195.9 / +237.6 ps
   * - Hold slack, func SS / TT / FF
     - +22.0 / +13.9 / +8.4 ps
     - +23.1 / +15.1 / +9.7 ps
   * - Setup slack, shift SS / TT / FF
     - +76.7 / +343.7 / +494.4 ps
     - +171.5 / +406.8 / +538.7 ps
   * - Power on the workload (TT), of it clock
     - 44.37 mW, 4.16 mW
     - 44.44 mW, 4.30 mW
   * - Cells synthesized, placed and routed
     - 46,192 (release 1.0 synthesis and patch), 54,659
     - 46,596, 54,782
   * - Hold cells (hold cell tables)
     - 3,409
     - 3,684
   * - Wire length
     - 455,824 um
     - 443,110 um
   * - ``clk`` latency and skew at SS, registers
     - 213.0 ps, 27.7 ps
     - 211.3 ps, 20.4 ps
   * - Clock script at SS, registers and SRAM pins
     - 232.8 ps, 25.3 ps
     - 225.4 ps, 22.2 ps
   * - Clock pin slew at TT
     - 48.9 ps
     - 42.0 ps
   * - Slice registers outside their regions
     - none of 3,408
     - none of 3,408
   * - IR drop from the M9 pins
     - 0.76%
     - 0.77%
   * - SLVT share, utilization
     - 8.3%, 56.2%
     - 9.2%, 56.2%

The fresh layout meets every limit with margins close to those of the ECO layout. Setup at SS is 3.9 ps tighter, on the
multiply stage of an update column (``column[2].u_update_column.sel_ei[3]`` to ``mul_ei_xi[22]``, +19.2 ps), and hold
at FF 1.3 ps looser. Shift setup gained 95 ps because
the chains are stitched afresh over the new placement. The 275 extra hold cells sit mostly on scan inputs across
leaf nets, which run record r34 counts. The flow's last hold repair after global route ended at +10.2 ps on its own
estimate, 0.5 ps above the sign-off's +9.7 ps at FF.

Every scan chain of ``clk`` now holds 1,035 flops, because the stitch shares out the 8,280 ``clk`` scan flops of the
folded netlist evenly, where the ECO had added its seven flops to chains 5, 6 and 7. The scan flops invert, so every
chain of 1,035 flops returns the complement of the bit shifted in, and chain 8 (451) does too.

Not a release
-------------

The fresh layout is the baseline of release 2.0, not a release, and its views are not for integration. The
``--record`` run cannot judge the record check, which run r33 did on a clean clone.
