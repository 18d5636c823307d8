PIM canceller integration notes
===============================

The PIM canceller (``pim_canceller``) is delivered as a flat ASAP7 hard macro with four SRAMs.
The default layout and the compact derivative are timed for ``clk`` at 941 ps (1.0625 GHz), and the speed grade of release 3.0 for ``clk`` at 833 ps (1.2 GHz), all with ``hclk`` at 2.5 ns at the SS corner (0.63 V, 100 C) and for hold at the FF corner (0.77 V, 0 C).
These notes give what the chip needs to place, supply, clock, reset and test the block, and the views it is handed over with.
The ports, the register map and the behaviour at the ports are given in the PIM canceller interface, and the function in the PIM canceller specification.
The notes apply to the three layouts of release 3.0, which release 3.1 keeps, and which differ from release 1.0 as sections Release 1.1, Release 2.0, Release 2.1 and Release 3.0 give.
``make handoff`` collects the views of the three layouts from the current sources, each in a folder of its own: ``build/handoff`` for the default layout, ``build/handoff_compact`` for the compact derivative and ``build/handoff_fast`` for the 1.2 GHz speed grade.
All three carry the macro name ``pim_canceller``, so a chip uses one of them.

Each figure names the run that made it.
Run r17 is the first whole sign-off from a clean checkout, and its figures were recorded by r18 on the same build.
Runs r19 and r20 (the release run) rebuilt the same layout from clean checkouts and gave the same figures.
The figures marked r19 were measured for these notes on the routed layout of r19, with the parasitics and the method stated beside them, and the views are those that ``make handoff`` collected in r20.
These runs built release 1.0, so the figures in the sections before section Release 1.1 are those of release 1.0.
Section Release 1.1 gives what changed with release 1.1, from its sign-off run r22 and the model comparison on its views.


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - die
     - 154.818 x 214.920 um (33,273.5 um²), origin at its lower left corner
   * - core
     - 150.498 x 210.600 um at (2.16, 2.16), 780 rows of 0.27 um and 2,787 sites of 0.054 um
   * - margin
     - 2.16 um on each side, which holds no cell
   * - SRAMs
     - two ``fakeram_256x128`` and two ``fakeram7_2048x39``, placed as the PIM canceller specification, section Macros, gives
   * - routing layers
     - signals on M2 to M7, supply on M1, M2 and M5 to M9
   * - abstract
     - ``CLASS BLOCK``, ``SIZE 154.818 BY 214.92``, no symmetry stated

The block was built and checked in R0, and its pins and views describe that orientation.
The abstract obstructs M1 to M9 over the whole outline, so the chip routes no wire across the block and reaches it only at its pins.
The outline and the core are frozen with the RTL and were derived in the PIM canceller specification, section Outline.


Pins
----

Every signal pin is one rectangle on the die edge.
West and east pins are on M6, 0.070 um deep and 0.032 um wide, because the SRAMs along those edges block M1 to M4.
North and south pins are on M5, 0.024 um wide and 0.084 um deep.
Each pin is centred on a track of the block, at x = 0.012 + 0.048k um on M5 and at y = 0.016 + 0.064k um on M6, measured from the die origin.
The pins of a group are spread evenly over their stretch of the edge and snapped to tracks, so their spacing takes two values one track apart.
Buses run from bit 0 at the south or west end.

The table gives the centres along the edge, from the south end of the west and east edges and from the west end of the north and south edges (r19).

.. list-table::
   :header-rows: 1
   :widths: 8 6 40 7 14 13 12

   * - Edge
     - Layer
     - Ports, from the south or west end
     - Pins
     - Centres (um)
     - Spacing (um)
     - Mean spacing (um)
   * - west
     - M6
     - ``rx_tdata[0]`` to ``[127]``, ``rx_tuser[0]``, ``[1]``, ``rx_tlast``, ``rx_tvalid``, ``rx_tready``
     - 133
     - 4.368 to 103.056
     - 0.704, 0.768
     - 0.748
   * - west
     - M6
     - ``rst_n``, ``clk``
     - 2
     - 105.488, 109.456
     - 3.968
     -
   * - west
     - M6
     - ``tx_tdata[0]`` to ``[127]``, ``tx_tuser``, ``tx_tvalid``, ``tx_tready``
     - 131
     - 111.824 to 210.512
     - 0.704, 0.768
     - 0.759
   * - east
     - M6
     - ``fft_tdata[0]`` to ``[127]``, ``fft_tuser[0]``, ``[1]``, ``fft_tlast``, ``fft_tvalid``, ``fft_tready``
     - 133
     - 4.752 to 210.128
     - 1.536, 1.600
     - 1.556
   * - north
     - M5
     - ``ahb_haddr[0]`` to ``[15]``, ``ahb_htrans[0]``, ``[1]``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_hwdata[0]`` to ``[31]``
     - 56
     - 4.620 to 72.780
     - 1.200, 1.248
     - 1.239
   * - north
     - M5
     - ``hresetn``, ``hclk``
     - 2
     - 75.420, 79.404
     - 3.984
     -
   * - north
     - M5
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0]`` to ``[31]``, ``irq``
     - 35
     - 82.380 to 149.820
     - 1.968, 2.016
     - 1.983
   * - south
     - M5
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``
     - 20
     - 7.692 to 147.132
     - 7.296, 7.344
     - 7.339

The positions follow from the pin placement script of the flow, which spreads each group over its stretch 4 um clear of the corners and puts each clock with its reset at the middle of its edge.
The block's constraints assume that ``BUFx2_ASAP7_75t_L`` drives each input, that ``BUFx8_ASAP7_75t_L`` drives ``clk`` and ``hclk``, and that each output carries 10 fF.
The input capacitances and output drives of the block are in its timing models.


Supply
------

