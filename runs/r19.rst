r19: re-sign under the outline goal, and how timing, hold and the clock closed
=============================================================================

The frozen outline joined the locked limits as a goal (``die_area_um2`` at most 33,274 um2).
``make signoff`` was run in a fresh clone of commit ef676eb, which holds the new locked copy, with an empty build folder at 8 cores.
It took 26 minutes 39 seconds, longer than r17 because the machine was shared with other jobs.
The flow repeats exactly at a fixed thread count, so the layout is the one of r16 and r17, and every recorded figure equals its value in ``runs/signoff.csv``.
Nothing was recorded again.

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_branch_msps=66.42 synth_cells=46631 die_area_um2=33273 core_area_um2=31695 cell_area_um2=8101.6
      wire_length_um=4.481e+05 power_mw=44.288 period_ns=0.941 setup_slack_ns=0.022888 hold_slack_ns=0.008166 ...
    SIGNOFF PASS pim_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goal line of the report reads ``die_area_um2: 33273 (at most 33274)``, and ``bench_branch_msps`` reads ``66.42 (at least 66.4)``.
The project's own checks passed on the same layout: scan shift with 0 mismatches over the nine chains, clock report 232.5 ps and 25.3 ps at SS (135.6 ps and 19.7 ps at FF), SLVT 8.3%, floorplan and slice checks.
The ``faults`` check stood N/A in this run because no fault was listed yet.
The fault entries were added after it, and the release run records them.

The tables below come from the sign-off's own timing of this run (``timing/MODE/CORNER/sta.tsv``, the worst slack at every endpoint) and were written by ``make closure-reports``.
That target traces the path to each listed endpoint in the sign-off's database with its SPEF and constraints, for the logic depth and the units, and no flow step was rerun.
Its traced slack equals the sign-off's at every endpoint where it could time the path.
In ``shift`` the clock gates hold their test enable high, and the open timer then passes no clock edge to the registers behind them, so four of the five shift hold paths were traced unconstrained and show the sign-off's slack only.
Depth counts the cells between the launch register (or port) and the endpoint.

Worst setup endpoints at SS
---------------------------

.. list-table:: ``func``, SS, ten worst of 18,128 setup endpoints
   :header-rows: 1
   :widths: 4 30 32 6 8 20

   * - No.
     - Startpoint
     - Endpoint
     - Depth
     - Slack (ps)
     - Unit, end kind
   * - 1
     - ``column[0].u_mac_column.sel_cq[11]``
     - ``column[0].u_mac_column.mul_cq_xq_high[24]``
     - 22
     - 22.9
     - MAC column 0, register
   * - 2
     - ``column[2].u_mac_column.sel_cq[17]``
     - ``column[2].u_mac_column.mul_cq_xi_low[24]``
     - 22
     - 26.9
     - MAC column 2, register
   * - 3
     - ``column[1].u_mac_column.sel_cq[17]``
     - ``column[1].u_mac_column.mul_cq_xq_low[24]``
     - 20
     - 26.9
     - MAC column 1, register
   * - 4
     - ``column[2].u_mac_column.sel_cq[17]``
     - ``column[2].u_mac_column.mul_cq_xi_low[26]``
     - 22
     - 27.9
     - MAC column 2, register
   * - 5
     - ``column[2].u_mac_column.sel_cq[17]``
     - ``column[2].u_mac_column.mul_cq_xi_low[25]``
     - 22
     - 27.9
     - MAC column 2, register
   * - 6
     - ``column[1].u_mac_column.sel_cq[17]``
     - ``column[1].u_mac_column.mul_cq_xq_low[26]``
     - 20
     - 28.5
     - MAC column 1, register
   * - 7
     - ``column[1].u_mac_column.sel_cq[17]``
     - ``column[1].u_mac_column.mul_cq_xq_low[25]``
     - 20
     - 28.5
     - MAC column 1, register
   * - 8
     - ``column[0].u_mac_column.mul_ci_xq_high[0]``
     - ``column[0].u_mac_column.prod_im_high[25]``
     - 30
     - 29.2
     - MAC column 0, register
   * - 9
     - ``column[0].u_mac_column.mul_ci_xi_high[0]``
     - ``column[0].u_mac_column.prod_re_high[25]``
     - 25
     - 30.4
     - MAC column 0, register
   * - 10
     - ``column[0].u_mac_column.sel_cq[11]``
     - ``column[0].u_mac_column.mul_cq_xq_high[25]``
     - 22
     - 31.8
     - MAC column 0, register

