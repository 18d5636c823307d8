r11: first routed layout
========================

The netlist of 17:29 UTC (8,724 scan flops after the swap) was taken from the floorplan to a filled GDS with the
scan chains stitched after global placement, the clock tree built by the project's hooks, and hold repaired at the
fast corner with a margin of 10 ps. Global routing ended without overflow and detailed routing without violations.

The port budgets follow the mean register clock arrival, so the constraints are read again in the clock tree stage
once the tree is built. They are read there only once: the stage starts from the constraints written at placement,
whose port delays carry no reference pin, so the budget procedures never meet a port that already has one, which
they refuse. The later stages read the constraints as each stage wrote them, reference pins included.

::

    scan chains: chain 0 on clk, 1034 flops
    scan chains: chain 8 on hclk, 451 flops
    [INFO CTS-0901]  Latency 212.3 - 227.7 ps, skew 15.4 ps, largest slew at a register 44.8 ps, wire 21027 um
    [INFO RSZ-0032] Inserted 2398 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

The timing checks of sign-off passed at every corner and mode, and so did the clock checks, but the electrical
checks failed on two counts:

::

    fail slew/func/SS: 23 pins over; worst rebuffer766/A 0.3399 ns (at most 0.32), rebuffer6765/A 0.3398 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[6], scan_out[7]

The 23 pins are the inputs of one stage of the inverter tree on ``scan_en``. The functional constraints hold
``scan_en`` low by case analysis, so every repair of the flow passes over its tree, while sign-off still checks
its slew. The clock tree hook now repairs that tree with the case analysis lifted and a slew margin of 20%.

The chains were stitched after the flow's port buffering, so a chain end was wired straight from the last flop to
its port wherever no repair buffer happened to fall in between. The stitching script now places a buffer of its
own at each scan port.

=====================  ==========  ==========
Figure                 placement   routed
=====================  ==========  ==========
worst setup slack      +20.8 ps    +20.8 ps (sign-off, SS)
worst hold slack       +4.1 ps     +5.6 ps (sign-off, FF)
clock skew, clk        ideal       15.4 ps (tree)
cells                  51,813      55,007
utilization            55.2%       55.9%
=====================  ==========  ==========

Unchecked here: equivalence of the routed netlist, and the scan shift simulation.