``VDD`` and ``VSS`` are the only supplies.
Their pins are the block's M9 straps, seven for each net, 1.6 um wide and 21.6 um apart, with the two nets interleaved every 10.8 um.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Net
     - Strap centres, x (um)
     - Extent, y (um)
   * - ``VDD``
     - 18.36, 39.96, 61.56, 83.16, 104.76, 126.36, 147.96
     - 2.151 to 213.560
   * - ``VSS``
     - 7.56, 29.16, 50.76, 72.36, 93.96, 115.56, 137.16
     - 2.151 to 212.769

The grid below the straps (rails on M1 and M2, straps on M5 and M6, an M8 mesh, and M7 only under the M9 straps) is given in the PIM canceller specification, section Power grid and layers.
The chip connects to the M9 straps from above.

The block draws 44.3 mW on the workload at the typical corner, of which the SRAMs take 22.0 mW and the clock 4.2 mW (r17).
The SRAM share counts their clock power twice, as the PIM canceller specification, section Power and IR drop, explains, so the figure is conservative.

Static IR drop is held to 3% of the supply on each rail, or 21 mV at the 0.70 V of the typical corner, for the block and the chip together.
The block's own drop was judged with each M9 strap held at the supply along its whole length.
The chip's grid and bumps above the straps must keep within the remainder:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Budget
     - Block's own drop (r17)
     - Left for the chip
   * - ``VDD``
     - 3% (21 mV)
     - 0.76% (5.3 mV)
     - at most 2.24% (15.7 mV)
   * - ``VSS``
     - 3% (21 mV)
     - 0.63% (4.4 mV)
     - at most 2.37% (16.6 mV)

The drop along the straps between the points where the chip feeds them is not in the block's figure, so it belongs to the chip's share.
The worst point on ``VDD`` lies at the north alignment SRAM (r17).


Clocks
------

``clk`` and ``hclk`` are asynchronous, and the chip needs no phase relation between them.
Every signal that crosses between them inside the block goes through a synchronizer or an asynchronous FIFO.

Each clock enters at its pin and reaches the registers through the block's own tree.
The ``clk`` tree also clocks the four SRAMs, whose clock pins hang on register leaf nets so that they are clocked with the flops.
The insertion delay is the latest arrival at a register or SRAM clock pin, and the skew is the spread of those arrivals.
The project's clock script measures them on the routed layout, with freshly extracted parasitics, propagated clocks and the derates of the constraints taken off, and the FF corner reads the parasitics of the SS extraction because the kit has one set of extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 12 13 13 32 30

   * - Clock
     - Functional
     - Shift
     - Insertion and skew, SS / FF
     - Mean register arrival, SS / FF (r19)
   * - ``clk``
     - 941 ps
     - 10 ns
     - 232.5 ps and 25.3 ps / 135.6 ps and 19.7 ps (r17)
     - 213.3 ps / 121.6 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - arrivals 94.7 to 98.3 ps / 55.4 to 58.3 ps (r19)
     - 97.1 ps / 57.0 ps

The mean arrivals and the ``hclk`` arrivals were measured by the clock script's method, over the ``hclk`` registers for the latter.
On the layout of r19 that method gives the ``clk`` insertion of r17 at both corners.

The limits of the specification on ``clk`` are 350 ps of insertion and 80 ps of skew at SS, and they were chosen to match the TX and RX DFEs that share the streams synchronously.
At the chip, each clock pin of the block is a sink whose registers see the clock later than the pin by the figures above, and the chip's tree allows for that delay when it balances the block against the DFEs.
The timing models carry the tree's delay as minimum and maximum clock tree path arcs on ``clk`` and ``hclk``.
Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in both modes.

Port budgets
~~~~~~~~~~~~

No input reaches an output through logic.
Every output comes straight from a flop, except ``fft_tdata``, ``fft_tuser`` and ``fft_tlast``, which from release 3.0 pass the multiplexer of the output buffer after their flops in every layout (section "Output stream in all three layouts").
The budgets of the ports are external delays counted from the mean clock arrival at the block's registers, not from the clock pin.
They are given in the PIM canceller interface, section Ports, and derived in the PIM canceller specification, section Timing budgets.
An input budget is the time from the active edge at the registers' mean arrival to the latest change at the pin.
An output budget is the time that the chip may take from the pin to its capturing register, setup included, against the next edge at that arrival.
The specification keeps the block's port registers within 30 ps of the mean arrival, and the sign-off's clock checks passed at every corner (r17).

Before the clock tree the constraints count the budgets from the ideal clock.
After it, each budget names as its reference pin the register clock pin whose arrival lies nearest the mean.
In the final constraints that is the clock pin of a ``u_tx_input.tx_beat_data`` register for ``clk`` and of a ``u_command_fifo.storage`` register for ``hclk``, which lie within 0.2 ps of the mean at SS and FF (r19).
The budgets thus assume that the chip's registers at the other end of these paths are clocked at the block's mean register arrival.
A chip that clocks them earlier or later moves its share of each path by the difference.


Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
Both are active low, may be asserted at any time and in any order, and are released inside the block through a two-flop synchronizer in each domain, so the chip needs no reset synchronizer of its own.
Each reset must stay low for at least four cycles of the slower clock, which is 10 ns in functional mode, because a shorter pulse can leave a stale FIFO pointer visible on the far side.
Both clocks must run while a reset is low, since every flop outside the reset synchronizers resets synchronously.

The reset pins are asynchronous and have no budget.
Inside the block the release reaches every synchronizer within one ``clk`` period (941 ps).

