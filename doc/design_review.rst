PIM canceller design review
===========================

The plan of the block was reviewed against the requirements before design work started.
The review worked concrete cases through the plan, recomputed its budgets and reported only faults that it could show.
The plan, now the PIM canceller specification, has been corrected for every accepted finding.
The table gives each finding with its failing case, its severity, the fix or the reason for none, and the test or run that covers it.

Test runs are named as in the testbench (workload, stalls, reset_clk, reset_hclk, pingpong, delay, saturation, ecc, modes, ahb, alignment).
The taps sweep runs the testbench against the model at every TAPS from 3 to 6.
The flow runs are the first synthesis, the placement timing run, the clock tree run and the full sign-off run.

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

Results of the first full pass
------------------------------

The first whole sign-off run (r17 in the run records) gives these results for the findings that it covers.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Result
   * - 6
     - The reset_clk run reads every coefficient as zero in the first access after the ``clk`` reset, and the sign-off ran every testbench run on the synthesized and the final netlist from three random starts and from all ones, with no failure (gatesim, 22 of 22 items).
   * - 10
     - With the clock gates in the tree, ``clk`` reaches every register and SRAM clock pin at SS within 232.5 ps of insertion delay and 25.3 ps of skew (135.6 ps and 19.7 ps at FF), against limits of 350 ps and 80 ps.
   * - 12
     - On the workload the block draws 44.3 mW at TT, of which the SRAMs draw 22.0 mW including the specified 3 mW and 2 mW a macro. The static drop from the M9 supply pins is 0.76% on VDD and 0.63% on VSS against 3%, so the double count of the SRAM clock power leaves ample margin.
   * - 14
     - The sign-off's crossing check passes on the final netlist: each port reset reaches only the reset synchronizer of its own domain and the two-flop synchronizer of the other.
