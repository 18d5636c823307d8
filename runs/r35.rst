r35: tests for the survivors of the extra mutant draws
======================================================

The sign-off's default draw of 50 mutants leaves the six survivors that the PIM canceller specification, section
Verification, explains. Nine further draws (seeds 2, 3 and 5 to 11) made for the fold (run record r30) left 43 more,
all in release 1.0 logic, and the draw of seed 6 caught only 25 of 30. The testbench is to stay as it is through
release 2.0, so each of them was judged against the RTL, the specification and the PIM canceller interface before
that. A survivor is observable when some stimulus within those documents makes a port output differ in some cycle,
and unobservable otherwise. The observable ones now have directed cases, generated with their expected outputs by
the model, and each of those cases fails on the mutated RTL. No new case fails on the RTL as it stands, so no
disagreement between the RTL and the specification was found, and the RTL did not change.

The testbench gained three kinds of stimulus and two checks:

* ``O`` lines, a transfer to another slave with ``ahb_hsel`` low and NONSEQ, whose data phase can hold ``ahb_hready`` low for some cycles while the next transfer waits in its address phase.
* ``F`` lines, a write that must complete with no wait state because the command FIFO has room for it (at most seven writes after a completed read).
* ``rsthclk`` with a third field of 1, which leaves the bus idle at the first rising ``hclk`` edge after ``hresetn`` rises and expects ERROR for a read sampled at the second.
* After every release of ``rst_n``, ``tx_tready`` and ``rx_tready`` must be low up to the third rising ``clk`` edge and high from it.
* Every cycle of another slave's data phase is checked like an idle cycle (``ahb_hreadyout`` high, ``ahb_hresp`` low).

Classes
-------

In the table, O marks an observable survivor with the case that now catches it, and U an unobservable one with the reason.
Several rows are the same site drawn again.