At start-up both resets are held low with both clocks running, for at least 10 ns, and released in either order.
The synchronized ``clk`` reset is released at the second rising ``clk`` edge after ``rst_n`` rises, and the ready outputs rise at the third, so the first beat can be transferred at the fourth.
AHB transfers get ERROR while ``hresetn`` is low and at the first two rising ``hclk`` edges after it rises, and also while the ``clk`` reset is seen through its synchronizer, which ends two or three ``hclk`` edges after ``rst_n`` rises.

A reset of one domain alone leaves the other running:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Cleared
     - Kept, and seen at the other side
   * - ``rst_n`` alone
     - datapath, coefficients, histories, alignment numbering, ping-pong state and all registers, and the beats in flight. ``tx_tready``, ``rx_tready`` and ``fft_tvalid`` are low from the first ``clk`` edge with ``rst_n`` low.
     - The SRAM contents are kept, but every alignment slot becomes unavailable and both reference buffers become not ready. AHB transfers get ERROR, queued commands are lost, a waiting read ends with ERROR, and ``irq`` falls.
   * - ``hresetn`` alone
     - AHB slave, the ``hclk`` side of the FIFOs and ``irq``, and the queued commands and the response of an outstanding read
     - The streams, the datapath, the coefficients, the registers and STATUS keep running. A command that the register file has already taken is completed, and ``irq`` returns after the reset if an enabled STATUS bit is still set.

The behaviour of each port during and after a reset is given in full in the PIM canceller interface, section Resets.


Scan
----

Every flop is a scan flop except the first stages of the synchronizers and the four flops of the reset synchronizers, which reset asynchronously.
The 8,724 scan flops form nine chains, each of one clock, so no lockup latch is needed (r17).
Each chain has a buffer of its own at its scan input and output.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 12 42

   * - Chain
     - Clock
     - Ports
     - Flops
     - ``scan_out`` after as many shift edges as flops
   * - 0 to 6
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - 1034 each
     - the bit shifted in
   * - 7
     - ``clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 1035
     - its complement
   * - 8
     - ``hclk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 451
     - its complement

The scan flops of the kit have only an inverted output, so every stage inverts and a chain of odd length returns the complement.
Chains 0 to 7 lie in eight strips from west to east in the order of their ports, and chain 8 holds every scan flop on ``hclk``.
The flow writes the order of the flops in each chain beside the layout.

In shift, ``scan_en`` and ``scan_mode`` are high, both clocks run at 10 ns and the tester holds ``rst_n`` and ``hresetn`` high.
``scan_en`` selects the scan inputs of the flops and is also the test enable of the clock gates, 20 in releases 1.0 and 1.1 and 52 from release 2.0.
``scan_mode`` bypasses the reset synchronizers, so that the synchronized resets equal the reset pins.
In functional mode both are low.
The two pins are held constant in each timed mode and carry no budget, so they must settle before the first shift edge and stay constant while the chains shift.

The tester drives every input 3 ns after the clock edge and strobes every output 3 ns before the next edge, counted from the mean register arrival of the port's clock.
Ports of the streams and ``scan_in[0]`` to ``[7]`` and ``scan_out[0]`` to ``[7]`` belong to ``clk``, and the AHB ports with ``scan_in[8]`` and ``scan_out[8]`` to ``hclk``.
These budgets are part of the shift constraints and of the sign-off configuration.
In functional mode the scan ports have budgets of half a period of their clock.

Shift met setup by +79.0 ps at SS and +495.4 ps at FF, and hold by +20.8 ps at SS and +8.2 ps at FF (r17).
A shift simulation of the final netlist with zero-delay cell models passed every chain, with 9,035 ``scan_out`` bits and 209,376 flop states compared and no mismatch (r17).
Capture with ``scan_mode`` high and ``scan_en`` low, and the change of ``scan_en`` between shift and capture, are not timed, and no test patterns or fault coverage come with the block.


Hand-off views
--------------

``make handoff`` collects the views of the signed-off build into ``build/handoff/``, with a manifest that lists each file with its checksum.

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - View
     - Made by
     - Limits
   * - GDS
     - the flow's final stage, which merges the kit's cell layouts into the routed and filled layout
     - The SRAM cells are empty, because the kit's SRAMs have no layout, and the chip merges in the layouts of the real memories. Pins are drawn on datatype 251 with their labels on datatype 2.
   * - LEF
     - ``write_abstract_lef`` in the abstract step of OpenROAD-flow-scripts, from the final database
     - It obstructs M1 to M9 and the threshold-voltage layers over the whole outline, and carries no antenna data.
   * - netlist
     - the routed database, written as Verilog
     - It holds the logic cells and the four SRAMs, without supply pins and without tap, fill or decap cells. The scan chains are stitched.
   * - timing models, SS and FF, for ``func`` and ``shift``
     - ``write_timing_model`` in the abstract step of OpenROAD-flow-scripts, one corner a session, from the routed database with its extracted parasitics and the constraints of the mode without ``set_driving_cell``
     - Each model holds one corner and one mode, timed on the parasitics of the SPEF view. The exceptions with ``-through`` or ``-to`` are left out, so a model can be tighter than flat timing.
   * - SPEF
     - the flow's extraction of the final database
     - The kit has one set of extraction rules, so the same parasitics serve both corners. On this file the mean ``clk`` register arrival reads 215.8 ps at SS and 124.7 ps at FF, against 213.3 and 121.6 ps on the clock script's own extraction (r19) and 218.4 and 126.5 ps on the sign-off's (r25). The PIM canceller specification, section Clock tree, gives the cause.
   * - SDC, ``func`` and ``shift``
     - the constraints of each mode, written out from the final database with the reference pins resolved and without ``set_driving_cell``
     - Each budget names its reference register pin, so the files fit this layout only.
   * - scan chain list
     - the flow's chain list of the final layout
     - Each chain is listed with its clock and length, then its flops from ``scan_in`` to ``scan_out`` by their names in the netlist. The order fits this layout only.

