PIM canceller design review
===========================

The plan of the block was reviewed against the requirements before design work started.
The review worked concrete cases through the plan, recomputed its budgets and reported only faults that it could show.
The plan, now the PIM canceller specification, has been corrected for every accepted finding.
The table gives each finding with its failing case, its severity, the fix or the reason for none, and the test or run that covers it.

Test runs are named as in the testbench (workload, stalls, reset_clk, reset_hclk, pingpong, delay, saturation, ecc, modes, ahb, alignment, align_lost).
The taps sweep runs the testbench against the model at every TAPS from 3 to 6.
The flow runs are the first synthesis, the placement timing run, the clock tree run and the full sign-off run, and each result below names its run in the run records.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At TAPS = 3 (and 5) a column holds fifth-order and channel coefficients together, so part of the users' DMRS is subtracted from the output and the error loses its pilot term.
     - high
     - PIM coefficients fill the first ceil(TAPS/2) columns with zero slots, the channel taps always take the last column, COLUMNS = ceil(TAPS/2)+1, and the step is chosen per slot.
     - taps sweep
   * - 2
     - The shared DMRS history shifts between the update reads of branch 1, so one age offset for the whole update gives two channel taps the wrong reference sample. Gaps between beats move the boundary.
     - high
     - The age offset is decided per read cycle, as the number of shifts of that history since the MAC read of the same coefficient.
     - workload (DMRS symbol, back-to-back beats), stalls (gaps of one and two cycles)
   * - 3
     - At a delay of 511 with the transmit stream ahead, the next transmit beat overwrites the slot that the receive beat still needs, and beats after a reset read slots never written. No error is raised.
     - medium
     - A transmit beat that would overwrite a slot not yet read waits with ``tx_tready`` low. Slots not written since a reset or resynchronization read as zero.
     - delay (delays 0 and 511, receive buffer full, FFT back-pressure), reset_clk
   * - 4
     - A ready bit that lands just after a DMRS symbol starts makes a later symbol adapt on the reference of an earlier one.
     - high
     - The host writes the DMRS symbol number with the ready bit. The block swaps only on a match and clears and flags a stale buffer.
     - pingpong (host late, early, and writing the active buffer)
   * - 5
     - A register write crosses the clock domains in a varying number of cycles, so the same transfers change a coefficient update in one run and not in another, and no model can be bit-exact.
     - high
     - Datapath settings act through shadow copies loaded at a symbol start and carried with each beat. The outcome of a write near a boundary is stated as one of the two symbols.
     - modes (writes in mid-symbol and within a beat of a boundary)
   * - 6
     - A ``clk`` reset in traffic stops every clock gate enable, so gated coefficients keep their old values and the first beat after the reset subtracts a stale estimate.
     - medium
     - Every clock gate enable includes the synchronized reset.
     - reset_clk (coefficients read in the first access after the reset), full sign-off run (netlists from random starts)
   * - 7
     - x·\|x\|⁴ at full scale is 79 bits wide before rounding, which doubles the basis generator and pushes the count past the plan.
     - medium
     - \|x\|² and \|x\|⁴ are narrowed to 17 bits unsigned, so no basis multiplier is wider than 18x18.
     - saturation (full-scale input), first synthesis (cells by unit)
   * - 8
     - The cell estimate over TAPS was wrong: TAPS = 3 saves about 1,100 cells, and TAPS = 5 adds a fourth column of about 10,600.
     - medium
     - Cells are tabulated by TAPS, and TAPS above 4 needs 20% headroom. The reading of the cell limit as 1.5 times 49,000 is rejected, because the locked setting is 98,000 and sign-off allows 1.5 times that.
     - first synthesis (cells by unit, TAPS chosen)
   * - 9
     - Two update stages do not fit 941 ps at SS: a stage has about 776 ps of logic, the multiply with its tap select needs 840 ps and the shift, rounding and add 960 ps.
     - medium
     - The update column has four stages. The write-back ends with cycle 13+k, before the next read at 16+k.
     - placement timing run (worst paths by unit)
   * - 10
     - Clock gates are missing from the clock budget. Unbalanced they give about 85 ps of skew, and padded about 360 ps of insertion delay, over the limits of 80 and 350.
     - medium
     - Each gate takes the place of a tree level, its gated net is given to the tree builder, and the budget to the gate inputs is 240 ps.
     - clock tree run (insertion and skew over every register and SRAM clock pin)
   * - 11
     - The pilot read path comes to about 780 ps, not 610, against 913 ps.
     - medium
     - The budget is corrected, and the correction can move to the next cycle, in place in the history, if placement shows that the path cannot close.
     - placement timing run (path from each pilot SRAM to the DMRS history)
   * - 12
     - Sign-off adds the specified SRAM power to the clock power of their own views, so the SRAM power for IR drop is counted twice.
     - note
     - None. The double count makes the IR figure conservative, not optimistic.
     - full sign-off run (IR drop with the SRAM share)

Review of the alignment and reset changes
-----------------------------------------