Every one of the ten lies inside a MAC column, from the coefficient select register through the first multiplier stage (rows 1 to 7 and 10) or from it through the product stage (rows 8 and 9).
None ends at an SRAM pin or a port.

.. list-table:: ``shift``, SS, five worst of 22,133 setup endpoints
   :header-rows: 1
   :widths: 4 30 32 6 8 20

   * - No.
     - Startpoint
     - Endpoint
     - Depth
     - Slack (ps)
     - Unit, end kind
   * - 1
     - ``rst_n`` (port)
     - ``u_coefficient_bank.branch[3].column[1].slot[2].word.coef_i[0]``
     - 13
     - 79.0
     - coefficient bank, register
   * - 2
     - ``rst_n`` (port)
     - ``u_coefficient_bank.branch[3].column[1].slot[2].word.coef_q[0]``
     - 13
     - 80.6
     - coefficient bank, register
   * - 3
     - ``rst_n`` (port)
     - ``u_coefficient_bank.branch[3].column[1].slot[2].word.coef_i[1]``
     - 13
     - 85.4
     - coefficient bank, register
   * - 4
     - ``rst_n`` (port)
     - ``u_coefficient_bank.branch[3].column[1].slot[2].word.coef_q[2]``
     - 13
     - 86.2
     - coefficient bank, register
   * - 5
     - ``rst_n`` (port)
     - ``u_coefficient_bank.branch[3].column[1].slot[2].word.coef_q[1]``
     - 13
     - 86.3
     - coefficient bank, register

In ``shift`` the port resets bypass their synchronizers, and ``rst_n`` is timed by its 941 ps ``set_max_delay`` into the synchronous clear of the coefficient words, which is the longest reset fan-out.

Worst hold endpoints at FF
--------------------------

.. list-table:: ``func``, FF, ten worst of 18,022 hold endpoints
   :header-rows: 1
   :widths: 4 30 32 6 8 20

   * - No.
     - Startpoint
     - Endpoint
     - Depth
     - Slack (ps)
     - Unit, end kind
   * - 1
     - ``u_output.beat_data[125]``
     - ``u_coefficient_bank.branch[0].column[1].slot[3].word.coef_i[13]/SI``
     - 0
     - 8.2
     - output to coefficient bank, scan-in
   * - 2
     - ``u_rx_input.spare_data[120]``
     - ``column[0].u_mac_column.sel_xi[10]/SI``
     - 0
     - 8.4
     - RX input to MAC column 0, scan-in
   * - 3
     - ``u_output.narrow_cancelled_q[3]``
     - ``u_coefficient_bank.branch[2].column[1].slot[3].word.coef_i[15]/SI``
     - 0
     - 8.5
     - output to coefficient bank, scan-in
   * - 4
     - ``u_sequencer.start_line[2]``
     - ``u_coefficient_bank.branch[2].column[1].slot[3].word.coef_q[12]/SI``
     - 0
     - 8.5
     - sequencer to coefficient bank, scan-in
   * - 5
     - ``u_tap_history.branch[2].age[2].x5_q[13]``
     - ``u_tap_history.branch[3].age[3].x5_q[13]/SI``
     - 0
     - 8.6
     - tap history, scan-in
   * - 6
     - ``column[0].u_mac_column.mul_cq_xi_high[4]``
     - ``u_coefficient_bank.branch[3].column[0].slot[3].word.coef_i[15]/SI``
     - 0
     - 9.0
     - MAC column 0 to coefficient bank, scan-in
   * - 7
     - ``u_tap_history.branch[2].age[0].x3_i[13]``
     - ``u_tap_history.branch[3].age[0].x3_i[13]/SI``
     - 0
     - 9.1
     - tap history, scan-in
   * - 8
     - ``tx_tdata[78]`` (port)
     - ``u_tx_input.tx_beat_data[78]/D``
     - 2
     - 9.1
     - TX input, from a port
   * - 9
     - ``u_rx_input.spare_data[122]``
     - ``u_rx_input.spare_data[59]/SI``
     - 0
     - 9.1
     - RX input, scan-in
   * - 10
     - ``u_tap_history.branch[2].age[0].x5_q[15]``
     - ``u_tap_history.branch[3].age[0].x5_q[15]/SI``
     - 0
     - 9.4
     - tap history, scan-in