.. list-table::
   :header-rows: 1
   :widths: 8 34 4 54

   * - Seed, number
     - Site
     - Class
     - Case, or why no port output changes
   * - 1, 6
     - ``column[2].u_mac_column.acc_q[28]`` cleared while it holds
     - U
     - As the specification's table gives.
   * - 1, 10
     - ``window[1].since_shift`` counts wrongly
     - U
     - As the specification's table gives.
   * - 1, 15
     - ``column[1]`` ``upd_shifted`` stuck at 0
     - U
     - As the specification's table gives.
   * - 1, 17
     - response FIFO read pointer bit 1 stuck at 1 on ``clk``
     - U
     - As the specification's table gives.
   * - 1, 93
     - ``u_sequencer.upd_count`` without reset
     - U
     - As the specification's table gives.
   * - 1, 97
     - ``command_addr`` captured without a pop
     - U
     - As the specification's table gives.
   * - 2, 10; 6, 13; 7, 17
     - ``~rst_n`` term of the ``clk`` reset synchronizer inverted or stuck
     - U
     - The term is selected only while ``scan_mode`` is high, and ``scan_mode`` is low in ``func``.
   * - 2, 29
     - ``u_basis.count[3]`` inverted in its increment
     - U
     - The counter is read through ``count[1:0]`` and in the load cycles 0, 4, 8 and 12, where the changed increment gives the same values, so the mutant is equivalent.
   * - 3, 0
     - ``hsel & hready`` stuck at 1 in ``transfer``
     - O
     - ahb, phase shared_bus. Transfers to another slave with ``ahb_hsel`` low, and transfers held under ``ahb_hready`` low by that slave's wait states.
   * - 3, 10
     - command FIFO ``rd_gray`` misses its reset
     - U
     - The pointer still clears in the second cycle of the reset, and the ``hclk`` side sees any change only after its synchronized copy of the same reset, which clears its own pointers and refuses every transfer.
   * - 3, 15
     - ``u_clk_reset_sync.first_stage`` never reset
     - O
     - Ready check after every release of ``rst_n``. With the first stage still high from before, the ready outputs rise at the second edge.
   * - 3, 107
     - ``resp_pop`` while the response FIFO is empty
     - U
     - It changes ``ahb_hrdata`` only in wait states of a read and in an ERROR response, where AHB-Lite and the interface leave the read data undefined.
   * - 3, 110
     - ``ref_ready[1]`` cleared at every swap
     - O
     - pingpong, phase active_write. REF1 read after the swap from buffer 0 to buffer 1.
   * - 5, 7
     - ``column[0]`` ``upd_shifted`` stuck at 0 for ``sel_xi``
     - U
     - A basis history never shifts between the MAC read and the update read of a coefficient, so ``upd_shifted`` of a basis column is 0 in every valid update cycle.
   * - 5, 15; 7, 25
     - ``window[3].since_shift[2]`` stuck at 1
     - U
     - ``recent_shift[3]`` then differs only 4 to 9 cycles after the shift, and the update reads that history 10 to 13 cycles after it, where both give 0.
   * - 5, 24
     - ``branch[2].column[1]`` also cleared with branch 0
     - U
     - The clear sweeps every branch, and branch 2 is still cleared in its own cycle, after every write-back of the previous beat and before its MAC read.
   * - 5, 93; 7, 93
     - command FIFO ``wr_almost_full`` or ``wr_full`` stuck at 0
     - U
     - The register file takes a command each 2 ``clk`` cycles, or 3 when the pilot SRAM is busy (at most once in 16), against one transfer each 2.66 ``clk`` cycles, so the ``hclk`` side never counts 7 entries.
   * - 6, 8
     - ``aligned_now`` stuck at 1 in ``available``
     - O
     - alignment, phase zero_delay_unaligned. With ``tx_delay`` 0 and 20 transmit beats written after a resync, three receive beats before the symbol start must read zero.
   * - 6, 17; 10, 18
     - response FIFO read pointer synchronizer bits
     - U
     - As the specification's table gives for the response FIFO, the full flag changes only while one response waits.
   * - 6, 27
     - reset value of ``ref_age[2].ref_q`` bit 8
     - U
     - The four cyclic-prefix beats of the next DMRS symbol with a reference shift the value out before any body beat, and cyclic-prefix beats neither use the pilot sum nor adapt.
   * - 6, 29
     - reset value of ``shadow_step3`` bit 2
     - U
     - The shadow adaptation enables reset to 0 as well, so no beat before the first shadow load adapts and the step is never used.
   * - 7, 5
     - bit 6 of the shifted ``gi`` sum stuck at 1
     - U
     - Bit 6 lies below the rounding constant at bit 21, so it never changes bits 39 to 22, and the mutant is equivalent.
   * - 7, 31
     - ``ref_rd_addr`` loaded when ``start_line[6]`` is low
     - U
     - The address is used only in the cycle after ``start_line[6]``, and ``beat_ref_addr`` holds the same value in the cycle before it.
   * - 7, 92
     - ``cmd_pop`` while busy
     - U
     - Transfers arrive at most one each ``hclk`` cycle and a sample write waits for the pilot SRAM at most one cycle in 16, so no second command is visible while one is in progress, and a read holds the bus until its data returns.
   * - 7, 98
     - ``mul_valid`` without reset
     - U
     - It follows ``sel_valid``, which the reset clears, so it is clear from the second cycle of any reset, and every reset lasts longer.
   * - 7, 104; 9, 11
     - ``write_done`` without ``hreadyout``, and HRESP of a waiting write at a ``clk`` reset
     - U
     - A write waits only for room in the command FIFO, which the ``func`` clocks never fill, so ``STATE_WRITE`` never holds ``ahb_hreadyout`` low.
   * - 7, 108
     - ``write_ecc_mask`` without ``register_write``
     - O
     - ecc, phase setup. ECC_MASK is written and read twice, and the first read must not write it.
   * - 7, 109
     - command FIFO ``wr_almost_full``, value after ``if (wr_reset)`` stuck at 1
     - O
     - ahb, phase shared_bus, as for 9, 100. Read as a reset value alone it would be unobservable, but the mutant holds the next value of the flag at 1 in every cycle, and the draw shows it caught by the ``F`` writes.
   * - 8, 26
     - saturated ``s4_p4`` constant bit 11
     - U
     - ``p4`` saturates only for the sample (-32768, -32768), and then ``b5`` saturates to -32768 for any ``p4`` above 32768, so the constant never reaches a tap.
   * - 8, 90
     - ``ref_ready[0]`` never cleared by the block
     - O
     - pingpong, phase active_write. REF0 read after the swap from buffer 0 to buffer 1.
   * - 8, 109
     - ``beat_upd_ch`` inverted while it holds
     - U
     - The flop toggles between loads, but ``stage_upd_ch`` takes it 14 cycles after the load, an even count, and loads are at least 16 cycles apart.
   * - 9, 10
     - ``command_done`` without ``~resp_full``
     - U
     - The response FIFO holds at most one response, so it is never full when the register file pushes.
   * - 9, 29
     - ``read_bank`` loaded outside reference reads
     - U
     - ``ref_active`` changes only at a DMRS symbol start, at least eight cycles from any reference read, so the bank latched one cycle early is the same.
   * - 9, 92
     - ``stage_step_ch`` loaded outside ``out_load``
     - O
     - modes, phase step_at_dmrs_end. ``step_ch`` is written in a DMRS symbol whose last beat runs back to back into the next symbol start.
   * - 9, 99
     - ``hreadyout`` stuck at 1 in the ERROR decision
     - U
     - While the slave holds ``ahb_hreadyout`` low it is in its own data phase, so ``ahb_hready`` is low and no transfer is sampled.
   * - 9, 100
     - command FIFO ``wr_almost_full`` stuck at 1
     - O
     - ahb, phase shared_bus. Five back-to-back ``F`` writes after a read.
   * - 10, 1
     - ``branch[1].column[0]`` cleared with every branch
     - U
     - The extra clears fall before its own clear or between its MAC read and its update read, while the word holds zero.
   * - 10, 20
     - ``sample_blocked`` without ``ref_rd_req``
     - U
     - It delays by one cycle only a sample write to the buffer that a swap leaves in that cycle, and that buffer is not read before a later swap. See the note below.
   * - 10, 102
     - ``discard`` also for a marked beat
     - O
     - alignment, phase marker_meets_read. After a resync the marked beat meets the alignment read of a receive beat in its own SRAM.
   * - 11, 14
     - ``u_hclk_reset_sync.first_stage`` stuck at 1
     - O
     - reset_hclk, second reset. A read sampled at the second rising ``hclk`` edge after ``hresetn`` rises must get ERROR.
   * - 11, 18
     - ``clk`` inverted at the clock gate of ``branch[3].column[0]``
     - U
     - The words behind that gate take each clear and write-back half a cycle early, and no reader samples a word in the cycle of its own write. A host snapshot cannot be placed on that cycle, and the interface allows any whole number of updates during adaptation.
   * - 11, 25
     - ``delay_next`` ignores the delay of the current read
     - O
     - alignment, phase limit_step. Transmit held at the overwrite limit while ``tx_delay`` steps from 0 to 1 at a symbol start.
   * - 11, 101
     - ``coef_wait`` inverted
     - U
     - ``coef_rd_valid`` is high only in the second cycle after the pop of a COEF read, and there the inverted flop, which toggles while it holds, reads 1 as the original does.