Each corner's model is written in a session of its own, because with both corners loaded the fast model takes the slow clock-to-output.
The driving cells are left out because the model would otherwise count the driver into every arc.
The exceptions that the models leave out are the bounds and the hold waivers between ``clk`` and ``hclk``, so a port path that runs from one clock to the other is timed in a model as a synchronous one.
What that costs against flat timing of the routed layout is given for each port group below, as the model's slack less the flat slack, for inputs and outputs, setup at SS and hold at FF (r19, ``make model-compare``).
A positive difference means that the model is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port group
     - ``func``, setup / hold (in, out)
     - ``shift``, setup / hold (in, out)
   * - ``tx_*``
     - +0.1, -1.7 / -0.6, +0.9 ps
     - +0.1, -1.7 / -0.6, +0.9 ps
   * - ``rx_*``
     - +0.6, -1.5 / -0.7, +1.0 ps
     - +0.6, -1.5 / -0.7, +1.0 ps
   * - ``fft_*``
     - +0.8, -1.2 / -0.9, +0.9 ps
     - +0.8, -1.2 / -0.9, +0.9 ps
   * - ``ahb_*`` and ``irq``
     - -4.5, -0.9 / -0.5, +0.4 ps
     - -4.5, -0.9 / -0.5, +0.4 ps
   * - ``scan_in`` and ``scan_out``
     - +1.0, -1.7 / -1.0, +0.9 ps
     - +0.5, -1.7 / -1.0, +0.9 ps

No port path runs from one clock to the other, so the missing exceptions cost nothing that can be measured at the ports.
The differences that remain, at most 1.0 ps optimistic and 4.5 ps pessimistic for a group, come from the table interpolation and the clock driver of the model.
Single ports differ more: ``rx_tdata[56]`` hold at SS is 4.2 ps optimistic in the model, and ``rx_tuser[0]`` setup 18 ps pessimistic.
The comparison counts the port budgets from the clock ports on both sides, because a model has no registers to take a mean arrival from, so its absolute slacks sit about one insertion delay below the sign-off's and only the differences are meaningful.
The check fails when a group's model is more than 2 ps optimistic, or when a port has an arc on one side only.

Least periods
~~~~~~~~~~~~~

Each model gives ``clk`` and ``hclk`` a ``minimum_period``, which is the clock's period less the worst setup slack over the paths between registers of the same clock, the SRAMs included.
Paths from or to ports, paths between ``clk`` and ``hclk`` and the reset bounds are not counted, so no exception that the models leave out enters the figure.
The shift models carry the figures of the ``func`` models to within 0.01 ps, because shift timing keeps the same register paths and the figure does not depend on the 10 ns shift period.

.. list-table:: ``minimum_period`` of the models, and the least period of the models' timing session on the SPEF view and on the sign-off's extraction
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Corner and clock
     - Model, release 1.0 (r24)
     - Model, release 1.1 (r22)
     - Session, SPEF view (r22)
     - Session, sign-off's extraction (r22)
     - Flat sign-off, release 1.0 / 1.1
   * - SS, ``clk``
     - 928.9 ps
     - 928.7 ps
     - 928.6 ps
     - 918.2 ps
     - 918.1 / 917.9 ps
   * - SS, ``hclk``
     - 859.4 ps
     - 859.5 ps
     - 859.1 ps
     - 843.4 ps
     -
   * - FF, ``clk``
     - 601.5 ps
     - 601.6 ps
     - 601.3 ps
     - 601.1 ps
     -
   * - FF, ``hclk``
     - 434.8 ps
     - 434.6 ps
     - 434.4 ps
     - 429.1 ps
     -

The flat figures are 941 ps less the worst setup slack of the sign-off at SS, +22.9 ps (r25) and +23.1 ps (r22).
At SS the ``clk`` figure of release 1.1 comes from the path from ``column[0].u_mac_column.sel_cq[11]`` to ``column[0].u_mac_column.mul_cq_xq_high[24]``, which also sets the sign-off's worst slack.
The model is tighter by 10.8 ps because it is timed on the parasitics of the SPEF view, the router's own extraction, while the sign-off extracts the layout afresh with the kit's rules.
The SPEF view carries 7% more net capacitance than the sign-off's extraction (77.9 against 72.5 pF over the block, r22), which makes the data part of that path 8.4 ps longer, and the clock paths and the smaller common-path credit account for the other 2.4 ps.
The model's timing session gives 928.6 ps on the SPEF view and 918.2 ps on the sign-off's extraction (the least-period session of the release 1.1 build, now ``make least-period``), and the driving cell of ``clk``, which the model's constraints leave out, moves the figure by less than 0.1 ps.
The model of release 1.0 is tighter than its sign-off by 10.8 ps in the same way.

At FF the ``clk`` figure comes from the pilot read from ``u_pilot_buffer.u_ram1`` to ``u_tap_history.ref_age[0].ref_q[14]``, whose SRAM delay is that of the typical view with its 10% derate at every corner.
The sign-off's worst setup slack at FF, +230.9 ps (r22), lies on the input path from ``fft_tready``, which the figure does not count, so 941 ps less that slack is no least period.
The ``hclk`` figures come from the AHB slave's state registers into the command FIFO (``u_ahb_slave.state[2]`` to ``u_command_fifo.storage[5][17]`` at SS), and they lie far below 2.5 ns because the host ports with their 1.25 ns budgets are not counted.

The block is signed off at 941 ps and 2.5 ns only.
The least periods give no room to run either clock faster, because the port budgets and the SRAM views are judged at these periods alone.
The 1.2 GHz grade of release 3.0 is a layout of its own, synthesized and signed off at 833 ps, and the views of the 1.0625 GHz layouts must not be used at that period.
A chip timer that reads a model checks ``clk`` against the model's figure, and release 1.1 meets it with 12.3 ps to spare at SS.
That margin is the one to use in chip-level timing with the models, and 917.9 ps (r22) is the sign-off's least period for the block's own paths.
The models are left as they are written, so that they and the SPEF view describe the same parasitics.
The clean rebuild r24 gave the same views and figures as r22.


