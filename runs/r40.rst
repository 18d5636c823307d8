r40: scan chains restitched by clock leaf net after the tree
============================================================

The chains are stitched by location after the first global placement, when no clock tree exists. In r32 4,305 of
the 8,722 hops joined flops on two different leaf nets, and 2,778 of the 3,684 hold cells sat on scan inputs, because
the two ends of such a hop see clock arrivals that differ by up to the skew (run record r34).

After the tree is built, and ahead of the timing and hold repair, the post-tree hook now stitches the chains again
(``scan_restitch.tcl``). Each chain keeps its port pair, its clock and its length (1,035 flops on each of chains 0 to 7
on ``clk``, 451 on chain 8 on ``hclk``) and its strip. Within a strip the flops are grouped by leaf net, the leaf nets
follow each other by location, north along the strip's western half and back south along its eastern half, and the
flops of one leaf net follow each other nearest first. A hop then joins two leaf nets only where a leaf net ends. The
hook rewrites the chain list, which the shift check and the hand-off read.

The restitch was judged at the tree and at global route on the branch build with the SRAM gates (030cc05 against
767104d), before detailed routing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Build
     - Tree: hold cells (on scan inputs)
     - Global route: hold cells (on scan inputs)
   * - SRAM gate hooks only
     - 2,127 (1,556)
     - 3,833 (2,927)
   * - with the restitch
     - 698 (146)
     - 1,254 (286)

On that build 440 of the 8,722 hops crossed leaf nets, and the routed layout had 52,390 cells against 54,950 without
the restitch. On the whole release 2.0 layout (run r41) the hook logged::

    scan restitch: chain 0 on clk, 1035 flops
    ...
    scan restitch: chain 8 on hclk, 451 flops
    scan restitch: 546 of 8722 hops cross leaf nets, 459 change clock gate, 3 repeaters removed

The scan hops are longer, because flops of one leaf net can lie up to 91 um apart and the order inside a leaf net is
only nearest first: the hop length rose from 14,142 to 22,369 um on the branch build, which is most of its 1.8% more
wire. A better order inside each leaf net would recover part of it, and was not tried. The shift simulation passed
every chain in the new order, and the hold cell count of the release layout is in run record r41.