.. list-table:: ``shift``, FF, five worst of 18,022 hold endpoints
   :header-rows: 1
   :widths: 4 30 32 6 8 20

   * - No.
     - Startpoint
     - Endpoint
     - Depth
     - Slack (ps)
     - Unit, end kind
   * - 1
     - ``u_output.beat_data[125]``
     - ``u_coefficient_bank.branch[0].column[1].slot[3].word.coef_i[13]/SI``
     - 0
     - 8.2
     - output to coefficient bank, scan-in
   * - 2
     - ``u_rx_input.spare_data[120]``
     - ``column[0].u_mac_column.sel_xi[10]/SI``
     - 0
     - 8.4
     - RX input to MAC column 0, scan-in
   * - 3
     - ``u_output.narrow_cancelled_q[3]``
     - ``u_coefficient_bank.branch[2].column[1].slot[3].word.coef_i[15]/SI``
     - 0
     - 8.5
     - output to coefficient bank, scan-in
   * - 4
     - ``u_sequencer.start_line[2]``
     - ``u_coefficient_bank.branch[2].column[1].slot[3].word.coef_q[12]/SI``
     - 0
     - 8.5
     - sequencer to coefficient bank, scan-in
   * - 5
     - ``u_tap_history.branch[2].age[2].x5_q[13]``
     - ``u_tap_history.branch[3].age[3].x5_q[13]/SI``
     - 0
     - 8.6
     - tap history, scan-in

Nine of the ten ``func`` hold paths are scan chain hops, a flop's QN straight into the next flop's SI, and the same hops are the worst in ``shift``.
Each crosses from one clock leaf net to another, often from an ungated register to one behind a clock gate (rows 1, 3, 4 and 6) or between two gated branches of the tap history (rows 5, 7 and 10).
In row 5 the capture clock arrives 24 ps after the launch clock at FF, which is what the hold cells described below make up for on other hops.

Risk paths of the specification
-------------------------------

.. list-table:: Worst setup path of each risk path at SS in ``func``
   :header-rows: 1
   :widths: 30 8 8 54

   * - Path
     - Depth
     - Slack (ps)
     - First step if it lost 30 ps
   * - Update loop, inside the update columns (``sel_eq`` to ``mul_eq_xi``)
     - 20
     - 33.9
     - Let the post-route repair move the multiplier's cells to SLVT, since the block uses 8.3% of the 32% allowed. The loop takes 13+k of its 16 cycles, so a further stage is the next step.
   * - Update loop, write-back into the coefficient bank
     - 16
     - 146.3
     - None needed at 30 ps. Beyond that, place the update columns' shift registers next to the bank's slots that they write.
   * - Update loop, coefficient bank to the update columns
     - 5
     - 510.1
     - None needed.
   * - History fan-out to the MAC columns
     - 5
     - 491.4
     - None needed.
   * - History fan-out to the update columns (from ``window[1].since_shift``)
     - 13
     - 144.7
     - None needed at 30 ps. Beyond that, copy the age counters for each column, so that the age offset is decoded next to its column.
   * - Coefficient bank read to the MAC columns
     - 4
     - 419.6
     - None needed.
   * - Coefficient bank read and write in one cycle
     - 6
     - 453.0
     - None needed.
   * - Pilot SRAM read to the DMRS history (review finding 11)
     - 15
     - 93.8
     - Move the SECDED correction to the next cycle and correct the history entry in place, as the specification's pilot read path allows.
   * - FFT output ports against 470 ps
     - 3
     - 203.8
     - None needed. The port is driven from a register through three cells.
   * - TX input ports against 330 ps (from ``tx_tvalid``)
     - 11
     - 97.2
     - Split the load enable of the 128 beat-data flops over a buffer tree sized at placement, or register the enable inside the input buffer.
   * - RX input ports against 375 ps (from ``rx_tvalid``)
     - 7
     - 150.4
     - As for TX, if needed.

The paths were searched by unit, from all registers of the first unit to all registers of the second, and from the pilot SRAM data outputs to all registers of the tap history.
The update loop's latency of 16 cycles is an architectural bound and no exception, so each stage of it is an ordinary one-cycle path.
The SRAM figures rest on their typical-only timing views and are estimates.

