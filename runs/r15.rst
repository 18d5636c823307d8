r15 and r16: slew at the register clock pins
============================================

Sign-off passed the clock checks of r14, but with little to spare on the slew at the register clock pins, which is
held to 60 ps at the typical corner:

::

    slew/func/TT: 57.401 ps (at most 60), column[2].u_mac_column.prod_im_low[25]$_DFF_P_/CLK; 0 of 8743 pins over

The tree builder aimed its leaves at 37.5 ps at SS and reported 45.0 ps, while the extracted layout reads 57.9 ps
at TT on the same pin. The clock nets are estimated with the resistance of M5, where the trunk runs, but the leaf
nets are routed on the lower layers, so the leaves come out slower than the tree builder planned them. Any later
repair or ECO near such a leaf could push it over the limit.

Run r15 rebuilt the tree of r14's placement in a results folder of its own with ``-max_slew 30``, everything else
unchanged, and took it to the final report. The leaves then drive smaller loads, the extracted slew fell by 9 ps and
the skew by 6 ps, at the cost of 2.4 ps of setup slack by the flow's count. The setting was adopted, and r16 is the
same flow rebuilt from the floorplan, which gave exactly the figures of r15.

=========================  ==========  ==========
Figure                     r14         r16
=========================  ==========  ==========
leaf slew aim, SS          37.5 ps     30.0 ps
clock pin slew, TT         57.9 ps     48.9 ps
clock pin slew, SS         n/a         69.4 ps
insertion delay, SS        216-232 ps  220-230 ps
tree skew, SS              15.7 ps     9.5 ps
clock tree wire            20,673 um   21,832 um
flow setup slack, SS       +14.6 ps    +12.2 ps
flow hold slack, FF        +9.2 ps     +8.2 ps
worst setup slack, SS      +19.7 ps    +22.9 ps
worst hold slack, FF       +9.2 ps     +8.2 ps
cells                      54,549      54,407
=========================  ==========  ==========

The slews are those of the router's extraction read by the layout tool, and the last two slack rows are
sign-off's. Sign-off read 48.9 ps of clock pin slew at TT for r16, with 213 ps of clock latency, 28 ps of skew and
20 ps of port skew at SS. The final netlist of r16 was proved equivalent to the RTL, the shift simulation passed
through all nine chains, and the slice and floorplan checks passed on the routed DEF.