Release 1.1
-----------

Release 1.1 adds the receive clipping hold, and the chip sees it only in the register map.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Register
     - Field
     - Access, reset
     - Function
   * - CTRL
     - [5] ``clip_hold``
     - RW, 0
     - holds the adaptation of a branch on clipped receive samples, from the next symbol start
   * - STATUS
     - [9] ``rx_clipped``
     - W1C, 0
     - sticky, set when a receive beat has a clipped sample
   * - IRQ_EN
     - [9]
     - RW, 0
     - enables ``rx_clipped`` onto ``irq``

With the reset values the block behaves as release 1.0, except that ``rx_clipped`` can be set.
The ID value is the same in both releases, and release 1.0 reads the three new bits as zero.
The behaviour of the bits is given in the PIM canceller interface, section Register map.

Release 1.1 is an ECO on the signed-off layout of release 1.0, as the PIM canceller specification, section Releases, describes.
The die, the core, the SRAM placement and every pin, with its layer, position and order, are kept from release 1.0, and the sign-off of the ECO checks them against the routed database of release 1.0.
The tables of sections Outline and Pins therefore hold for both releases.
The placement of the release 1.0 cells and the clock tree are kept in the same way, and the new flops hang on existing leaf nets of the ``clk`` tree.

Every hand-off view of release 1.1 is written from the routed database of the ECO by the same steps as in release 1.0, and the views of the two releases must not be mixed.
The GDS, the netlist, the timing models, the SPEF and the SDC change with the new cells and nets, and the SDC resolves its reference register pins on that layout.
The LEF keeps the outline and the pins of release 1.0.
The netlist of release 1.1 is checked by equivalence against the synthesis of the patched RTL.

The seven new flops are scan flops on ``clk`` and join the ``clk`` chains.
Chains 5, 6 and 7 grow to 1036, 1035 and 1039 flops, so chain 6 now returns the complement of the bit shifted in, and chains 5 and 7 keep what section Scan gives for release 1.0.
The tester takes the order of release 1.1 from the chain order that the flow writes beside the ECO layout.
The shift simulation of the release 1.1 netlist passed every chain (r22).

The figures that release 1.1 changes, from run r22:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (r20)
     - Release 1.1 (r22)
   * - Setup slack, func SS and FF
     - +22.9 and +231.2 ps
     - +23.1 and +230.9 ps
   * - Hold slack, func SS and FF
     - +20.8 and +8.2 ps
     - +22.0 and +8.4 ps
   * - Shift setup slack at SS
     - +79.0 ps
     - +76.7 ps
   * - Clock insertion and skew at SS, registers and SRAM clock pins
     - 232.5 and 25.3 ps
     - 232.8 and 25.3 ps
   * - Power on the workload (TT)
     - 44.29 mW
     - 44.37 mW
   * - IR drop from the M9 pins, VDD and VSS
     - 0.757% and 0.627%
     - 0.758% and 0.629%
   * - Placed cells, cell area
     - 54,407 and 8,101.6 um2
     - 54,659 and 8,126.7 um2

The models of release 1.1 were compared with flat timing of its netlist in both modes and corners, as for release 1.0.
With setup at SS and hold at FF, as in the table above, every port group is again within 1.0 ps optimistic and 4.5 ps pessimistic, and no group moved by more than 0.1 ps.
Power and IR drop rest on the typical-only SRAM views and are estimates in both releases.


Release 2.0
-----------

Release 2.0 recovers power at the function of release 1.1, and the chip sees no change of function.
Every output port of release 2.0 equals that of release 1.1 in every cycle of the twelve test runs, compared in lock-step from the same stimulus, and the register map and the ID value are those of release 1.1.
The PIM canceller specification, section Scan and clock gating, lists the 28 register groups that now load through clock gates and the gate in each SRAM wrapper.

The block is laid out afresh in the frozen outline of release 1.0.
The die, the core, the SRAM placement and every pin, with its layer, position and order, are those of release 1.0, and the LEF of release 2.0 equals that of the fresh layout of the release 1.1 sources line for line, so the tables of sections Outline and Pins hold.
The placement, the clock tree and the routing are new, so every other hand-off view changes, and the views of release 2.0 must not be mixed with those of earlier releases.

Each SRAM now takes its clock through a clock gate of its own, enabled by the chip enable for the coming edge, and the gate takes the place of a leaf buffer of the ``clk`` tree.
The SRAM clock pins are the latest sinks of the tree, because the gate is slower than the buffer it replaces.
The port budgets still count from the mean register arrival, which the SDC of the hand-off names by its reference register pin.

The scan ports, the nine chains, their clocks and the role of ``scan_mode`` and ``scan_en`` are unchanged, and ``scan_en`` is also the test enable of every new gate, so that each gate passes the clock in shift.
The chains are stitched again after the clock tree so that the flops of each leaf net follow each other.
Chains 0 to 7 hold 1,035 flops each and chain 8 holds 451, so every chain returns the complement of the bit shifted in.
The order of the flops changes, and the tester takes it from the chain list of the release 2.0 hand-off (``pim_canceller_scan_chains.txt``).
The shift simulation of the release 2.0 netlist passed every chain in that order, with 9,028 ``scan_out`` bits and 209,544 flop states compared and no mismatch (r41).