Hold cells
----------

The final netlist holds 3,409 hold cells (named ``holdN`` by the repair), all buffers: 2,714 BUFx2 RVT, 660 BUFx4 RVT, 24 BUFx2 SLVT and 11 BUFx2 LVT.
Run r11 counted 2,398 after an earlier flow.
Each cell was followed forward through the buffers behind it to the pins it feeds, and each such endpoint was timed at FF and SS with the sign-off's parasitics of this run.
The slack without the cells is the slack of the worst hold path less the delay of the hold cells on it.
The need of a cell is the worst need of its endpoints: a miss at FF or SS without it, a slack below the flow's hold margin of 10 ps (``HOLD_SLACK_MARGIN``, on top of the constraints' 8 ps of hold uncertainty), or no need at all in the final layout.
The power is the cell power of the sign-off's workload run at TT, per instance.

.. list-table:: Hold cells by the endpoint they protect
   :header-rows: 1
   :widths: 34 10 12 12 32

   * - Endpoint
     - Cells
     - Area (um2)
     - Power (uW)
     - Need
   * - Scan-in pins
     - 2,324
     - 177.5
     - 148.2
     - 149 FF, 1,171 margin, 1,004 none
   * - SRAM input pins
     - 602
     - 50.2
     - 28.5
     - 544 FF, 42 margin, 16 none
   * - Functional D pins
     - 229
     - 17.5
     - 11.7
     - 51 FF, 90 margin, 88 none
   * - Logic fed from input ports
     - 149
     - 13.8
     - 3.7
     - behind logic, not judged
   * - Other logic
     - 81
     - 6.8
     - 1.5
     - 2 FF, 79 behind logic
   * - Scan-in pins from a ``scan_in`` port
     - 24
     - 2.1
     - 0.0
     - 24 FF
   * - Total
     - 3,409
     - 267.8
     - 193.6
     - 770 FF, 1,303 margin, 1,108 none, 228 behind logic

The cells take 3.3% of the 8,101.6 um2 of cell area and 0.44% of the 44.3 mW of the workload at TT (0.56% of the 34.3 mW drawn by the cells themselves).
No cell is needed at SS alone.
Cells behind logic feed a gate rather than a register pin, and their need was not traced further.

The largest class, the 2,324 cells on scan-in pins, has a single cause.
Every one of them sits on a chain hop between flops on two different clock leaf nets.
The chains are stitched by location after global placement, before the tree exists, and 4,279 of the 8,715 hops cross from one leaf net to another, many of them between gated and ungated branches.
No hop within one leaf net needed a cell.
The flow then repaired these hops at the clock tree stage from placement estimates with its 10 ps margin, and in the final layout 1,004 of the cells are not needed at all and 1,171 only for that margin.
The cells also draw power in ``func``: the scan-in net of each flop is the QN net of the one before it, so every hold cell toggles with functional data, which is why this class takes 148 uW of the 194 uW.

The fix the cause calls for is to stitch the chains again after the clock tree, leaf net by leaf net.
Within a chain the flops of one leaf net then follow each other, and the chain goes from one leaf net to the next in order of falling clock arrival, so that the few hops that still cross leaf nets launch later than they capture.
Over 511 leaf nets (the ``clk`` and ``hclk`` trees) that leaves about 500 crossing hops out of 8,715.
At the present rate of 0.54 cells for each crossing hop, the chains would need about 270 cells, and fewer with the arrival order, so the saving is about 2,050 cells, 157 um2 (1.9% of the cell area) and 0.13 mW at TT.
Chain lengths and the balance between chains do not change, and the scan shift simulation and floorplan check cover the result.
The fix was not applied: the signed-off database stays as it is for release 1.0, and the restitch is a recovery job for a later release.
The second class, 602 cells on SRAM inputs, is mostly needed at FF, since the SRAM views ask for 50 ps of hold on every input at every corner.

What this record does not cover
-------------------------------

The tables were read from the sign-off's reports and its database, and no path was judged anew.
Hold cells behind logic (228) were not traced to their registers.
The slack without the cells is taken from the worst path through them, and a cell on a path that is not the worst at its endpoint is judged by that endpoint.