The FIFO fill of the rows 5, 93 and 7, 93 was also measured: a monitor on a copy of the RTL, not kept, saw at most 4 entries on the ``hclk`` side in eleven runs, against the almost-full level of 7.

Seed 10, number 20 is unobservable in practice rather than proved so.
The commands queued behind the delayed write land one ``clk`` cycle later, which a port shows only if a later write is placed to the cycle against a ``clk`` reset or a symbol start, and the synchronizer decides between the 5th and 6th edge there.

Seed 3, number 107 pointed at a gap in the interface, which did not state what ``ahb_hrdata`` holds outside the last cycle of an OKAY read. Its port table now gives it as undefined there, as AHB-Lite does.

Draw results
------------

The table gives the mutants caught out of 30 over all modules and out of 20 in control logic, before the new cases (the earlier draws on the unchanged sources) and after them.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 30

   * - Seed
     - Before, all
     - Before, control
     - After, all
     - After, control
     - Survivors now caught
   * - 1 (default)
     - 26
     - 18
     - 26
     - 18
     - none
   * - 2
     - 28
     - 20
     - 28
     - 20
     - none
   * - 3
     - 27
     - 18
     - 29
     - 19
     - 0, 15, 110
   * - 5
     - 27
     - 19
     - 27
     - 19
     - none
   * - 6
     - 25 (fails the bar of 26)
     - 20
     - 26
     - 20
     - 8
   * - 7
     - 26
     - 14
     - 26
     - 16
     - 108, 109
   * - 8
     - 29
     - 18
     - 29
     - 19
     - 90
   * - 9
     - 27
     - 17
     - 27
     - 19
     - 92, 100
   * - 10
     - 27
     - 19
     - 27
     - 20
     - 102
   * - 11
     - 27
     - 19
     - 29
     - 19
     - 14, 25

Each draw after the change holds the same mutants as before, because the RTL is unchanged, and every one of them passes, seed 6 included.
The survivors left are exactly the rows marked U in the table above.

Runs
----

The runs below used the sources that the commit adding this record holds, before it was committed.
Each new case was first run on a copy of the RTL with its mutant written in by hand, where it failed, and on the RTL as it stands, where it passed.
The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``signoff run signoff/pim_canceller.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench``
     - PASS for lock, design, bench (16 of 16) and coverage (3 of 3), ``bench_branch_msps`` 66.42
   * - ``signoff run signoff/pim_canceller.toml --only mutants -j 4 --out build/signoff/mutants``
     - PASS, 26 of 30 and 18 of 20
   * - ``signoff run signoff/pim_canceller.toml --only mutants --seed N -j 4 --out build/signoff/mutants_seedN`` for N = 2, 3 and 5 to 11
     - PASS for every seed, as tabled above
   * - ``make cases-check``
     - pass, the committed cases equal the generated ones
   * - ``make model-test``
     - pass, 33 tests
   * - ``make taps-sweep``
     - pass at TAPS 3, 4, 5 and 6
   * - ``make xcheck``
     - XCHECK PASS
   * - ``make sim``
     - all twelve runs pass in the simulator

In the sign-off bench (``build/signoff/bench``) the twelve runs took 5.9 s of simulation, of which align_lost took 3.7 s, against 5.3 s and 3.2 s for the unchanged sources in an earlier run on the same machine, whose load differed.
The alignment run grew from 44,341 to 55,672 ``clk`` cycles, modes from 41,246 to 45,475 and ahb from 20,029 to 20,353, and ecc and pingpong by less than 50 cycles.
Gate-level simulation and the rest of the sign-off ran on the new testbench in run r36.
