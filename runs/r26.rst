r26: the models' least period and the clock arrivals of three extractions
==========================================================================

The SS model of release 1.1 gives ``clk`` a ``minimum_period`` of 928.7 ps, while the sign-off's worst setup slack at
SS, +23.1 ps (r22), implies 917.9 ps. The flow's SPEF also puts the ``clk`` arrivals 2.5 to 3 ps after those of the
clock script. Both were traced on the routed ECO database of r22 and its sign-off outputs, with no flow stage rerun
and no view changed.

Least period
------------

The model's figure counts only register paths within one clock, so neither the port budgets nor the bounds between
``clk`` and ``hclk`` enter it. Its timing session, rebuilt by ``scripts/least_period.tcl`` (``make eco-least-period``),
finds the worst ``clk`` path where the sign-off finds it, from ``column[0].u_mac_column.sel_cq[11]`` to
``column[0].u_mac_column.mul_cq_xq_high[24]/D``, but with 12.4 ps of slack against 23.1 ps. The session reads the
SPEF view, which is the router's own extraction, while the sign-off extracts the layout again with the kit's rules.
The SPEF view holds 77.85 pF of net capacitance against 72.46 pF in the sign-off's extraction.

::

    least_period: SS .../views_slow/6_final.spef
    clk period_min = 928.56 fmax = 1076.93
    least_period: SS .../signoff/pim_canceller_eco/parasitics/SS.spef
    clk period_min = 918.19 fmax = 1089.10

.. list-table::
   :header-rows: 1

   * - On the worst ``clk`` path at SS
     - Model session, SPEF view
     - Sign-off
   * - Data part, clock to D
     - 846.2 ps
     - 837.8 ps
   * - Launch less capture clock
     - 33.2 ps
     - 32.4 ps
   * - Common-path credit
     - 4.5 ps
     - 6.1 ps
   * - Slack
     - 12.4 ps
     - 23.1 ps

A scratch run of the abstract step on the same database gave the shipped models byte for byte (928.68 ps at SS and
601.60 ps at FF), and with the sign-off's parasitics swapped in it wrote 918.29 ps. Leaving the driving cell of
``clk`` in the session moved the slack by 0.01 ps. Clock uncertainty is 28 ps in both. The view stays as written, so
that the models and the SPEF view describe the same parasitics, and the integration notes, section Least periods,
say which figure to use.

Clock arrivals
--------------

``scripts/clock_report.tcl`` with ``PARASITICS`` set to each file gives, at SS on the ECO layout:

::

    clock_report: clk at the slow corner, parasitics read from SS.spef
      insertion    238.8 ps at u_align_buffer.u_ram1.u_macro/clk
      skew         26.3 ps
    clock_report: clk at the slow corner, parasitics read from pim_canceller.spef
      insertion    235.5 ps at u_align_buffer.u_ram0.u_macro/clk
      skew         25.6 ps

against 232.8 ps and 25.3 ps on the script's own extraction (r22). The kit's technology LEF gives the vias no
resistance, and the platform's RC settings, which the flow and the sign-off load, give V1 to V9 6.3 to 17.2 ohm. Over
the ``clk`` tree's nets the summed segment resistance is 185 kohm in the script's extraction and 413 kohm in the
sign-off's, with equal capacitance. In a scratch session, the script's extraction with those via resistances set
gave the sign-off's arrivals exactly. The SPEF view carries the via resistance too (404 kohm) but distributes
capacitance differently (1.135 pF on the tree against 1.005 pF) and grounds most of the coupling, so it lies between
the two. How much of its difference is due to each of these was not separated.

The sign-off reads neither file and times everything on its own extraction. The specification's section Clock tree
now says so, and gives the three sets of arrivals.

What was not changed
--------------------

The clock script keeps its own extraction, so its recorded figures (232.8 ps and 25.3 ps) stand. Loading the
platform's RC settings before it extracts would move them to those of the sign-off, 6.0 ps and 1.0 ps higher, and still
within the 350 ps and 80 ps limits.