The figures that release 2.0 changes, from run r41, against the fresh layout of the release 1.1 sources (r32):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 sources (r32)
     - Release 2.0 (r41)
   * - Setup slack, func SS and FF
     - +19.2 and +237.6 ps
     - +27.9 and +228.7 ps
   * - Hold slack, func SS and FF
     - +23.1 and +9.7 ps
     - +29.8 and +8.3 ps
   * - Shift setup slack at SS, shift hold at FF
     - +171.5 and +9.7 ps
     - +112.4 and +8.3 ps
   * - Clock insertion and skew at SS, registers and SRAM clock pins
     - 225.4 and 22.2 ps
     - 252.5 and 42.8 ps
   * - Power on the workload (TT), of it SRAMs (estimate)
     - 44.44 and 22.00 mW
     - 29.50 and 11.10 mW
   * - IR drop from the M9 pins, VDD and VSS
     - 0.77% and 0.60%
     - 0.58% and 0.59%
   * - Routed cells
     - 54,782
     - 52,032

The models of release 2.0 were compared with flat timing of its netlist in both modes and corners.
Every port group is within 0.8 ps optimistic and 5.3 ps pessimistic (r41, ``make model-compare``).
The power falls most where the SRAMs are idle, and the chip's supply can count on the lower current only as far as the SRAM views, which are abstract, are right.


Release 2.1: the compact derivative
-----------------------------------

Release 2.1 adds a second layout of release 2.0 in a smaller outline, for a chip that can give the block less area.
The RTL, the function, the register map, the constraints, the port budgets, the clocks, the scan chains' ports and
roles, and the locked limits are those of release 2.0. Both layouts carry the macro name ``pim_canceller``, so a chip
uses one of them, and the views of one must not be mixed with those of the other. The default layout stays that of
release 2.0, byte for byte, and the sections before this one describe it.

The derivative departs on purpose from the 54% starting utilization of the default: its core is 75.3% full at
placement, derived from the fill of its datapath rows (PIM canceller specification, section "The compact
derivative").

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Compact derivative
   * - die
     - 132.138 x 183.600 um (24,260.5 um²), origin at its lower left corner
   * - core
     - 127.818 x 179.280 um at (2.16, 2.16), 664 rows of 0.27 um and 2,367 sites of 0.054 um
   * - margin
     - 2.16 um on each side, which holds no cell
   * - SRAMs
     - alignment SRAMs at (2.16, 2.16) and (2.16, 97.20), MY; pilot SRAMs at (75.222, 2.16) and (109.620, 2.16), R0
   * - routing layers
     - as the default: signals on M2 to M7, supply on M1, M2 and M5 to M9
   * - abstract
     - ``CLASS BLOCK``, ``SIZE 132.138 BY 183.6``, obstructing M1 to M9 over the whole outline

Pins keep the edges, layers, order, shapes and tracks of section Pins, spread over the derivative's edges 4 um clear
of the corners. Centres along the edge, from the south end of the west and east edges and from the west end of the
north and south edges (r44):

.. list-table::
   :header-rows: 1
   :widths: 10 8 38 8 14 11 11

   * - Edge
     - Layer
     - Ports
     - Pins
     - Centres (um)
     - Spacing (um)
     - Mean (um)
   * - west
     - M6
     - receive stream, ``rx_tdata[0]`` first
     - 133
     - 4.304 to 87.504
     - 0.576, 0.640
     - 0.630
   * - west
     - M6
     - ``rst_n``, ``clk``
     - 2
     - 89.808, 93.776
     - 3.968
     -
   * - west
     - M6
     - transmit stream, ``tx_tdata[0]`` first
     - 131
     - 96.144 to 179.280
     - 0.576, 0.640
     - 0.640
   * - east
     - M6
     - output stream, ``fft_tdata[0]`` first
     - 133
     - 4.688 to 178.960
     - 1.280, 1.344
     - 1.320
   * - north
     - M5
     - AHB-Lite inputs, ``ahb_haddr[0]`` first
     - 56
     - 4.524 to 61.548
     - 1.008, 1.056
     - 1.037
   * - north
     - M5
     - ``hresetn``, ``hclk``
     - 2
     - 64.092, 68.076
     - 3.984
     -
   * - north
     - M5
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - 35
     - 70.908 to 127.308
     - 1.632, 1.680
     - 1.659
   * - south
     - M5
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 20
     - 7.116 to 125.052
     - 6.192, 6.240
     - 6.207

The west pins stand closer than in the default, 0.630 and 0.640 um apart on average against 0.748 and 0.759 um.

``VDD`` and ``VSS`` pins are the derivative's M9 straps, six for each net, 1.6 um wide and 21.6 um apart, at the
default's x positions: ``VDD`` at 18.36, 39.96, 61.56, 83.16, 104.76 and 126.36 um and ``VSS`` at 7.56, 29.16, 50.76,
72.36, 93.96 and 115.56 um, each from y = 2.151 to 181.449 um (r44).

The derivative's figures that differ from those of release 2.0, from its recorded sign-off run r44 (run record
r44 sets them side by side):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0 (r41)
     - Compact derivative (r44)
   * - Setup slack, func SS and FF
     - +27.9 and +228.7 ps
     - +22.6 and +223.7 ps
   * - Hold slack, func SS and FF
     - +29.8 and +8.3 ps
     - +30.3 and +9.5 ps
   * - Shift setup slack at SS, shift hold at FF
     - +112.4 and +8.3 ps
     - +106.5 and +9.5 ps
   * - Clock insertion and skew at SS, registers and SRAM clock pins
     - 252.5 and 42.8 ps
     - 248.8 and 37.8 ps
   * - Power on the workload (TT), of it SRAMs (estimate)
     - 29.50 and 11.10 mW
     - 29.15 and 11.09 mW
   * - Routed cells
     - 52,032
     - 51,647

