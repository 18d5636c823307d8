r34: where the power goes, and the changes for release 2.0
=========================================================

The fresh layout draws 44.44 mW at TT on the workload in the sign-off of runs r32 and r33 (the same figure in both).
Of this, 10.00 mW is the power that the sign-off configuration states for the four SRAMs on top of their Liberty
views (3 mW for each ``fakeram7_2048x39`` and 2 mW for each ``fakeram_256x128``, as the specification's section Power
and IR drop gives), and 34.44 mW is the sum over the 136,700 instances of the sign-off's power table. This record
splits that figure by unit and by kind, measures how often each register group without a clock gate and each SRAM
port is used by the workload, and derives the saving of four changes. No RTL, layout or flow setting was changed
for it, and no change was signed off. Every SRAM figure rests on the typical-only abstract SRAM views and is an
estimate.

Breakdown
---------

``scripts/power_breakdown.py`` reads the sign-off's ``power/instances.tsv`` and ``report.json``, the final netlist
and the scan chains, and the stated SRAM power of the limits. It fails when an instance falls in no row, a line is
not parsed, or the rows miss ``power_mw`` by more than 0.005 mW. On r32 the rows add up to 44.442 mW, and its
cross-checks equal the report's own split::

    clock buffers and gates 4.299 mW, report clock_power_mw 4.299
    flops 9.632 mW, report sequential_power_mw 9.632
    SRAMs with stated power 22.004 mW, report macro_power_mw 22.004

It was seen to fail on a copy of the power table without the line of one flop (``chain flop
u_output.narrow_clipped$_SDFF_PP0_ is not a flop of the power table``) and on one with 1 mW added to that line
(``rows add up to 45.442 mW, the report gives power_mw 44.442 mW``).

A flop counts as gated when the driver of its clock net, followed back through the buffers of the tree, is an ICG.
A hold cell is an instance that the flow's hold repair named ``holdN``, and every one of them is a buffer. Its class
is the kind of pin that it protects, found by following its output through buffers.

.. list-table:: Power by kind, r32 (mW at TT on the workload)
   :header-rows: 1

   * - Kind
     - Cells
     - Dynamic
     - Leakage
     - Total
   * - SRAMs, Liberty views (estimate)
     - 4
     - 11.489
     - 0.516
     - 12.004
   * - SRAMs, stated power for IR (estimate)
     - 4
     - 10.000
     - 0
     - 10.000
   * - combinational logic
     - 41,769
     - 8.258
     - 0.053
     - 8.312
   * - flops on ``clk`` without a clock gate
     - 4,404
     - 7.446
     - 0.012
     - 7.458
   * - clock buffers
     - 559
     - 4.225
     - 0.002
     - 4.228
   * - flops behind an RTL clock gate
     - 3,885
     - 1.933
     - 0.011
     - 1.945
   * - flops on ``hclk``
     - 461
     - 0.229
     - 0.001
     - 0.230
   * - hold cells
     - 3,684
     - 0.195
     - 0.001
     - 0.195
   * - clock gates
     - 20
     - 0.071
     - 0
     - 0.071
   * - fill, decap and tap cells
     - 81,914
     - 0
     - 0
     - 0
   * - total
     - 136,700
     - 43.846
     - 0.596
     - 44.442

Leakage is 0.60 mW, and 0.52 mW of it is the four SRAM views. Each SRAM's internal power is 2.86 mW whether it is
used or not (``u_pilot_buffer.u_ram1``, which the workload never enables, draws 2.859 mW), because the views charge
1.345 pJ on every ``clk`` edge. The four SRAMs' clock energy alone, 11.44 mW, is more than all flops together
(9.63 mW).

