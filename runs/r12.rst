r12 to r14: slew of the scan enable tree
========================================

Run r12 took the two fixes of r11 from the placement onwards. The buffers at the scan ports cleared the port check
of sign-off, but the slew check still failed, now on another stage of the same tree:

::

    fail slew/func/SS: 25 pins over; worst u_coefficient_bank.branch[0].column[0].u_clock_gate.u_icg/SE 0.3352 ns (at most 0.32)

The failing net is driven by one INVx2 with 24 loads, four of them the SE pins of coefficient clock gates 65 um away
from the rest. With the case analysis lifted and nothing else changed, the placement estimate gave that net no wire
at all, so the repair found nothing to do:

::

    Net net638
     Wire capacitance: 0.00
    u_coefficient_bank.branch[0].column[0].u_clock_gate.u_icg/SE ^ 135.16:172.56 v 106.00:139.58

The estimates are made while ``scan_en`` is a constant, and lifting the case analysis does not renew them. With a
fresh estimate the same net shows 18.9 fF of wire and a slew of 343 ps, close to the 340 ps that sign-off extracted,
and the repair buffers it. The clock tree hook now estimates the parasitics again between lifting the case analysis
and the repair. In r13 the repair buffered 12 nets of the tree, with a slew margin of 20%, and sign-off still found
16 pins over the limit:

::

    fail slew/func/SS: 16 pins over; worst rebuffer6583/A 0.3263 ns (at most 0.32), rebuffer6582/A 0.3262 ns (at most 0.32)

These are the loads of one INVx2 whose 15 inverters spread over 75 um of the core height. Its placement estimate
passed the margin, while its routed wire (16.6 fF) did not. Run r14 repeats the same repair after global routing,
on the global route's parasitics and inside an incremental global route, where it buffered two more nets. The
router's own extraction of r14 then shows the tree 44 ps inside its limit.

=========================  ==========  ==========  ==========  ==========
Figure                     r11         r12         r13         r14
=========================  ==========  ==========  ==========  ==========
worst setup slack, SS      +20.8 ps    +23.4 ps    +18.8 ps    +19.7 ps
worst hold slack, FF       +5.6 ps     +5.8 ps     +8.3 ps     +9.2 ps
flow setup slack, SS       n/a         +17.0 ps    +13.5 ps    +14.6 ps
flow hold slack, FF        n/a         +7.7 ps     +8.6 ps     +9.2 ps
pins over the slew limit   23          25          16          0
ports without a buffer     2           0           0           0
global route overflow      0           1 track     0           0
router violations          0           0           0           0
cells                      55,007      54,532      54,547      54,549
utilization                55.9%       55.8%       55.8%       55.8%
=========================  ==========  ==========  ==========  ==========

The first two rows are sign-off's, at every mode and corner, and the flow's rows come from its final report with
the extracted SPEF read at both corners. The clock tree of r14 has 216 to 232 ps of insertion delay and 15.7 ps of
skew at SS by the tree builder's count, with the SRAM clock pins about 15 ps behind the registers. Sign-off's clock
figures for r14 are 211 ps of latency, 28 ps of skew, 19 ps of port skew and 57.4 ps of clock-pin slew at the
typical corner, the last against a limit of 60 ps. Hold repair
added 3,627 buffers over placement, clock tree and global routing, most of them on the scan inputs.

The final netlist of r14 was proved equivalent to the RTL with ``scan_en`` held low and the scan outputs removed,
and the shift simulation passed through all nine chains of it (8,724 flops). The slice check found none of the
3,408 slice registers outside its band in the routed DEF, and the floorplan check passed there too. Not run here:
the checks of sign-off beyond slack, electrical and clocks, among them drc, lvs, power and ir.