The changes to transmit alignment and to the resets were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - The transmit and receive beats had no common time origin, so a reset in traffic shifted the delay for good.
     - high
     - A transmit time marker (``tx_tuser``) starts the transmit numbering and earlier beats are discarded. The receive numbering starts at the first symbol start.
     - alignment, reset_clk
   * - 14
     - A reset of one domain drove an asynchronous signal into synchronous logic still running in the other domain (FIFO pointers, AHB response).
     - high
     - The reset of the other domain is synchronized, assertion included, into each running domain. It stops FIFO pops and ends AHB transfers with ERROR before the pointers clear. Each reset is held for at least four cycles of the slower clock.
     - reset_clk, reset_hclk, full sign-off run (crossings: each port reset reaches only synchronizer chains)
   * - 15
     - After an underrun or a delay increase the alignment buffer returned a wrong transmit beat.
     - high
     - Availability is decided by beat numbers: only the last 512 written beats are available, and others read as zero. Reception never waits, and late transmit beats still advance the count.
     - delay

Behaviours settled for release 1.0
----------------------------------

Three behaviours that the first specification left open were settled before release, each as a rule of the PIM canceller interface and the model and a directed case of a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - A resynchronization requested with both streams active had no stated outcome for the beats in the input buffers, the pipeline and the alignment buffer.
     - medium
     - Stated as the RTL behaves: receive beats already started finish with the old numbering, later ones pass uncancelled until the next symbol start, nothing is dropped, and transmit beats are discarded until the next ``tx_tuser``. The RTL did not change.
     - alignment (phase with both streams active and beats held in both input buffers)
   * - 17
     - A register write that completes as ``clk`` enters reset could be lost or kept.
     - low
     - Stated: a register write is lost if the reset acts by the fifth ``clk`` edge after its data phase, a sample write by the fourth. The RTL did not change.
     - reset_clk (write placed at the boundary cycle)
   * - 18
     - ``align_lost`` was never reached by a test.
     - low
     - Only the negative limit can be reached. The flag rises one beat after the lead reaches -32768 and again with each further beat until the host resynchronizes.
     - align_lost (535,927 cycles, run by ``make sim`` and ``make signoff``, outside CI and the sign-off's bench)

Review of release 1.1
---------------------

The plan of the receive clipping hold and of its ECO on the release 1.0 layout was reviewed in the same way.
The cycles of finding 19 count from the symbol start S_B, with back-to-back beats.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - The hold setting changes inside a beat. A plan that read the sequencer's shadow ``clip_hold`` directly at the error would see the shadow change at the end of S_B, while the last beat of the previous symbol forms its errors at S_B+5 to S_B+17 and the beat before it forms the error of branch 3 at S_B+1. Set during symbol A, the hold would then apply to the last beats of A, and to one branch of a beat but not to the others.
     - high
     - ``clip_hold`` is copied into the beat descriptor with the other fields of the beat and into the canceller output at ``out_load``, like ``beat_cancel``. This costs two more flops and no stage.
     - modes run, case ``clip_hold_switch``, which writes ``clip_hold`` during a DMRS symbol whose last body beats carry clipped samples, compared with the model on the patched RTL (r22, bench) and on the synthesized and ECO netlists (r22, gatesim)
   * - 20
     - Copying whole cones rebuilds the error adder, unrepaired and over the estimate. The error flops change function, so copying their fan-in cones copies two 27-bit additions, the range checks and the saturation selects, well over the planned 150 cells, and replaces the repaired, routed cells of the error path. Routing the new nets without design or timing repair leaves the status net from the east side to the register file under the north pins unbuffered.
     - medium
     - The netlist patch is made at the register boundary, with the hold term in the synchronous clear, so every release 1.0 gate of the adder stays and equivalence checking proves the result. Design and timing repair run on the new nets with the unchanged cells locked. New scan flops go into hops whose two ends share their leaf net. The cell estimate is redone from the patch.
     - run record r22 (the patch against its estimate, the nets routed again and the slack of the touched paths), and the frozen, equiv and rtl checks of r22

Fold and fresh layout
---------------------

Folding release 1.1 into the sources and laying it out afresh with the flow of release 1.0 found one fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - Synthesis optimised the ``clk`` reset synchronizer across its border and built the ``scan_mode`` select of the reset as NAND2(``rst_n``, not second stage) into OA21(``scan_mode``, second stage). Only the second stage's output masks ``rst_n`` there, and no constant does, so with ``scan_mode`` held low timing still sees ``rst_n`` reach the synchronous reset of 2,565 ``clk`` flops, and the sign-off's crossing check fails in ``func``. The logic is correct and free of glitches, because ``rst_n`` changes the output only together with the second stage, but it is not a structure that case analysis closes. Release 1.0's synthesis had built a select that it closes, from RTL that differs only elsewhere.
     - medium
     - The synthesis script keeps the border of ``pim_reset_sync``, so each select is one gate (AO22 on ``clk``, AOI21 on ``hclk``) whose ``scan_mode`` input blocks ``rst_n`` in ``func``. The RTL did not change, and equivalence checking proves the new netlist equal to the release 1.1 reference netlist.
     - run record r31 (the failure, crossings and record checks) and r32, r33 (crossings passes, excepted endpoints back to those of release 1.0)

Review of release 2.0
---------------------

The plan of the power recovery of release 2.0 was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - The SRAM clock gates break the clock tree hooks. The hooks recorded the net on each SRAM clock pin and hung the pin on the nearest ungated register leaf of the same root. With a gate in the SRAM wrapper that net is the gate's output, which no leaf's root matches, so the tree step stops. Relaxed, the pin lands on a leaf and the gate drives nothing. Left on its gate, the gate adds a level, skew reaches 44 to 88 ps against 80, and the pilot read path loses up to 66 ps of its slack.
     - high
     - The hooks take the gate's clock pin, not the SRAM's, off the tree and hang it on the input net of the nearest ungated leaf buffer, so that the gate takes the place of that buffer. The clock report checks that every SRAM clock pin is driven through its own gate.
     - the first clock tree of release 2.0 (run records r39 and r41: insertion and skew over every register and SRAM pin, pilot read path before and after), and the clock report's gate check with its planted fault ``sram_clock_ungated``
   * - 23
     - Spare cells conflict with the requirements and with the scan scripts. Spare scan flops with tied inputs fail the floorplan check, the chain builder and the shift check, and unused cells break the rule that every cell serves the function.
     - high
     - Release 2.0 has no spare cells. A later change is made as a functional ECO on new cells.
     - the placed and routed design of release 2.0, whose cells outside the function's hierarchy are only tree, repair, port, hold, fill, tap and tie cells (r41)
   * - 24
     - The gate count and the logic goal were off. The 31 groups of the power record included the three MAC multiply stages, which the plan keeps ungated, and with the six gates whose enables start at ports rejected the logic power would have been 19.54 mW, over the 19.0 mW goal.
     - medium
     - 28 gates. The spare entries and the FFT output head take an enable made from registers that covers every load, with their load multiplexer kept, so that only the two input head gates depend on a placed trial.
     - the placed trial of the input head gates (r38), and ``power_mw`` and ``macro_power_mw`` of the sign-off against the two goals (r41, r42)
   * - 25
     - An open gate is not always invisible at the ports. A gate held open in front of a group whose load multiplexer was removed reloads that group on every edge. For the transmit spare, at a delay of 511 under FFT back-pressure, the next beat would overwrite the spare and a receive beat would be cancelled with the wrong transmit terms.
     - low
     - Only gates in front of stages that reload their own held value (basis stages, ``sum_*``, ``narrow_*``), in front of groups that keep their load multiplexer, and in front of SRAMs are power-only. Open-gate mutants elsewhere must be caught by the testbench.
     - the mutant run of release 2.0, with each survivor in gate logic classified by this rule (r37, r41)

Review of release 2.1, the compact derivative
---------------------------------------------

The plan of the compact derivative was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 26
     - A 70% core hides a datapath about 80% full. At a 133 by 187 um core with the present macro arrangement the rows between the alignment SRAM halo and the inner pilot SRAM halo are about 52.6 um wide; with the slice bands at 50% the datapath cells would fill the remaining rows to about 82%, past what the placer spreads at a density of 0.60.
     - high
     - The outline is derived from the fill of the datapath rows outside the bands, at most 65% at placement, with the bands at 75%, and logic may move into the channel and above the pilot SRAMs where placement shows that it helps.
     - the measurement on release 2.0 and the seven placed trials (r43), the specification's derivation from them, and ``make datapath-fill`` on both layouts in CI
   * - 27
     - The derivative departs from the 54% starting utilization. Any core smaller than the default's 31,718 um² is more than 54% full with 17,128 um² of cells and SRAMs, so the floorplan check would fail on the derivative, and resetting its target without saying so would relax a stated target unseen.
     - high
     - The departure is stated in the specification, the README and the integration notes with the derivative's own target (75% +/- 5 points and an aspect ratio of 1.33 to 1.47); the default keeps its 54% +/- 10 points.
     - the floorplan check of each layout on its placed database (CI) and routed database (r44, r45)
   * - 28
     - Pilot SRAMs on both sides save nothing. A pilot SRAM on the west side faces the alignment SRAMs, whose pins face east, so either its back or its pins face an SRAM 4 um away, and without a channel the 128-bit alignment data would cross it.
     - medium
     - Dropped: the macros keep their sides and orientations, and the pilot channel is made as narrow as its rows and their logic allow (14.04 um after trials at 18.9, 10.8 and 8.64 um).
     - the floorplan check's macro places and orientations on the derivative (r44, r45), and the channel trials (r43)
   * - 29
     - The derivative's checks and faults would run on the default's database. The fault scripts and the make targets that they call read or edit ``build/pim_canceller/layout``, so copied into a second configuration they would be planted and caught in the default's database; the derivative's timing models would go unchecked.
     - medium
     - Every layout target and own check follows the make variable ``OUTLINE``, and each fault script takes the layout folder. The derivative's configuration plants the eight layout faults in its own build, and not the RTL faults; its models are compared with flat timing and its hand-off is built in a folder of its own.
     - the derivative's faults check, each layout fault caught on its own database, and its model comparison (r44, r45)
   * - 30
     - CI either misses a broken derivative or overruns. With CI placing only the default, a shared-script change that breaks the derivative lands unseen; repeating the whole CI flow for it takes about 24 minutes.
     - medium
     - CI places both layouts side by side from one synthesis and runs the floorplan, slice, datapath fill and early checks of each, the early runs side by side too.
     - the CI log of the release commit (r45)


Review of release 3.0, the 1.2 GHz speed grade
----------------------------------------------

The plan of the speed grade and of its output buffer was reviewed in the same way.
Its findings 24 to 28 are rows 31 to 35 here, in the same order, because the rows of this document continue the numbering of the earlier reviews.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 31
     - Throughput and power are measured at the wrong clock. The sign-off runs the bench, its throughput figure and the power workload at the ``clk`` period of the design file, which is 941 ps, while the grade's constraints time 833 ps. The grade's throughput would read 66.42 Msample/s and its power would be that of 1.0625 GHz, about 11% under the power at 1.2 GHz, so the power goals would be judged on a figure that is too low.
     - high
     - The grade has a design file of its own, ``design_fast.json``, equal to ``design.json`` except for the ``clk`` period and target of 0.833 ns and the flow settings, so its bench, throughput and workload run at 833 ps. Its goals are ``period_ns`` at most 0.833, ``bench_branch_msps`` at least 75.0, and the power goals of release 2.0 scaled by 1.2/1.0625 (35.0 mW and 21.5 mW). A check script fails on any other difference between the two design files.
     - the design-file check and the grade's bench in CI, and the goals of the grade's sign-off (r48, r49)
   * - 32
     - The pilot read fix falls short and its placement step breaks the slices. The path has 85.3 ps in r41 and needs about 23 ps more at 833 ps. Moving the first DMRS history stage beside the read pins moves slice registers out of their bands, which fails the slice check, and the read edges of the two pilot SRAMs lie about 39 um apart, so no flop sits beside both. The SECDED decoder needs all 39 bits before it corrects one, so its wire from the pins stays.
     - high
     - The DMRS words stay at the east end of their bands, the SRAM clock gates hang no later than the leaf buffers they replaced, and the decoding is placed in the channel on fast cells. Only if the placed grade still shows the path short does the read move one cycle earlier, with a register beside the pins ahead of the decoder. The placed trial at 833 ps met the path (+3.2 ps at global route, r46), so no register was added and the slices stay as they are.
     - the pilot read class of the placed trial (r46), and the slack and slice checks of the sign-off runs (r48, r49)
   * - 33
     - The failing endpoints do not add up. Of the 887 ``clk`` endpoints of r41 under 108 ps, the plan's classes held 576 + 155 + 124 + 5 + 1 = 861, so 26 had no class and no fix.
     - medium
     - The 26 are the output sums, from the MAC accumulators into ``sum_estimate_*``, ``sum_pilot_*`` and ``beat_data``, and join the multiply class. ``make endpoint-classes`` sorts every failing endpoint of a stage database by clock and class, with the output sums as a class of their own, and the grade's first placed trial reports them again.
     - the run record of the placed trial (r46)
   * - 34
     - The lock-step check fails once the output head changes. It compares every output port with release 1.1 at every edge, and the buffer of release 3.0 shows another entry on ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` between transfers, which the stream protocol allows. Each of the twelve runs then fails on ``fft_tdata`` between transfers.
     - medium
     - Stream payloads are compared while both sides have the valid high, and by their transfers in order. The stream valids and readies are compared by their transfers, and the other ports at every edge. An unknown current value against a known reference is a difference under every rule, and a run that compares no edge or no transfer fails.
     - ``make lockstep`` in CI and in the RTL checks of the release run (r49), with the planted fault ``narrow_reads_outside_valid``
   * - 35
     - The 1.0625 GHz layouts cannot stay byte for byte. The output buffer is an RTL change that every layout shares, so the default's netlist and DEF can no longer equal those of r41, nor the derivative's those of r44, and a release run that expects them to would fail.
     - medium
     - The default layout and the compact derivative are laid out again from the release 3.0 RTL and signed off again with ``--record``, which replaces their recorded figures. The derivative keeps its outline unless its datapath fill at placement passes 65%.
     - the three layouts of the release 3.0 RTL (r47), their sign-offs with ``--record`` (r48) and the release run (r49)

Two weaknesses of the locked testbench came to light with release 3.0, and neither was fixed there, because the testbench was locked. Release 3.1 fixes both (rows 36 and 38).
Its ahb run fails at 833 ps on the RTL of release 2.1 as on that of release 3.0, because at a ratio of 3.0012 between the ``hclk`` and ``clk`` periods the clip-race calibration of the STATUS clear cannot settle.
The run passes at 941 ps and 900 ps and fails at 830, 832, 833, 834 and 836 ps.
The grade's configuration therefore lists its ahb bench item, its coverage check and its mutant check as pending, the gate-level simulation of that run at 833 ps is pending as well, and the default's configuration runs coverage and mutants on the same RTL at 941 ps.
A mutant planted by hand, ``rst`` removed from the enable of ``u_entry1_gate``, passes the bench and the four-state check, because its power-up value shows only between transfers, where the stream rules allow any value.

Review of release 3.1, the grade signed off
-------------------------------------------

Release 3.0 left the findings below, and release 3.1 takes up each of them.
From this release the testbench is the project's own, so the first finding is fixed in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 36
     - The clip-race calibration cannot settle at the grade's ratio of the clocks. At 833 ps one ``hclk`` period is 3.0012 ``clk`` periods, so the eight ``hclk`` periods that a clear trial searched lie within 8 ps of one phase. Reaching the phase would not help either, because the ``hclk`` edges that carry ``irq`` follow the write's own edge, so a window of three or more candidate edges never narrows. The block must work at any ratio, an exact integer one included, so the testbench may not rely on the clocks drifting.
     - high
     - The testbench moves ``hclk`` by stretching one low phase, reads each window from the ``hclk`` edges as they came, stretches the low phase after each clear by a step of an eighth of an ``hclk`` period, halves each event window once the train latency is known, and keeps both ``hclk`` edges away from the ``clk`` edges before every race and reset.
     - the ahb run at 941, 900 and 833 ps and at exact ratios of 2, 3 and 4 to 1, and ``status_clip_clear_wins`` caught at 833 ps by its race (r50); the grade's bench, coverage, mutant and gate-level checks (r53, r54)
   * - 37
     - The interface says that each output comes straight from a flop. From release 3.0 ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` come from the entry multiplexer under ``read_pointer``, so they can change in the cycle after a transfer, and a chip that samples them without ``fft_tvalid`` or times them as flop outputs is misled.
     - medium
     - The interface, the specification and the integration notes name the driver of each output port and give the data ports' slack at SS in each layout against the 470 ps budget. The multiplexer stays, because a flop on the data ports would put ``fft_tready`` back on the load enables of 131 bits.
     - the sign-off timing of each layout (r49, and for the grade of release 3.1 r53 and r54)
   * - 38
     - A mutant of the output buffer survives. With ``rst`` taken out of the enable of ``u_entry1_gate``, the second entry keeps its power-up value or a beat from before a ``clk`` reset, which shows on the data ports while ``fft_tvalid`` is low after exactly one transfer, against the rule of the interface, and the testbench never checked that rule.
     - medium
     - The testbench checks the rule at every ``clk`` edge from reset on and after each ``clk`` reset, and the mutant becomes the planted fault ``output_entry1_reset_dropped`` of the default's configuration.
     - the reset_clk run failing on the mutant (r50), and the faults check of the default (r54)
   * - 39
     - ``make power-report`` stops on release 3.0, because its gate list still names the output head and spare gates of release 2.0, so the power of the new buffer and of the grade is not broken down.
     - low
     - The two entry gates are compared with the head and spare gates as one group of 262 flops, and the report runs on the default of release 3.0 against release 2.0 and on the grade against the default.
     - the two reports of run record r51, and the report seen to fail on counts with a flop or a gate taken out
   * - 40
     - Synthesis reports the register-to-port paths of the new multiplexer 105 to 125 ps short. It counts the ports from the clock's source and the registers from its own tree estimate, while placement and sign-off count both from the mean register arrival, so the estimate may draw effort away from the datapath.
     - medium
     - A clock latency given in synthesis makes it count the ports from the registers' clock (``SYNTH_CLOCK_LATENCY``). The grade, synthesized so, fails 1 endpoint at global route in place of 35, but routed and signed off it keeps 4.1 ps less setup slack at SS and takes 0.30 mW more logic power, so no layout adopts it. The default fails none at global route either way.
     - the trial at global route (r52) and the routed grade's sign-off (r53)
   * - 41
     - The flow's power recovery after global route stops with two corners loaded, so no power is recovered there.
     - low
     - None. The step's power report names no corner, which fails with two loaded (STA-0103). With the slow corner alone the step runs and changes no cell on the grade, so the flow keeps the step off.
     - the recovery on the grade's global route database with one corner and with two (r51)

Review of release 3.2
---------------------

The plan of the error power monitor and of its ECO on the three layouts of release 3.1 was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - A close at the sequencer's symbol start loses the last beat's sample. Branch 3's error of the last body beat of a DMRS symbol loads at T+21 and reaches the sum at T+23 or later, while the next symbol's first beat starts about 17 cycles after T at 941 ps, so the symbol is copied with 2,047 samples and the last one goes into the next symbol. FFT back-pressure changes which sample it is, and the output unit's per-beat copy has moved on by then.
     - high
     - Each branch-sample carries its counted flag, branch and symbol-start mark beside its error, and a symbol closes when the first sample of the next symbol's first beat reaches the monitor, after every sample of the closing symbol is summed.
     - cases with FFT back-pressure on the last beats of a DMRS symbol and on the first beat of the next, and with two DMRS symbols in a row, checked against the model in the release 3.2 bench
   * - 43
     - The new addresses change the block with the monitor off. Release 3.1 answers a read of 0x030 with ERROR and release 3.2 with OKAY and zero, and CTRL[8:6] and IRQ_EN[10] now read back, so the block is not exactly release 3.1 with ``errpow_en`` clear, and a lock-step run that touches them fails.
     - medium
     - The plan, the specification and the interface state these exceptions. The lock-step check compares each such access by the rule of the monitor switched off and names it, and a patched case shows that 0x038 still gets ERROR.
     - the lock-step record of release 3.2 (r55) and the patched ahb case
   * - 44
     - The saturation rule is misstated. The 27-bit sum and the 12-bit count first saturate at 4,096 full-scale samples, so a symbol a few beats longer than the reference reaches neither, and planted faults in the saturation logic would survive.
     - medium
     - Saturation starts at 4,096 counted samples. Body beats past the 2048th have a usable reference (sample n mod 2048), so a bench case runs DMRS symbols of 4,095, 4,096 and 4,100 body beats at full-scale error.
     - that case and the planted faults of both saturations

Results
-------

Each finding has a test run or a flow run that covers it, and the table gives what that run showed.
The testbench runs passed on the RTL in the sign-off's bench check and on the synthesized and final netlists in its gate-level check (gatesim, 22 of 22 items), in the whole sign-off run r19.
The align_lost run is not part of the release 1.0 sign-off's bench, and the release 1.0 sign-off ran it in the simulator after the sign-off. Run r20 is the release run of release 1.0, and run r22 the ECO and sign-off of release 1.1, whose bench and gate-level checks ran the patched testbench in the same way. Run r27 signed off release 1.1 again with the cases of its verification closure, in which the ECO configuration's bench holds the align_lost run as its twelfth run.
Runs r32, r33 and r36 signed off the fresh layout of the folded sources, whose bench holds the same twelve runs, in r36 with the cases of run record r35. Runs r41 and r42 signed off release 2.0 with the same testbench and cases. Run r43 placed the trial outlines of the compact derivative of release 2.1, and run r44 signed the derivative off with the same testbench and cases.
Run r46 placed the release 2.1 RTL at 833 ps as the trial of the speed grade of release 3.0. Run r47 lays out the release 3.0 RTL in the three layouts, run r48 signs the three off with ``--record``, and run r49 is the release run. Run r50 tries the testbench of release 3.1 at several ratios of the clocks, run r51 runs the power reports, runs r52 and r53 try the grade's synthesis with its ports timed from the registers' clock, and run r54 is the release run of release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Result
   * - 1
     - The testbench matches the model bit for bit at TAPS 3, 4, 5 and 6 (taps sweep, CI), with the channel taps in the last column.
   * - 2
     - The workload and stalls runs match the model on every output beat with DMRS symbols, back-to-back beats and gaps of one and two cycles (r19, bench).
   * - 3
     - The delay run matches the model at delays of 0 and 511 under back-pressure, and the reset_clk run reads unwritten slots as zero (r19, bench).
   * - 4
     - The pingpong run matches the model with the host late, early and writing the active buffer (r19, bench).
   * - 5
     - The modes run matches the model with writes in mid-symbol and within a beat of a boundary (r19, bench).
   * - 6
     - The reset_clk run reads every coefficient as zero in the first access after the ``clk`` reset, and the sign-off ran every testbench run on the synthesized and the final netlist from three random starts and from all ones, with no failure (r19, gatesim, 22 of 22 items).
   * - 7
     - The saturation run matches the model at full scale, and no basis multiplier is wider than 18x18 in the first synthesis (r01, r19, bench).
   * - 8
     - TAPS 4 gives 46,631 cells in synthesis and 54,407 routed, against the planned 49,000 (r19).
   * - 9
     - The update column's worst stage has 33.9 ps of slack at SS, and the write-back into the coefficient bank 146.3 ps (r19, closure record).
   * - 10
     - With the clock gates in the tree, ``clk`` reaches every register and SRAM clock pin at SS within 232.5 ps of insertion delay and 25.3 ps of skew (135.6 ps and 19.7 ps at FF), against limits of 350 ps and 80 ps (r17, r19).
   * - 11
     - The pilot read path from either SRAM to the DMRS history has 93.8 ps of slack at SS with the correction in the same cycle, so the fallback to the next cycle was not needed (r19, closure record). The figure rests on the SRAMs' typical-only views and is an estimate.
   * - 12
     - On the workload the block draws 44.3 mW at TT, of which the SRAMs draw 22.0 mW including the specified 3 mW and 2 mW a macro. The static drop from the M9 supply pins is 0.76% on VDD and 0.63% on VSS against 3%, so the double count of the SRAM clock power leaves ample margin (r17, r19).
   * - 13
     - The alignment and reset_clk runs match the model with the transmit stream leading and lagging, and after a reset in traffic (r19, bench).
   * - 14
     - The sign-off's crossing check passes on the final netlist: each port reset reaches only the reset synchronizer of its own domain and the two-flop synchronizer of the other (r19, crossings). The reset_clk and reset_hclk runs pass (r19, bench).
   * - 15
     - The delay run matches the model after an underrun and a delay increase (r19, bench).
   * - 16
     - The alignment run matches the model on every output beat across a resynchronization with both streams active (r20, bench). With the patched cases it also matches across a resynchronization with clipped beats in flight under ``clip_hold`` (case ``clip_resync``), with a symbol start in the resynchronization cycle (case ``framing_at_resync``), and with the resynchronization cycle on the alignment read of a beat that the sequencer has just started (case ``resync_while_starting``) (r27, bench and gatesim).
   * - 17
     - The reset_clk run reads the reset value of a register whose write completed at the boundary cycle, and the old SRAM word for a sample write lost the same way (r20, bench). With the patched cases a sample write whose reset acts at the fifth ``clk`` edge may be kept or lost, and every output, coefficient and register is checked with either outcome (case ``sample_write_fifth_edge``, r27, bench and gatesim).
   * - 18
     - The align_lost run sees ``align_lost`` clear at a lead of -32768 and set one beat later, with ``irq``, and normal traffic after the resynchronization (r20, ``make sim`` within ``make signoff``). In the ECO configuration it also holds the lead at -32768 through a cycle with a transmit write and a receive read (case ``meet_at_limit``) and runs the transmit stream after ``align_lost`` without a resynchronization, with undefined output data skipped and every flag checked (cases ``lost_transmit`` and ``lost_read``), in the sign-off's bench and gate-level checks (r27).
   * - 19
     - The modes run matches the model with ``clip_hold`` set in the middle of a DMRS symbol whose last eight body beats are clipped on all four branches and cleared in the middle of the next symbol: the beats before each symbol start keep the old setting on every branch, and the coefficients read back equal the model's (r22, bench and gatesim). The stalls run changes ``clip_hold`` at two symbol starts while the FFT holds ``fft_tready`` low, so that each beat starts and is loaded into the canceller output under back-pressure (case ``clip_back_pressure``), and the alignment run changes it in the two symbols after a resynchronization (case ``clip_resync``) (r27, bench and gatesim). The faults that take the hold straight from CTRL, from the sequencer's shadow rather than its beat copy, or from the sequencer rather than from the output unit's copy (``eco_shadow_bypassed``, ``eco_beat_copy_bypassed``, ``eco_output_copy_bypassed``) fail the bench in the sign-off's faults check (r27), and do so again as ``shadow_bypassed``, ``beat_copy_bypassed`` and ``output_copy_bypassed`` on the folded sources (r31, r33).
   * - 20
     - The netlist patch added 135 cells and repair 117 more, 252 in all against the goal of 270, and no cell of release 1.0 was removed, resized or moved. The hold term entered the error flops' clear at three inputs and no gate of the error adder changed, and the frozen, equiv and rtl checks passed. The error flops keep 103.4 ps of setup slack at SS (103.5 ps before), and the new status net is 9.5 um long, because the output unit's control and the register file sit together at the north end of the datapath (r22).
   * - 21
     - On the fresh layout of the folded sources the crossing check passes, each reset select is one gate (AO22 on ``clk``, AOI21 on ``hclk``), and the excepted endpoints are 8,618 against 13,748 before the fix (r31, r32, r33, crossings and record).
   * - 22
     - The tree step hung each SRAM gate on the net into a leaf buffer of ungated registers, 8.7 to 33.2 um from it, and the clock report found every SRAM clock pin behind its own gate on the ungated tree. Insertion and skew at SS are 252.5 ps and 42.8 ps over registers and SRAM pins, under the aims of 300 ps and 60 ps. The SRAM pins are the latest sinks (244.5 to 252.5 ps against a register mean of 221.6 ps), and the pilot read path keeps 85.3 ps at SS, against 105.7 ps in r32. The planted fault ``sram_clock_ungated`` fails the clock report (r39, r41, final-checks and faults).
   * - 23
     - The routed design of release 2.0 has no spare cells: every cell outside the units of the function is top-level logic of synthesis or a clock tree, repair, port, hold, fill or tap cell, and the power report places every instance in one of these classes or a unit (r41, ``make power-report``).
   * - 24
     - The 28 register gates are built, the two input head gates among them after the placed trial (r38), and the sign-off meets both goals: ``power_mw`` 29.498 mW (at most 31.0) and ``logic_power_mw`` 18.401 mW (at most 19.0) (r41, goals).
   * - 25
     - The default mutant draw on release 2.0 leaves no survivor in gate logic; its survivors 9, 15, 17 and 93 lie in release 1.0 logic, and mutant 24, set aside, is a term that a kept load multiplexer makes redundant outside scan (r37, r41, mutants). Each of the eleven gate enables held at 0 fails the bench (r41, faults).
   * - 26
     - Release 2.0 placed its datapath rows outside the slice bands at 42.8% (5,260 um² of cells) beside bands of 2,487 um² at 50.1%, under the review's estimate of 6,200 um² at 48%. Of seven placed outlines, two placed the datapath over 65% (70.5% and 65.0%), and the chosen one placed it at 64.2% with no overflow beyond one edge with free tracks, 18.6 ps of estimated setup slack and 2,047 hold buffers at global route. The placer moved 660 to 1,410 um² of logic into the channel and the rows above the pilot SRAMs in the smaller cores (r43, datapath fill and stage timing). The routed derivative fills the datapath rows to 67.2% (r44).
   * - 27
     - The floorplan check holds the derivative to 75% +/- 5 points and an aspect ratio of 1.33 to 1.47, and passed at 75.3% placed (CI) and 76.1% routed; the default's check keeps 54% +/- 10 points and passed at 55.2% (r44, r41). The check failed on a derivative's database read with an aspect range of 1.0 to 1.2 and a channel of 18.9 um, and on the default's routed database read with the derivative's settings (die, core and utilization) (r43).
   * - 28
     - The derivative's macros keep their sides and orientations, and its floorplan check finds them at the west corners and the south-east corner of the core with a channel of 14.068 um (r44). The channel trials at 10.8 and 8.64 um raised the congestion at the inner pilot SRAM's pins or the datapath fill past its budget (r43). The planted fault ``compact_pilot_sram_mirrored`` fails the derivative's floorplan check (r44, faults).
   * - 29
     - The derivative's sign-off plants its eight layout faults in ``build/pim_canceller_compact`` and each is caught by the check it targets there, 8 of 8 (r44, faults). Its model comparison covers its own four models (r44, ``make model-compare OUTLINE=compact``), and its hand-off is written to ``build/handoff_compact`` with its manifest (r44).
   * - 30
     - CI placed both layouts side by side from one synthesis and ran the floorplan, slice, datapath fill and early checks of each, the two early runs side by side: 16 of 16 steps on clean clones with an empty HOME, in 17 min 7 s at a85c006 beside the record run of r44, and in 14 min 19 s at 83abf14, the release commit 72181ee with its run record, running alone (r44, r45).
   * - 31
     - The grade's design file equals ``design.json`` except for the ``clk`` period and target of 0.833 ns and the flow settings ``flow/fast.mk``, so its bench, throughput and workload run at 833 ps. Run record r48 gives the grade's ``period_ns``, ``bench_branch_msps``, ``power_mw`` and ``logic_power_mw`` against its goals of 0.833, 75.0, 35.0 mW and 21.5 mW, and CI ran the design-file check and the grade's bench on 15b1fa4, after the release commit (22 of 22 steps passed). The release run r49 repeated the recorded figures (17 of 17 for each layout).
   * - 32
     - With the release 2.1 RTL at 833 ps the pilot read has 13 endpoints within 50 ps at global route, the worst at +3.2 ps, and none failing, with no register ahead of the decoder. Routed, the trial met setup at SS by +6.8 ps and passed the sign-off's slack checks, 42 of 42 (r46). Run record r48 gives the pilot read slack and the slice check of the grade on the release 3.0 RTL.
   * - 33
     - At 941 ps r41 has 887 ``clk`` endpoints within 108 ps: 576 in the multiply stages, 155 in the basis generator, 124 from ``fft_tready``, 26 output sums, 5 on the pilot read (worst 85.3 ps) and 1 on ``write_room``. The netlist synthesized at 833 ps fails 20 endpoints at global route, 15 output sums and 5 MAC accumulators, the worst at -16.9 ps with a total of -152 ps, and has 870 within 50 ps. Routing closed them to +6.8 ps at SS without an RTL change (r46).
   * - 34
     - On the release 3.0 RTL (commit b31657f) 12 of 12 lock-step runs pass against release 1.1, with 132,303 transfers compared in order and 504 bit-edges unknown on both sides, against 3,720 before. The planted fault ``narrow_reads_outside_valid`` fails with "first fft_tdata differs". The release run r49 repeated it in its RTL checks, 12 of 12.
   * - 35
     - Run record r47 gives the three layouts of the release 3.0 RTL with the derivative's datapath fill at placement, run record r48 gives their recorded sign-off figures beside those of r41 and r44, and run record r49 gives the release run against those records.
   * - 36
     - The ahb run passes at 941, 900 and 833 ps with ``hclk`` at 2.5 ns and at exact ratios of 2, 3 and 4 to 1, and each of its six races lands the clear as aimed, one cycle before, in and after the event, twice each. The clear window settled after 2 to 6 of the twelve calibration trains and each event window by the branch's third train. At 5 to 1 it fails, with event windows of two edges. ``status_clip_clear_wins`` fails at 833 ps and at 833 / 2,499 ps on the in-cycle races, where the old testbench failed it at 833 ps only by the unsettled calibration (r50). The grade's sign-off passes bench, coverage, mutants and gate-level simulation at 833 ps in the release run (r54).
   * - 37
     - The data ports' worst setup slack at SS against the 470 ps budget is +144.8 ps in the default, +139.2 ps in the compact derivative and +72.9 ps in the grade, each path from ``read_pointer``, in the sign-off timing of r49, whose layouts r54 repeats byte for byte. The interface, the specification and the integration notes give the driver of each output.
   * - 38
     - The mutant fails the reset_clk run at 941 and 833 ps ("fft data between transfers"), and passed every run of the old testbench at 941 ps (r50). As the planted fault ``output_entry1_reset_dropped`` it fails the bench in the default's faults check of the release run (r54).
   * - 39
     - The report gives 29.583 mW for the default of release 3.0 against 29.498 mW for release 2.0, with the buffer 0.007 mW under the head and spare, and 2.422 mW more for the grade, of which 2.05 to 2.43 mW is the faster clock. It still gives the savings of r41 on release 2.0 against r32, and it failed on counts with a flop of a gate's group or a gate taken out (r51).
   * - 40
     - At global route the grade with its ports timed from the registers' clock failed 1 endpoint at -4.5 ps against 35 at -24.2 ps (r52). Routed, it signed off with +14.1 ps of setup slack at SS and 21.146 mW of logic power, against +18.2 ps and 20.844 mW, so it was not adopted (r53).
   * - 41
     - On the grade's global route database the recovery stopped with STA-0103 with both corners loaded, and with the slow corner alone it swapped no cell, with setup slack at +10.1 ps and power at SS unchanged (r51).
   * - 42
     - The release 3.2 bench checks ERRPOW and ERRPOW_COUNT after every DMRS symbol that closes once a run has enabled the monitor, and its cases hold FFT back-pressure across a close and two DMRS symbols in a row. All twelve runs pass on the patched RTL in Verilator and in the simulator, and the sign-off bench of the ECO configuration passes 16 of 16 items (r56). Faults that close at the wrong sample or drop the mark fail the bench.
   * - 43
     - The lock-step check passes 12 of 12 runs against release 3.1 and names the eight accesses of the ahb run that the rule of the monitor switched off covers (r55). Neither 0x034 nor 0x038 is accessed by an unpatched run, so the patched ahb case covers them.
   * - 44
     - The saturation case reaches 4,095 counted samples without saturation and both saturations at the 4,096th, and the planted faults of either saturation fail the bench.