.. list-table:: Power by unit, r32 (mW at TT on the workload)
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - MAC columns (three)
     - 13,999
     - 4.444
     - 2.986
     - 0.021
     - 7.451
   * - ``u_align_buffer`` with its two SRAMs
     - 834
     - 5.960
     - 0.058
     - 0.258
     - 6.277
   * - ``u_pilot_buffer`` with its two SRAMs
     - 283
     - 5.801
     - 0.004
     - 0.258
     - 6.063
   * - clock tree buffers
     - 559
     - 1.741
     - 2.484
     - 0.002
     - 4.228
   * - update columns (three)
     - 6,706
     - 1.546
     - 0.843
     - 0.009
     - 2.398
   * - repair buffers (``rebuffer``, ``split``, ``load_slew``, ``remap`` and the like)
     - 4,274
     - 0.301
     - 1.526
     - 0.016
     - 1.843
   * - ``u_basis``
     - 6,018
     - 1.508
     - 0.325
     - 0.008
     - 1.841
   * - ``u_output``
     - 2,450
     - 0.988
     - 0.219
     - 0.004
     - 1.211
   * - ``u_coefficient_bank``
     - 6,559
     - 0.575
     - 0.180
     - 0.007
     - 0.763
   * - ``u_sequencer``, ``u_rx_input``, ``u_tx_input``, ``u_tap_history``
     - 5,751
     - 1.354
     - 0.124
     - 0.008
     - 1.487
   * - ``u_registers``, the FIFOs, ``u_ahb_slave``, reset synchronizers
     - 2,351
     - 0.578
     - 0.006
     - 0.002
     - 0.586
   * - hold cells
     - 3,684
     - 0.137
     - 0.058
     - 0.001
     - 0.195
   * - top-level logic and port buffers
     - 1,318
     - 0.025
     - 0.073
     - 0.001
     - 0.100
   * - fill, decap and tap cells
     - 81,914
     - 0
     - 0
     - 0
     - 0
   * - stated SRAM power
     -
     -
     -
     -
     - 10.000
   * - total
     - 136,700
     - 24.958
     - 8.888
     - 0.596
     - 44.442

The clock gates stay with the unit that instantiates them. The repair buffers carry no unit name, and their 1.84 mW is mostly the switching of the long nets that they drive.

Workload activity
-----------------

The load rates come from the workload run of the real testbench in the simulator. The top
``tests/power/pim_power_counts.sv`` instantiates ``pim_canceller_tb`` unchanged and, for each register group, counts
the rising edges of its clock at which the group's load condition is asserted. The condition is read with
``$sampled``, the value that the flops see at that edge, so a load is counted whether or not the value changes. A
group is one RTL register or several of one ``always`` block with the same load condition, and the condition is
written as in the RTL. Registers that load on every edge are listed with the stage valid that would enable a gate
in front of them. The counts run over the whole run, from time 0 to ``$finish``, as the sign-off's activity does (its
configuration sets no window). ``make power-counts`` took 0.5 s and counted 45,943 ``clk`` edges,
the figure of the sign-off's own run of the workload, of which 22 had the ``clk`` reset asserted, and 17,294
``hclk`` edges.

The table gives the groups of eight or more flops; the script lists all of them. The counts cover 4,857 of the
4,865 flops without a gate, and the eight left out are the stages of the reset and peer-reset synchronizers.