Static IR drop is held to 3% of the supply on each rail for the block and the chip together, as for the default.
The derivative's own drop, judged with each M9 strap held at the supply along its whole length, leaves the chip:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Budget
     - Block's own drop (r44)
     - Left for the chip
   * - ``VDD``
     - 3% (21 mV)
     - 0.64% (4.45 mV)
     - at most 2.36% (16.5 mV)
   * - ``VSS``
     - 3% (21 mV)
     - 0.66% (4.60 mV)
     - at most 2.34% (16.4 mV)

The models of the derivative were compared with flat timing of its netlist in both modes and corners: every port
group is within 2.0 ps of flat timing or on the pessimistic side (r44, ``make model-compare OUTLINE=compact``). Its
chain list (``pim_canceller_scan_chains.txt`` of its hand-off) holds the same nine chains of 1,035 and 451 flops in
another order, and the shift simulation passed every chain in that order (r44). The tester and the chip take the
chain list, the timing models and the abstract from the hand-off of the layout they use.


Release 3.0: the 1.2 GHz speed grade
------------------------------------

Release 3.0 adds a third layout of the block, the 1.2 GHz speed grade, for a chip that runs ``clk`` at 833 ps.
The function, the register map, the ports and their external delays, and the locked limits are those of the other two layouts.
A chip picks one of the three layouts and takes every view from that layout's hand-off:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 14 16

   * - Layout
     - ``clk``
     - Die
     - Per branch
     - Hand-off
   * - default
     - 941 ps (1.0625 GHz)
     - 154.818 x 214.920 um
     - 66.4 Msample/s
     - ``build/handoff``
   * - compact derivative
     - 941 ps (1.0625 GHz)
     - 132.138 x 183.600 um
     - 66.4 Msample/s
     - ``build/handoff_compact``
   * - 1.2 GHz grade
     - 833 ps (1.2 GHz)
     - 154.818 x 214.920 um
     - 75.0 Msample/s
     - ``build/handoff_fast``

The compact derivative is for a chip that has less area and runs at 1.0625 GHz, and the grade for a chip that needs 1.2 GHz and can give the block the default's outline.
The derivative keeps the outline of section "Release 2.1: the compact derivative" as long as its datapath fill at placement stays within 65%, and run record r47 gives that fill on the release 3.0 RTL.
The grade is synthesized on its own at 833 ps and laid out with the default's flow settings, only the ``clk`` period changed, so the die, the core, the SRAM places, the pins and the supply straps of sections Outline, Pins and Supply hold for it.
Its placement, clock tree, routing and scan chain order are its own.

