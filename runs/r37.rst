r37: release 2.0 RTL, clock gates on rarely loaded registers and on the SRAMs
============================================================================

Run record r34 found most of the block's power where little work is done. The four SRAM views charge 11.44 mW of
clock energy on every edge while each SRAM is enabled in at most 9% of the cycles, and the flops on ``clk`` without a
clock gate draw 7.46 mW, mostly in register groups that load in 5% to 21% of the cycles. That record is the reason
for changing the RTL after its freeze. The change adds 28 register clock gates and one clock gate in each SRAM
wrapper, all through ``pim_clock_gate`` with ``scan_en`` as test enable, and changes no function. The groups, their
enables and their readers are listed in the PIM canceller specification, section Scan and clock gating.

The gates are one for each register group outside the MAC columns whose saving in r34 is 0.05 mW or more: the held
transmit beat and stages 0 to 6 of the basis generator, the head and spare entries of both inputs, the alignment
read data, the shadow settings and the beat descriptor of the sequencer, the sum and narrowing stages, the four
quarters of the assembled beat, the FFT output head and spare, the coefficient read-back word, the command and
response registers of the register file and the two words of the response FIFO. A gated group's load multiplexer
leaves the RTL, except for the input spares and the FFT output head and spare, whose enables are wider signals made
from registers. The enables of the two input head gates start at ``tx_tvalid`` and ``rx_tvalid``, and run record r38
gives the placed trial that kept them.

Checks on the RTL
-----------------

These ran at commit 1500350 and again on every later commit that touched ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Sign-off bench, twelve runs of the locked testbench
     - 16 of 16 items, ``bench_branch_msps`` 66.42
   * - ``make lockstep`` against the release 1.1 RTL of 46bc387
     - 12 of 12 runs, 1,799,460 ``clk`` and 677,325 ``hclk`` edges compared on 11 ports (178 bits) with strict four-state equality, no difference; 3,720 bit-edges unknown on both sides, all before the reset synchronizers act
   * - Coverage
     - 98.5% of lines and 96.8% of branches (bars 90%)
   * - Mutants, default draw
     - 27 of 30 and 19 of 20 in control logic (bars 26 and 14)
   * - Synthesis
     - 45,182 cells and 8,750 flops, against 46,596 cells in r32; 52 clock gates, all instantiated

The first mutant run on the merged RTL caught only 23 of 30, because the sign-off's prover could not model the design
and tried no survivor for equivalence (``Cannot find the model for subcircuit $mem_v2``). The response FIFO's storage
was an array written by two always blocks on two gated clocks, which is no single-clock memory. Each gated word is now
a register of its own (``gated.word[k].storage``), the crossing entry names the new words, and the prover runs again.
An earlier run with only the FIFO, inputs, sequencer and register file gated had caught 24 of 30 for the same reason.

The lock-step check ran on a copy where the narrowing stage loads on ``sum_valid``, one cycle early, and so reads the
sum stage outside its valid. Every run failed::

    FAIL test=workload: 313 differences, first fft_tdata differs at 5532.813 ns on rising hclk

That copy is now the check's planted fault ``narrow_reads_outside_valid``.

Mutant survivors
----------------

No survivor lies in the logic of a gate. The rule of the design review, finding 25, classes a survivor in gate logic
as power-only when the gate stands in front of a stage that reloads its own held value, in front of a group that
keeps its load multiplexer, or in front of an SRAM.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - No.
     - Site
     - Class
   * - 9
     - ``u_tap_history.window[1].since_shift``, bit 1 of the increment stuck at 1
     - release 1.0 logic, as the specification's section Verification gives
   * - 15
     - ``column[1].u_update_column.upd_shifted`` stuck at 0
     - release 1.0 logic, as the specification's section Verification gives
   * - 17
     - ``u_response_fifo.u_rd_pointer_sync.data_out[1]`` stuck at 1
     - release 1.0 logic, as the specification's section Verification gives
   * - 93 (control)
     - ``upd_count`` of the sequencer loses its reset
     - release 1.0 logic, as the specification's section Verification gives
   * - 24, set aside
     - ``push`` stuck at 1 in the FFT spare's load select ``~head_free & push``
     - gate logic: the spare keeps its load multiplexer behind a gate enabled by ``push``, so the term is redundant, and the sign-off set it aside as a change seen only with ``scan_en`` high
   * - 19, set aside
     - pilot SRAM 0 address bit 10 inverted at every access
     - release 1.0 logic, set aside by the sign-off's rule for RAM pins

Planted faults
--------------

A gate whose enable is held at 0 must fail the testbench. Eleven patches under ``tests/faults`` do this, one in
each unit that gained gates and one for an SRAM gate: basis stage 3, the FFT output head and spare, the alignment
read data, both input spares, the response register, a response FIFO word, the sequencer's shadow settings, the
coefficient read-back and alignment SRAM 0. Each failed the bench when applied by hand, the transmit spare in
6 of 16 items and the others in every run. The sign-off's ``faults`` check plants each of them again (run record r41).

Not checked here
----------------

The enable rates of the new gates come from the workload counts of run record r41, not from this record. Timing of
the enables is in run record r38.