.. list-table:: Load rates of the register groups without a clock gate, workload
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
     - Load condition
     - Rate
   * - each MAC column
     - ``sel_*``, ``mul_*``, ``prod_*``
     - 69, 213, 111
     - every cycle (valid: ``mac_valid``, ``sel_valid``, ``mul_valid``)
     - 1 (0.827)
   * - each MAC column
     - ``acc_i``, ``acc_q``
     - 80
     - ``rst | prod_valid``
     - 0.828
   * - ``u_basis``
     - ``tx_hold``, ``hold_gain3``, ``hold_gain5``
     - 136
     - ``start``
     - 0.052
   * - ``u_basis``
     - ``s0_*``
     - 42
     - ``load``
     - 0.207
   * - ``u_basis``
     - ``s1_*`` to ``s6_*``
     - 140, 59, 191, 127, 140, 106
     - every cycle (valid: ``s0_valid`` to ``s5_valid``)
     - 1 (0.207 each)
   * - ``u_tx_input``
     - ``tx_beat_data``, ``tx_beat_marker``
     - 129
     - ``head_load_spare | head_load_port``
     - 0.052
   * - ``u_tx_input``
     - ``spare_data``, ``spare_marker``
     - 129
     - ``spare_load``
     - 0.000 (1 load)
   * - ``u_rx_input``
     - ``rx_beat_*``
     - 131
     - ``head_load_spare | head_load_port``
     - 0.052
   * - ``u_rx_input``
     - ``spare_*``
     - 131
     - ``spare_load``
     - 0.052
   * - ``u_align_buffer``
     - ``rd_data``, ``rd_aligned``
     - 129
     - ``read_stage[0]``
     - 0.052
   * - ``u_align_buffer``
     - ``lead``
     - 16
     - ``rst | resync_req | write_go & !read_advance & lead != LEAD_MAX | read_advance & !write_go & lead != LEAD_MIN``
     - 0.104
   * - ``u_align_buffer``
     - ``tx_started``, ``write_beat``; ``rx_started``, ``read_beat``
     - 10, 10
     - ``rst | resync_req | write_go``; ``rst | resync_req | read_advance``
     - 0.052, 0.052
   * - ``u_pilot_buffer``
     - ``dmrs_count``, ``ref_ok``; ``ref_number0``; ``ref_number1``
     - 17, 16, 16
     - ``rst | dmrs_start``; ``rst | ref_apply & ref_wr_ready & !ref_wr_buf`` (and ``ref_wr_buf``)
     - 0.0005
   * - ``u_sequencer``
     - ``beat_*`` (beat descriptor)
     - 161
     - ``rd_valid``
     - 0.052
   * - ``u_sequencer``
     - ``shadow_*``
     - 33
     - ``rst | start & symbol_start``
     - 0.0006
   * - ``u_sequencer``
     - ``pend_*``; ``body_count``; ``ref_rd_addr``
     - 16, 11, 11
     - ``start``; ``rst | start & (symbol_start | ~rx_beat_cp)``; ``start_line[REF_READ_DELAY-1]``
     - 0.052, 0.048, 0.052
   * - ``u_sequencer``
     - ``stage_*``; ``upd_pim`` to ``upd_step_ch``
     - 14, 14
     - ``out_load``; ``start_line[UPDATE_DELAY-1]``
     - 0.052
   * - ``u_output``
     - ``sum_*``; ``narrow_*``
     - 110, 86
     - every cycle (valid: ``sum_valid``; ``sum_stage_valid``)
     - 1 (0.207)
   * - ``u_output``
     - ``err_i``, ``err_q``
     - 16
     - ``rst | error_hold | narrow_valid``
     - 0.207
   * - ``u_output``
     - ``beat_data``, each quarter
     - 32
     - ``out_load | sum_stage_valid & sum_stage_branch == k``
     - 0.103
   * - ``u_output``
     - ``fft_tdata``, ``fft_tuser``, ``fft_tlast``
     - 131
     - ``rst | head_free & (spare_valid | push)``
     - 0.052
   * - ``u_output``
     - ``spare_tdata``, ``spare_tuser``, ``spare_tlast``
     - 131
     - ``~head_free & push``
     - 0 (no load)
   * - ``u_coefficient_bank``
     - ``coef_rd_i``, ``coef_rd_q``
     - 36
     - ``coef_rd_req``
     - 0.001
   * - ``u_registers``
     - ``command_addr``, ``command_data``
     - 46
     - ``rst | cmd_pop``
     - 0.047
   * - ``u_registers``
     - ``response_value``; ``coef_q``
     - 32, 18
     - ``rst | register_read | coef_wait & coef_rd_valid``; ``rst | ~register_read & coef_wait & coef_rd_valid``
     - 0.003, 0.002
   * - ``u_registers``
     - ``cfg_*``, ``irq_en``, ``ecc_mask``
     - 4 to 12 each
     - ``rst | write_ctrl`` and the other register writes
     - 0.0005
   * - ``u_response_fifo``
     - ``storage[0]``, ``storage[1]``
     - 32 each
     - ``wr_accept & wr_bin[0] == k``
     - 0.001
   * - ``u_command_fifo`` (``hclk``)
     - ``storage[0]`` to ``storage[7]``
     - 47 each
     - ``wr_accept & wr_bin[2:0] == k``
     - 0.016 of ``hclk`` edges
   * - ``u_ahb_slave`` (``hclk``)
     - ``hrdata``
     - 32
     - ``rst | resp_pop``
     - 0.006 of ``hclk`` edges

The stage valids of the basis generator are each set in 4 of the 16 cycles of a beat, but in different cycles, so
a single gate for all six stages would be open in 82.8% of the cycles. The MAC columns work in 16 of every 19.3
cycles (38,016 of 45,943) because the workload sends 2,376 beats.

