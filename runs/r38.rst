r38: placed trial of the input head gates, and port buffers lost in placement
============================================================================

The head entries of the transmit and receive inputs load on ``head_load_spare | head_load_port``, which starts at
``tx_tvalid`` and ``rx_tvalid``. No signal made from registers covers those loads, so their gates were to be kept only
if a placed layout met the gate's setup at SS with the port in the enable path. A gate needs its enable 92 ps before
its clock, and its clock arrives about 100 ps ahead of the registers', against which the input budgets of 330 ps and
375 ps count.

The trial is the first layout of the whole release 2.0 RTL (77979b8, with the clock tree hooks and restitch of run
records r39 and r40), built by ``make final`` at 8 threads in 2.5 minutes. ``make gate-enable-slack`` read every
gate's enable at SS on the placed and tree databases, with the flow's constraints and estimated wires:

::

    STAGE=3_place  port tx_tvalid to u_tx_input.u_head_gate  412.1 ps
                   port rx_tvalid to u_rx_input.u_head_gate  344.7 ps
                   gate_enable_slack: 52 gates at SS, worst enable slack 227.1 ps, tree not built
    STAGE=4_cts    port tx_tvalid to u_tx_input.u_head_gate  222.0 ps
                   port rx_tvalid to u_rx_input.u_head_gate  118.1 ps
                   gate_enable_slack: 52 gates at SS, worst enable slack 118.1 ps, tree built

Once the tree is built the receive head gate has the worst enable of the block. Its path runs from the input delay
of 375 ps at the mean register clock (240.5 ps) through the port buffer, the AND of valid and ready, the AO21 of the
load condition and two repair inverters, and reaches the gate at 797.5 ps. The gate's clock arrives at 98.8 ps after
two buffer levels, so the gate requires the enable by 915.5 ps. Both input head gates were kept, which makes all 28
register gates of the plan. The figures at sign-off are in run record r41.

Port buffers
------------

The partial sign-off of this layout (``--only slack,clocks,electrical,power,goals``) passed slack and power but failed
one electrical item::

    FAIL  electrical   12 of 13 items passed, 342 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_tdata[35]

``buffer_ports`` had put a buffer on every data port before global placement, and the timing-driven placement then
took the buffers of 39 receive ports out again. On 38 of them a later repair put a pair of inverters on the port,
which the check accepts, but ``rx_tdata[35]`` reached two AO32 cells of the receive input directly. The layout of
r32 had lost the same kind of buffers on 30 ports without a port reaching two cells, so the check passed there.
The flow now puts a BUFx3 back on every data port that has none after global placement (``port_buffers.tcl``,
from the post-placement hook), leaving the clocks and the scan ports to their own steps. On the next layout it
buffered the same 39 ports again, and the electrical check passed 13 of 13 items.

That layout's partial sign-off gave ``power_mw`` 29.498 mW and a logic power of 18.401 mW, setup +27.9 ps and hold
+8.3 ps, with the goals of release 2.0 met.