Output stream in all three layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 changes how the data ports of the output stream are driven, in all three layouts.
``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` come from a multiplexer of the two entries of the output buffer, selected by the registered read pointer, where releases 1.0 to 2.1 drove them from flops.
``fft_tvalid``, the ready outputs, the AHB-Lite outputs, ``irq`` and ``scan_out`` still come straight from flops.
The data ports can change in the cycle after each transfer, as the pointer moves, and while ``fft_tvalid`` is low they show the entry of the output buffer that the next beat will be written to, where releases 1.0 to 2.1 held the last beat transferred.
The transfers, their order and the cycles in which ``fft_tvalid`` rises and falls are unchanged, so an FFT that samples these ports only with ``fft_tvalid`` high, as the AXI4-Stream protocol requires, sees no difference.
The PIM canceller interface, section Output between transfers, gives the rule.
The data ports can glitch while the multiplexer settles after a ``clk`` edge, so the chip must take them into registers on ``clk`` only.

The data ports keep the output delay of 470 ps of section Port budgets.
With the multiplexer and the buffer tree of its select in the path, ``fft_tdata`` has the least slack of all outputs in each layout.
The worst setup slack of the data ports and of ``fft_tvalid`` at SS in the ``func`` mode comes from the sign-off's timing in the release run r49, whose layouts equal those of r48:

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 30 16

   * - Layout
     - ``clk``
     - Left for the block's path
     - ``fft_tdata``, ``fft_tuser``, ``fft_tlast``
     - ``fft_tvalid``
   * - default
     - 941 ps
     - 443 ps
     - +144.8 ps (r49)
     - +245.4 ps (r49)
   * - compact derivative
     - 941 ps
     - 443 ps
     - +139.2 ps (r49)
     - +270.5 ps (r49)
   * - 1.2 GHz grade
     - 833 ps
     - 335 ps
     - +72.9 ps (r49)
     - +156.6 ps (r49)

Because the RTL changed, the default layout and the compact derivative are laid out again from the release 3.0 RTL, so every hand-off view of both changes and the views of release 2.x must not be mixed with them.
Run record r48 gives the sign-off figures of the three layouts of release 3.0 beside those of r41 and r44, and the figures in the sections above are those of the releases that they name.

Clocks and constraints of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's SDC files in ``build/handoff_fast`` have ``clk`` at 833 ps.
The bounds between ``clk`` and ``hclk`` and on the release of the reset ports are 833 ps as well, in the ``func`` and the ``shift`` file, where the other layouts have 941 ps.
``hclk`` stays at 2.5 ns and both clocks shift at 10 ns.
The uncertainties, the derates and the limits of 350 ps of insertion and 80 ps of skew on ``clk`` are those of the other layouts.

The external delays of the ports keep their values in picoseconds (PIM canceller interface, section Ports), so the chip keeps its share of each port path and the block's share is 108 ps shorter, as the PIM canceller specification, section "The 1.2 GHz speed grade", derives.
The chip's registers at the other end of a stream port must therefore meet the same input and output delays at 833 ps as at 941 ps.

``clk`` and ``hclk`` stay asynchronous, and the block needs no phase relation between them, so a chip may derive both from one PLL, at an exact ratio.
In release 3.0 the testbench's ahb run could not settle its clip-race calibration at 3.0012 ``clk`` periods to one ``hclk`` period, and the grade's verdict stayed open on it.
From release 3.1 the testbench reaches the phases that it needs at any ratio up to 4, an exact one included, and the grade is signed off (section Release 3.1).

Views and figures of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/handoff_fast`` holds the same views as the other hand-offs, with its manifest: the GDS, the LEF, the final netlist, the SPEF, the SS and FF timing models of both modes, both SDC files and the scan chain list.
The views fit the grade's layout only.
The scan ports, the nine chains, their clocks and the role of ``scan_mode`` and ``scan_en`` are those of section Scan and section Release 2.0, and the tester takes the chain order from the grade's chain list.

The grade's power goals are 35.0 mW on the workload and 21.5 mW for the logic, the goals of release 2.0 scaled by 1.2/1.0625, so the chip's supply is planned for up to 13% more power than with the 1.0625 GHz layouts.
Static IR drop is held to 3% of the supply on each rail for the block and the chip together, as for the other layouts.

The grade's figures at sign-off (run record r48, repeated by the release run r49):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Default of release 3.0 (941 ps)
     - 1.2 GHz grade (833 ps)
   * - Setup slack, func SS / TT / FF
     - +25.4 / +223.8 / +265.8 ps
     - +18.2 / +129.3 / +181.5 ps
   * - Hold slack, func SS / TT / FF
     - +29.5 / +16.2 / +8.3 ps
     - +27.0 / +15.9 / +7.9 ps
   * - Mean ``clk`` arrival at the registers and skew at SS
     - 218.2 and 31.4 ps
     - 214.9 and 25.3 ps
   * - Power on the workload (TT), logic power
     - 29.583 mW, 18.485 mW
     - 32.005 mW, 20.844 mW
   * - IR drop from the M9 pins, VDD and VSS
     - 0.54% and 0.52%
     - 0.63% and 0.63%
   * - Cells routed, SLVT share
     - 52,391, 9.3%
     - 52,684, 18.9%

The grade's IR drop leaves the chip 2.37% of the supply on each rail.
Its timing models agree with flat timing of its final netlist within 2.0 ps or on the pessimistic side, and the shift simulation passes through its nine chains in their own order.


Release 3.1: the grade signed off
---------------------------------

Release 3.1 changes no RTL and no layout, so every view of the three hand-offs equals that of release 3.0 byte for
byte but the manifest and the GDS, whose files differ only in the build time of their library and structure headers
(run record r54), and a chip that took release 3.0 keeps its views.
The 1.2 GHz grade is now signed off: the release run r54 gave SIGNOFF PASS for the default, the compact derivative
and the grade, and ``build/handoff_fast`` carries a PASS verdict, where release 3.0 left it open on one run of the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Layout
     - Release 3.0 (r49)
     - Release 3.1 (r54)
     - Hand-off
   * - default
     - PASS
     - PASS
     - ``build/handoff``
   * - compact derivative
     - PASS
     - PASS
     - ``build/handoff_compact``
   * - 1.2 GHz grade
     - FAIL under ``--release``, on the testbench's ahb run at 833 ps alone
     - PASS
     - ``build/handoff_fast``

The grade's timing, power and figures at sign-off are those of section "Release 3.0: the 1.2 GHz speed grade".
Its logic power keeps a margin of 0.66 mW to its goal of 21.5 mW, and its supply plan stays that of that section.
The FFT data ports of every layout come from the output buffer's multiplexer, as section "Output stream in all three
layouts" gives, and the testbench of release 3.1 checks what they show while ``fft_tvalid`` is low.

Releases 3.2 and 3.3: the error power monitor and the kept clear request
------------------------------------------------------------------------

Release 3.2 adds an error power monitor as a functional ECO on the three layouts of release 3.1, and release 3.3
repeats that ECO with one more register, which keeps a coefficient clear request that release 3.2 could drop
(PIM canceller interface, section CTRL). The views of release 3.3 stand, written from the ECO databases by ``make
handoff`` into ``build/handoff_eco``, ``build/handoff_compact_eco`` and ``build/handoff_fast_eco``, and they replace
those of releases 3.1 and 3.2 for a chip that takes the monitor. The pins, outline, macros and supply plan stay those
of release 3.1, since the ECO moves no cell and changes no pin.

The host sees two new read-only registers, ERRPOW (0x030) and ERRPOW_COUNT (0x034), the fields ``errpow_en`` and
``errpow_branch`` in CTRL[8:6], ``errpow_done`` in STATUS[10] and its enable in IRQ_EN[10] (PIM canceller interface,
section Error power monitor). With ``errpow_en`` clear the block answers 0x030 and 0x034 with OKAY where release 3.1
gave ERROR, and reads CTRL[8:6] and IRQ_EN[10] back, and nothing else changes at the ports. With the monitor
measuring one branch of the workload, logic power rises by 0.23, 0.27 and 0.25 mW against release 3.1 in the
default, the compact derivative and the grade, to 18.715, 18.475 and 21.098 mW (run records r61 and r62).


Caveats
-------

The SRAM views are typical only and abstract, so every timing and power figure that involves them is an estimate.
The constraints derate their delays by 10% instead of the 5% of the cells.

The DRC check ran the flow's deck on 71 of the die's 352 windows of 10 um, as the sign-off samples them, and judged no marker of a rule that stock blocks also break (r17).
The rest of the die was not checked for DRC.
LVS holds each cell to its library's layout and traces the metal to every pin, and treats the empty SRAM cells as black boxes. No device is extracted.
The kit has no antenna rules and no current-density limits, so neither was judged.

The final netlist was proved equivalent to the RTL with scan held off and the scan outputs left out (r17).
The sign-off's own comparison of the netlist with the RTL rests 1,158 of its 26,782 compare points, the SRAM write-data pins of the pilot buffer, on 20,000 random cycles rather than a proof (r17).