.. list-table:: SRAM ports, workload
   :header-rows: 1

   * - SRAM
     - Enabled
     - Of which writes
     - Read data used
   * - ``u_align_buffer.u_ram0``
     - 0.0518 (2,379)
     - 0.0259 (1,191)
     - 0.0258 (1,184)
   * - ``u_align_buffer.u_ram1``
     - 0.0518 (2,379)
     - 0.0259 (1,191)
     - 0.0258 (1,184)
   * - ``u_pilot_buffer.u_ram0``
     - 0.0892 (4,100)
     - 0.0446 (2,048)
     - 0.0447 (2,052)
   * - ``u_pilot_buffer.u_ram1``
     - 0
     - 0
     - 0

Read data counts as used in the cycle after a read when it is loaded: into ``rd_data`` with ``read_available`` set
for the alignment SRAMs, and into the DMRS history with ``read_pending`` for the pilot SRAMs. Four alignment reads
per SRAM were not available and so not used. The workload writes and reads only pilot buffer 0.

Candidate changes
-----------------

The gate's own power was fitted over the 20 gates of the layout, whose enable rates the same run counted: 0.98 uW
plus 3.64 uW times the enable rate (internal power at TT from the ICG Liberty, as the sign-off computed it). The
clock power of a flop is the least internal power of its cell among the ungated flops, which is a flop whose data
does not move (1.22 uW for ``SDFHx1`` on ``clk``, 0.48 uW on ``hclk``). The leaf buffers add 0.61 uW for each
``clk`` sink (0.21 uW on ``hclk``). A gate with enable rate *r* in front of a group then saves (1 - *r*) times the
sum of both over its flops, less its own power. The hold multiplexers that synthesis can drop behind a gate, the
data of pipeline stages that stops moving, and the buffers of the tree above the leaves are not counted, nor is the
cost of the new branches' buffers.

(a) RTL clock gates through ``pim_clock_gate``. 69 groups would save at least 0.01 mW each, 5.21 mW over 4,622 flops,
and 31 of them at least 0.05 mW each, 4.32 mW over 3,187 flops. The largest are the beat descriptor of the sequencer
(0.28 mW), basis stage 3 (0.28 mW), the spare registers of the FFT output and of the transmit input, which the
workload never or almost never loads (0.24 and 0.23 mW), the held transmit beat of the basis generator (0.23 mW)
and the head and spare beat registers of the inputs, the alignment read data and the FFT output (0.22 to 0.23 mW
each). The MAC columns save only 0.13 mW each, because they work in 82.7% of the cycles. A gate's enable is needed
92 ps before the gate's clock at SS (``ICGx4DC``, rising enable, 40 ps slews). The gates' clock arrives at about
103 ps (r19) against 211.3 ps at the registers (r32), so an enable launched from a register has 941 + 103 - 211 -
28 - 92 = 713 ps, which every enable made of stage valids or decoded control registers meets. An enable that starts
at a port has less: 381 ps from ``tx_tvalid``, 336 ps from ``rx_tvalid`` and 241 ps from ``fft_tready`` after their
input budgets, against the 486 ps that the path from ``tx_tvalid`` to the 128 beat flops takes today (r19). The four
input-register gates (0.90 mW) and the two output gates (0.46 mW) therefore need a trial layout before they are
taken. Each gate takes tree level 2 like the 20 present ones, so the gated sinks stay five levels below the root
and the insertion stays near the 225.4 ps of r32, 125 ps inside the 350 ps limit. The test enable is ``scan_en``
through ``pim_clock_gate``, as for the present gates, so the chains shift through the new branches unchanged. Each
gate adds an ICG, its enable (one to three cells) and at least one buffer on each of tree levels 3 and 4, about 125
to 190 cells for the 31 gates against 54,782 placed cells.

(b) SRAM clock gates. A gate in front of each SRAM's clock, enabled while either of its ports is, would cut the clock
energy of the views by the idle share: 2.71 mW for each alignment SRAM, 2.61 mW for pilot SRAM 0 and 2.86 mW for
pilot SRAM 1, 10.89 mW together (estimate). The enables are made from registers, so they meet the gate's setup with
the margin of (a). The SRAM clock pins hang on the register tree, and behind a gate they must stay balanced with it,
which the tree builder does for gated branches only coarsely. The saving rests entirely on the abstract views, which charge the clock on every edge
whatever the port enables are. A compiled SRAM usually stops its internal clock when it is not enabled, so most of
this saving may be in the figure and not in the chip. The stated 3 mW and 2 mW do not change.

(c) Scan chains restitched by clock leaf after the tree. The chains of r32 have 8,722 hops, 4,305 of them across two
leaf nets, and 2,778 hold cells sit on scan-in pins (0.162 mW). The nine chains touch 821 leaf nets, so at least
812 hops must cross leaf nets when the flops of each leaf net follow each other. At the present 0.65 scan-in hold
cells for each crossing hop that leaves 524 cells and saves 0.13 mW and about 2,250 cells. The order of each chain
then changes, the shift check reads it from the chain list, and the tester takes the new order from the hand-off.

(d) Hold margin from the correlation. The flow repairs hold with ``HOLD_SLACK_MARGIN`` = 10 ps. Its last repair, after
global route, inserted 1,615 cells and ended at +10.2 ps on its own estimate, against +9.7 ps at FF in the sign-off,
so the flow's estimate is 0.5 ps optimistic at the worst endpoint. Judged by the slack that each endpoint would have without its hold cells (worst of FF and SS on the
sign-off's parasitics of r32), 1,371 cells (0.056 mW) are not needed at a margin of 10 ps, because the estimates at
the clock tree stage were pessimistic, and 2,460 (0.124 mW) at a margin of 4 ps. A margin of 4 ps therefore saves
0.068 mW at most, and leaves about 3.5 ps of hold slack at sign-off. Most of these cells are on scan-in pins, so (c)
removes them first.

Proposed for release 2.0
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Saving (mW)
     - ``power_mw`` after (mW)
   * - fresh layout (r32)
     -
     - 44.44
   * - (a) 31 RTL clock gates of at least 0.05 mW each, the six with port enables after a trial layout
     - 4.32
     - 40.12
   * - (b) four SRAM clock gates (estimate on the abstract views)
     - 10.89
     - 29.23
   * - (c) chains restitched by leaf net after the tree
     - 0.13
     - 29.10
   * - (d) ``HOLD_SLACK_MARGIN`` from 10 to 4 ps, after (c)
     - not counted
     - 29.10

The sign-off's ``power_mw`` should then reach about 29.1 mW (estimate), or about 40.0 mW without (b). Of that,
10 mW is the stated SRAM power and 1.12 mW the SRAM views' power that remains with the gates (their clock while
enabled, leakage and the gates themselves).
(d) is left until (c) has been signed off, because the two remove the same cells.

Commands
--------

::

    make power-counts
    make hold-cells CHECKS_LAYOUT=<r32 layout> CHECKS_DEF=<r32 layout>/final.def \
        REPORTS_SIGNOFF=<r32 sign-off> REPORTS_DIR=build/power/hold_r32
    python3 scripts/power_breakdown.py <r32 sign-off> --netlist <r32 layout>/final.v \
        --chains <r32 layout>/scan_chains.txt --counts build/power/counts.log \
        --hold-fast build/power/hold_r32/hold_cells_fast.tsv --hold-slow build/power/hold_r32/hold_cells_slow.tsv

``make power-report`` runs the three on the build's own layout and sign-off. The hold tables took 3 minutes, the
other two steps 3 seconds together. ``--worth-mw 0.05`` gives the 31 gates of (a), and the default of 0.01 the 69.

Not measured
------------

No change was built, so every saving is derived and none is measured by a sign-off. The load conditions in
``tests/power/pim_power_counts.sv`` are copies of the RTL's conditions: a renamed signal stops the build, but a
changed condition goes unnoticed, so they must be read again with each RTL change. The counts come from the RTL
run and the sign-off's activity from its gate-level run of the same workload, and the two were not compared net by
net. The gate savings leave out the tree above the leaf level and the logic behind the gated registers, and they
charge nothing for the new branches' buffers. The clock arrival at the gates (103 ps) is the clock script's figure
of r19, without derates, and the timing of the port-driven enables was not traced. The SRAM figures are estimates
on the typical-only abstract views, and (b) most of all. The hold margin was judged on the final layout, where the
flow would still repair from its own estimates, so the figure of (d) is an upper bound. Glitch power is left out, as
in the sign-off, because the activity comes from a run without cell delays.
