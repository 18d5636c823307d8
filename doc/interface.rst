PIM canceller interface
=======================

The PIM canceller has three AXI4-Stream ports on ``clk`` (transmit in, receive in, output to the FFT), an AHB-Lite slave on ``hclk`` with a level interrupt, two clocks with their resets, and the scan ports.
This document gives what can be seen at these ports and in the registers, fully enough to verify the block from it.
The function behind them is given in the PIM canceller specification.

This document describes release 3.3.
Release 1.1 added the receive clipping hold, with ``clip_hold`` in CTRL[5], ``rx_clipped`` in STATUS[9] and its enable in IRQ_EN[9].
The ports, their timing, the ID value and every other register and behaviour are those of release 1.0, in which these three bits read as zero and ignore writes.
Releases 2.0 and 2.1 changed nothing at the ports.
Release 3.2 adds the error power monitor, with ``errpow_en`` and ``errpow_branch`` in CTRL[8:6], ``errpow_done`` in STATUS[10], its enable in IRQ_EN[10], and the registers ERRPOW and ERRPOW_COUNT (section Error power monitor).
With ``errpow_en`` clear it differs from release 3.1 only in the accesses that section Error power monitor lists.
Release 3.3 keeps a coefficient clear request that misses the shadow of the symbol start at which a pending clear completes, which releases up to 3.2 dropped (section CTRL).
Release 3.0 drives the data ports of the output stream through a multiplexer (section Ports), which changes what they show between transfers (section Output between transfers), and its 1.2 GHz speed grade runs ``clk`` at 833 ps with the same external delays.


Ports
-----

No input reaches an output through logic.
Every output comes straight from a flop except ``fft_tdata``, ``fft_tuser`` and ``fft_tlast``, which from release 3.0 pass one multiplexer after their flops:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Outputs
     - Clock
     - Driven by
   * - ``tx_tready``, ``rx_tready``
     - ``clk``
     - a flop of the input buffer of the stream
   * - ``fft_tvalid``
     - ``clk``
     - a flop of the output buffer
   * - ``fft_tdata``, ``fft_tuser``, ``fft_tlast``
     - ``clk``
     - a multiplexer of the two entries of the output buffer, selected by the read pointer flop
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     - flops of the AHB-Lite slave
   * - ``irq``
     - ``hclk``
     - a flop behind the synchronizer of the ``clk`` level
   * - ``scan_out``
     - both
     - the last flop of each chain, once the chains are stitched

The data ports can change in the cycle after each transfer, as the read pointer moves, whether ``fft_tvalid`` stays high or falls (section Output between transfers).
They keep the budget of the other FFT stream ports.

Budgets are the external delays of the ``func`` mode, counted from the mean clock arrival at the registers.
Inputs are driven by ``BUFx2_ASAP7_75t_L``, the clock inputs by ``BUFx8_ASAP7_75t_L``, and the outputs are loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 7 6 7 7 6 14 37

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Layer
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - M6
     - 941 ps period, 833 ps in the 1.2 GHz grade
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - M6
     - asynchronous
     - reset of the ``clk`` domain, active low, held for at least four cycles of the slower clock
   * - ``hclk``
     - in
     - 1
     -
     - north
     - M5
     - 2.5 ns period
     - AHB-Lite clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - M5
     - asynchronous
     - reset of the ``hclk`` domain, active low, held for at least four cycles of the slower clock
   * - ``tx_tdata``
     - in
     - 128
     - ``clk``
     - west
     - M6
     - in 330 ps
     - transmit beat, four branches of 16-bit I and Q
   * - ``tx_tuser``
     - in
     - 1
     - ``clk``
     - west
     - M6
     - in 330 ps
     - transmit time marker, set on the first beat of a transmit symbol
   * - ``tx_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - M6
     - in 330 ps
     - transmit beat valid
   * - ``tx_tready``
     - out
     - 1
     - ``clk``
     - west
     - M6
     - out 470 ps
     - transmit beat ready
   * - ``rx_tdata``
     - in
     - 128
     - ``clk``
     - west
     - M6
     - in 375 ps
     - receive beat
   * - ``rx_tuser``
     - in
     - 2
     - ``clk``
     - west
     - M6
     - in 375 ps
     - bit 0 cyclic-prefix beat, bit 1 DMRS-symbol beat
   * - ``rx_tlast``
     - in
     - 1
     - ``clk``
     - west
     - M6
     - in 375 ps
     - last beat of a symbol
   * - ``rx_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - M6
     - in 375 ps
     - receive beat valid
   * - ``rx_tready``
     - out
     - 1
     - ``clk``
     - west
     - M6
     - out 470 ps
     - receive beat ready
   * - ``fft_tdata``
     - out
     - 128
     - ``clk``
     - east
     - M6
     - out 470 ps
     - output beat
   * - ``fft_tuser``
     - out
     - 2
     - ``clk``
     - east
     - M6
     - out 470 ps
     - ``rx_tuser`` of the beat
   * - ``fft_tlast``
     - out
     - 1
     - ``clk``
     - east
     - M6
     - out 470 ps
     - ``rx_tlast`` of the beat
   * - ``fft_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - M6
     - out 470 ps
     - output beat valid
   * - ``fft_tready``
     - in
     - 1
     - ``clk``
     - east
     - M6
     - in 470 ps
     - output beat ready
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - north
     - M5
     - in 1.25 ns
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - north
     - M5
     - in 1.25 ns
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - M5
     - in 1.25 ns
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - M5
     - in 1.25 ns
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - north
     - M5
     - in 1.25 ns
     - transfer size, only 2 (32 bits) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - M5
     - in 1.25 ns
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - M5
     - in 1.25 ns
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - M5
     - out 1.25 ns
     - transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - M5
     - out 1.25 ns
     - ERROR when high
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - M5
     - out 1.25 ns
     - read data, valid only in the last cycle of an OKAY read and undefined in every other cycle
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - M5
     - out 1.25 ns
     - interrupt, level, high while an enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - M5
     - ``shift`` mode
     - scan shift enable, also the test enable of the clock gates, low in ``func``
   * - ``scan_mode``
     - in
     - 1
     - both
     - south
     - M5
     - ``shift`` mode
     - bypasses the reset synchronizers, low in ``func``
   * - ``scan_in``
     - in
     - 9
     - both
     - south
     - M5
     - ``shift`` mode
     - chain inputs, bits 0 to 7 on ``clk``, bit 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - south
     - M5
     - ``shift`` mode
     - chain outputs, low until the chains are stitched

HBURST, HPROT and HMASTLOCK are not ports, and all transfers are treated alike whatever their burst type.


Stream interfaces
-----------------

A beat is transferred at a rising edge of ``clk`` at which both TVALID and TREADY are high.
Branch *b* occupies bits 32b+31 to 32b of a beat, with I in the low half and Q in the high half, on all three streams.
Each input feeds a two-entry buffer, and each ready output is a flop that depends only on the state of that buffer.
It is high whenever the buffer will have a free entry in the next cycle.
The block reads an input beat only when it is transferred, and a beat that has not been transferred may change or be withdrawn.
The output stream keeps ``fft_tvalid`` high and the beat unchanged until it is transferred.

Receive and output
~~~~~~~~~~~~~~~~~~

Each receive beat gives one output beat, in the same order, with ``fft_tuser`` and ``fft_tlast`` equal to ``rx_tuser`` and ``rx_tlast`` of that beat.
Nothing is dropped, duplicated or inserted, except that the beats in flight are lost in a reset of ``clk``.
After ``align_lost`` and before the next resynchronization or reset of ``clk``, the data of an output beat can be undefined while the transmit stream runs, as the PIM canceller specification, section Lead, states.
Its ``fft_tuser`` and ``fft_tlast``, the order and timing of the output beats and STATUS stay as given here.
With the pipeline idle and ``fft_tready`` high, ``fft_tvalid`` of the output beat rises at the 34th rising edge of ``clk`` after the edge that transferred the receive beat.
The block starts one receive beat each 16 cycles at most.
With ``fft_tready`` high it sustains 66.4 Mbeat/s at 1062.5 MHz, or 75.0 Mbeat/s in the 1.2 GHz grade, and the receive buffer takes short bursts faster.
``rx_tready`` falls only when both entries of the receive buffer are full, which happens when beats arrive faster than one each 16 cycles or when the FFT holds ``fft_tready`` low and the output buffer and the pipeline are full.

The receive stream must mark symbols with ``rx_tuser[0]`` on each cyclic-prefix beat, ``rx_tuser[1]`` on each beat of a DMRS symbol and ``rx_tlast`` on the last beat of a symbol.
A DMRS symbol has 2048 body beats and at least four cyclic-prefix beats.
Other framing is passed through and flagged as described in the PIM canceller specification, section Symbols and the reference.

Output between transfers
~~~~~~~~~~~~~~~~~~~~~~~~

While ``fft_tvalid`` is high, ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` hold the beat on offer until it is transferred, and ``fft_tvalid`` does not depend on ``fft_tready`` within the cycle.
The sequence of beats and the cycles in which ``fft_tvalid`` rises and falls are the same in every release.
While ``fft_tvalid`` is low the data ports show a value that depends on the release:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Release
     - ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` while ``fft_tvalid`` is low
   * - 1.0 to 2.1
     - the last beat transferred, or zero after a reset
   * - 3.0 and 3.1
     - the entry of the output buffer that the next beat will be written to, by the rule below

From release 3.0 the beats are written into the two entries of the output buffer in turn, and the read pointer steps to the other entry at every transfer.
Every rising ``clk`` edge at which the ``clk`` reset acts, from the first edge with ``rst_n`` low, clears both entries and sets both pointers to the first entry.
A reset of ``hclk`` alone leaves them as they are.
While ``fft_tvalid`` is low the buffer is empty, so the read pointer equals the write pointer.
Let N be the number of beats transferred on the output stream since the ``clk`` reset last acted, with the first beat after it counted as beat 1.
In every cycle with ``fft_tvalid`` low, from the first rising ``clk`` edge with ``rst_n`` low, through the reset and after it:

- while N is 0 or 1, ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` are zero,
- once N is 2 or more, they equal beat N-1, the beat transferred before the last one.

The data ports can change only at a rising ``clk`` edge at which a beat is transferred, ``fft_tvalid`` rises or the ``clk`` reset acts.
After a transfer they show the next beat if ``fft_tvalid`` stays high, and the value of the rule if it falls.
At the edge at which ``fft_tvalid`` rises they show the new beat.
Before the first reset of ``clk`` after power-up, and after a scan shift until the next reset of ``clk``, the entries hold unknown or shifted data and the rule does not apply.

A receiver must therefore sample ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` only in a cycle with ``fft_tvalid`` high, as the AXI4-Stream protocol requires.
From release 3.1 the testbench checks the rule in every run.

Transmit
~~~~~~~~

Transmit beats are numbered from the first beat with ``tx_tuser`` set after a reset or a resynchronization.
Beats before it are accepted and discarded, and ``tx_tuser`` is ignored after it.
``tx_tready`` falls when both entries of the transmit buffer are full.
That happens while the overwrite rule of the PIM canceller specification, section Transmit alignment, holds a beat back, and it can happen for a cycle when a receive read takes the SRAM that the next write needs or a resynchronization is requested.
A transmit beat that is transferred in a cycle is counted for the receive beats transferred in the same cycle or later, unless the overwrite rule holds it back.
The transmit and receive time origins, and the delay between them, are set by the sources, and the block does not stall reception for the transmit stream.


Host interface
--------------

The slave takes a transfer when ``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or SEQ.
IDLE and BUSY transfers get a zero-wait OKAY response.
Only 32-bit transfers at word addresses are legal.
Writes are posted into an eight-entry command FIFO and complete on the bus before they act.
Reads go through the same FIFO and are executed after all earlier writes, and HREADYOUT stays low until the data returns through the response FIFO.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - write, command FIFO not full
     - OKAY with no wait state
   * - write, command FIFO full
     - wait states until an entry frees, then OKAY
   * - read of a register or a reference buffer
     - OKAY after the wait states given in section Latencies
   * - write to a read-only register
     - OKAY, the write is ignored
   * - write of a sample or a ready bit to the active reference buffer
     - OKAY, the write is dropped and ``active_write`` is set
   * - ``ahb_hsize`` other than 2
     - ERROR
   * - ``ahb_haddr[1:0]`` other than 0
     - ERROR
   * - address outside the map (0x038 to 0x0FC, from release 3.2, or 0x030 to 0x0FC in earlier releases, a COEF index j ≥ NCOEF, 0x200 to 0x1FFC, 0x6000 and above)
     - ERROR
   * - any transfer while the ``clk`` domain is in reset, as seen through its synchronizer
     - ERROR
   * - any transfer while the synchronized ``hclk`` reset is asserted, which lasts until the second rising ``hclk`` edge after ``hresetn`` rises
     - ERROR
   * - a write waiting for FIFO room, or a read waiting for its data, when the ``clk`` domain enters reset
     - ERROR

An ERROR takes two cycles: HREADYOUT low with HRESP high, then HREADYOUT high with HRESP high.
The ERROR is decided on the ``hclk`` side, and a refused transfer does not reach the command FIFO.
A write whose data phase completes with OKAY as the ``clk`` domain enters reset is lost, as section Resets states.

Latencies
~~~~~~~~~

The figures below hold with the command FIFO empty and the register file idle.
Each command queued ahead of a transfer adds the time to execute it in the ``clk`` domain: two cycles for a register or sample write (three if a datapath read takes the pilot SRAM), three for a register read and four for a coefficient read.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Latency
   * - end of a write data phase to the register update
     - the 5th rising ``clk`` edge after the end of the data phase, or the 6th if the synchronizer resolves late (3.8 to 5.7 ns)
   * - register or reference-buffer read
     - 6 to 8 wait states
   * - coefficient read
     - 7 to 9 wait states
   * - STATUS bit set, to ``irq``
     - the next rising ``clk`` edge, then the third or fourth rising ``hclk`` edge after it
   * - receive beat whose first clipped sample is in branch *b*, to ``rx_clipped`` set, pipeline idle
     - rising ``clk`` edge 22+4b after the edge that transferred the beat
   * - first beat of the symbol after a measured DMRS symbol, to ERRPOW, ERRPOW_COUNT and ``errpow_done``, pipeline idle
     - rising ``clk`` edge 23 after the edge that transferred the beat

The datapath settings take effect at a symbol boundary, as the PIM canceller specification, section Register writes at a symbol boundary, states.
Seen from the port, and with the command FIFO empty, a write whose data phase ends at least six ``clk`` cycles before the start beat of a symbol is transferred at the RX port takes effect at that symbol.
A write whose data phase ends after the start beat has entered the sequencer takes effect at the next symbol.
A write in between can take effect at either, and both are correct.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of STATUS is set whose bit in IRQ_EN is set.
It is formed in the ``clk`` domain, synchronized into ``hclk`` and registered there, which makes it a level without glitches on ``hclk``.


Register map
------------

Addresses are byte addresses, and the registers are 32 bits wide.
Bits not listed read as zero and are ignored on write.
The registers reset to zero, except where the table gives another value.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:0] 0x5049_4D00 + TAPS (0x5049_4D04 at TAPS = 4)
   * - 0x004
     - CTRL
     - RW
     - [0] ``cancel_en``, [1] ``adapt_dmrs_en``, [2] ``adapt_empty_en``, [3] ``coef_clear``, [4] ``resync``, [5] ``clip_hold`` (release 1.1), [6] ``errpow_en``, [8:7] ``errpow_branch`` (release 3.2)
   * - 0x008
     - DELAY
     - RW
     - [8:0] ``tx_delay`` in beats
   * - 0x00C
     - STEP
     - RW
     - [3:0] ``step3``, [7:4] ``step5``, [11:8] ``step_ch``
   * - 0x010
     - GAIN
     - RW
     - [3:0] ``gain3``, [7:4] ``gain5``
   * - 0x014
     - STATUS
     - W1C
     - [0] ``tx_overrun``, [1] ``tx_underrun``, [2] ``ref_missing``, [3] ``ref_stale``, [4] ``active_write``, [5] ``ecc_corrected``, [6] ``ecc_uncorrectable``, [7] ``rx_framing``, [8] ``align_lost``, [9] ``rx_clipped`` (release 1.1), [10] ``errpow_done`` (release 3.2)
   * - 0x018
     - IRQ_EN
     - RW
     - [10:0] one enable for each STATUS bit ([8:0] in release 1.0, [9:0] in releases 1.1 to 3.1)
   * - 0x01C
     - ECC_MASK
     - RW
     - [6:0] XORed into the stored check bits on each sample write, bit 0 into c0 to bit 5 into c5, bit 6 into p
   * - 0x020
     - REF0
     - RW
     - [31] ready, [15:0] number of the DMRS symbol the reference of buffer 0 is meant for
   * - 0x024
     - REF1
     - RW
     - the same for buffer 1
   * - 0x028
     - REF_STATE
     - RO
     - [0] active buffer (1 after reset), [31:16] ``dmrs_count``
   * - 0x02C
     - COEF_Q
     - RO
     - Q half of the coefficient last read through COEF, sign-extended from 18 bits
   * - 0x030
     - ERRPOW
     - RO
     - [26:0] error energy of the last measured DMRS symbol (release 3.2)
   * - 0x034
     - ERRPOW_COUNT
     - RO
     - [11:0] samples counted in that symbol, [17:16] its branch (release 3.2)
   * - 0x100 + 4·(16b + j)
     - COEF
     - RO
     - I half of coefficient *j* of branch *b*, sign-extended from 18 bits (b = 0 to 3, j = 0 to NCOEF-1)
   * - 0x2000 + 4·n
     - REFBUF0
     - WO
     - sample *n* (0 to 2047) of buffer 0, [15:0] I, [31:16] Q, reads return zero
   * - 0x4000 + 4·n
     - REFBUF1
     - WO
     - the same for buffer 1

The settings in CTRL[2:0], CTRL[8:5], DELAY, STEP and GAIN act through the shadow copies, from the next symbol start.
ECC_MASK, IRQ_EN and the REF registers act at once.

CTRL
~~~~

Writing 1 to ``coef_clear`` requests that all coefficients of all branches be cleared at the next symbol start, and the bit reads 1 until that happens.
Writing 0 to it has no effect.
A request that misses the shadow of the symbol start at which a pending clear completes is kept, so the bit stays set and the clear repeats at the following symbol start with the request's other fields (PIM canceller specification, section Register writes at a symbol boundary).
Writing 1 to ``resync`` resynchronizes the transmit and receive numbering in the cycle after the register update, and the bit reads 0.
The host may request it while both streams carry beats, and the beats in flight are treated as section Requests that meet states.

``clip_hold`` stops the adaptation of a branch on each receive sample that is clipped, as the PIM canceller specification, section Receive clipping hold, describes.
It changes no output sample.
Like CTRL[2:0] it reaches the datapath at the next symbol start, and every branch of every beat of a symbol uses the value of that symbol.

``errpow_en`` and ``errpow_branch`` choose whether the error power monitor measures the DMRS symbols and on which branch, as section Error power monitor describes.
They reach the datapath at the next symbol start, like CTRL[2:0].

STATUS
~~~~~~

The bits are sticky and are cleared by writing 1 to them.
An event in the same cycle as the clear wins, so the bit stays set.
The events are described in the PIM canceller specification: the alignment events in section Transmit alignment, the reference and ECC events in section Symbols and the reference, ``rx_clipped`` in section Receive clipping hold and ``errpow_done`` in section Error power monitor.
``rx_clipped`` is raised whether ``clip_hold`` is set or not, so the host can watch for clipping before it enables the hold.

REF0 and REF1
~~~~~~~~~~~~~

A write with bit 31 set sets the ready bit of the buffer and its number.
A write with bit 31 clear clears the ready bit and keeps the number.
A read returns the ready bit and the last number written.
The block clears the ready bit of a buffer that it leaves at a swap, and of a buffer whose number has passed (``ref_stale``).

COEF and COEF_Q
~~~~~~~~~~~~~~~

A COEF read takes both halves of the coefficient from the coefficient flops in one ``clk`` cycle.
It returns the I half and keeps the Q half for COEF_Q, and a COEF read followed by a COEF_Q read gives one complex coefficient.
The index *j* is that of the PIM canceller specification, section Coefficient placement.


Error power monitor
~~~~~~~~~~~~~~~~~~~

With ``errpow_en`` set, the block sums ``err_i``\ ² + ``err_q``\ ² of the branch ``errpow_branch`` over the body beats of each DMRS symbol that have a usable reference and aligned transmit data, as the PIM canceller specification, section Error power monitor, defines.
When the first beat of the next symbol reaches the canceller output, the sum goes to ERRPOW, the number of samples and the branch go to ERRPOW_COUNT, and ``errpow_done`` is set.
The results of one DMRS symbol are therefore readable from about 23 cycles after the first beat of the next symbol is transferred until the close of the next DMRS symbol, at least 2052 beats later with standard framing.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - ERRPOW, ERRPOW_COUNT and ``errpow_done``
   * - DMRS symbol of 2048 body beats with a reference and aligned data
     - count 2048, the sum of the squares, the branch, ``errpow_done`` set at the close
   * - DMRS symbol without a usable reference (``ref_missing``, ``ref_stale`` or fewer than four cyclic-prefix beats)
     - count 0, sum 0, the branch, ``errpow_done`` set at the close
   * - body beats past the 2048th
     - counted with reference sample n mod 2048, so the count can exceed 2048
   * - 4096 or more counted samples
     - count 4095 and sum 0x7FF_FFFF at the latest from the 4096th full-scale sample on (each saturates on its own)
   * - symbol that is not a DMRS symbol, or whose ``errpow_en`` was clear
     - unchanged, ``errpow_done`` not set by its close
   * - resynchronization within a DMRS symbol
     - the samples before it are counted, the beats after it are unaligned and not counted, and the symbol closes at the next symbol start
   * - reset of ``clk`` within a symbol
     - all cleared at the first edge of the reset, no close for the symbol in progress, and a read in the first transfer executed after the reset returns zero
   * - reset of ``hclk`` alone within a symbol
     - no change, the symbol closes as usual, and a read in the first transfer executed after the reset returns the register

The host reads the pair as one in this order: it clears ``errpow_done``, reads ERRPOW and ERRPOW_COUNT, and reads STATUS.
If ``errpow_done`` is clear in that last read, no close came between the clear and the reads, and the pair belongs to one symbol.
If it is set, a close came in between, the pair may mix two symbols, and the host reads the pair again.
A close lands at most once each 2052 beats with standard framing, so the second reading is consistent.

A register read takes its data from the register in one ``clk`` cycle.
A read executed in the cycle of a close returns the earlier result, and a read in a later cycle the new one.
A STATUS write that clears ``errpow_done`` in the cycle of a close leaves it set, as for the other bits.

``errpow_en`` and ``errpow_branch`` act at a symbol start.
A write near a symbol boundary takes effect at one of the two symbols, by the rule of section Latencies, and the close of a symbol uses the settings of that symbol.
A symbol measured with ``errpow_en`` set closes and reports even when the next symbol runs with ``errpow_en`` clear.
A symbol in which ``errpow_en`` is clear is neither counted nor reported.

With ``errpow_en`` clear since the ``clk`` reset, the block behaves as release 3.1 at every port, except that a transfer to 0x030 or 0x034 gets OKAY (a read returns zero and a write is ignored) where release 3.1 gives ERROR, and that reads of CTRL[8:6] and IRQ_EN[10] return what was written where release 3.1 returns zero.
A transfer to 0x038 still gets ERROR.


Requests that meet
------------------

Pilot SRAMs
~~~~~~~~~~~

The datapath reads one reference sample a beat from the active buffer, and the host writes samples into a buffer through the command FIFO.
If both want the same SRAM in one cycle, the datapath read wins and the host write waits in the register file for the next cycle, with the command FIFO held behind it.
A host write is checked against the buffer that is active after the swap decision of the cycle in which it is taken, and dropped if it targets that buffer.
A datapath read uses the buffer that is active in the cycle of the read.

Ping-pong swap and a host write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a REF0 or REF1 write is taken in the cycle of a swap decision, the decision sees the ready bits and numbers before the write, and the write is applied afterwards.
The write therefore overrides the clearing of a ready bit by that decision.
A write to the buffer that becomes active in that cycle is dropped and sets ``active_write``, and so is a sample write to it.

Active buffer
~~~~~~~~~~~~~

A host write of a sample or of a ready bit to the active buffer is dropped, sets ``active_write`` and gets OKAY on the bus.

Coefficient bank
~~~~~~~~~~~~~~~~

In each cycle the MAC columns read coefficients, and the update columns read and write them.
The MAC read of a coefficient in beat *t* sees the write-back of that coefficient from beat *t*-1, with at least two spare cycles between them.
The update read of a coefficient sees the same value as the MAC read of the same beat, because no write to that coefficient lies between them.
A coefficient clear at a symbol start lands before the first MAC read of that beat.
A host snapshot returns the value held in the coefficient flops in the cycle of the request, with both halves from that cycle.
It includes the write-backs that ended before that cycle.
During adaptation the value is therefore the coefficient after some whole number of updates, and while the block adapts nothing it equals the value of the model.

Alignment SRAMs
~~~~~~~~~~~~~~~

Transmit beat W is written into SRAM W[0], and each receive beat reads one slot.
If a read and a write want the same SRAM in one cycle, the read wins and the write waits one cycle in the TX input buffer.
A read of the slot of transmit beat q returns that beat whenever the availability rule calls it available, because the slot is not overwritten before beat q+512 is written, and zero otherwise.
The order of a write and a read at the SRAM is invisible at the ports, because the beat counts at the read decide availability.

Command FIFO
~~~~~~~~~~~~

Commands are executed in the order of their transfers.
A read returns its data only after all earlier writes have taken effect in the ``clk`` domain, including a sample write that waited for the pilot SRAM.
A read of a register just written returns the new value, except for ``resync``, which reads 0, and the bits that the block itself changes (STATUS events, ``coef_clear`` and the REF ready bits).

Resynchronization and beats in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A resynchronization acts in the ``clk`` cycle after the CTRL update, called the resync cycle here.
A receive beat whose schedule started before the resync cycle (cycle S of the PIM canceller specification, section Pipeline) reads the alignment buffer with the old numbering, even when that read falls in the resync cycle.
It is completed with the old alignment and leaves the pipeline and the output buffer in order, cancelled as before.
A receive beat that starts in the resync cycle or later, such as one waiting in the RX input buffer, is unaligned until the next symbol start, and it passes uncancelled and adapts nothing.
The symbol tracking carries on, so that symbol start is the next receive beat with ``cp`` set after one with ``cp`` clear.
It is not checked for TLAST, unless it starts in the resync cycle itself, in which case it is checked and the symbol start after it is not.
No receive beat is dropped, duplicated or inserted.

No transmit beat is written in the resync cycle.
Transmit beats written before it keep their old numbers and are never read again, because the alignment slots keep their contents but none is available until it is written anew.
A transmit beat still in the TX input buffer, whether the overwrite rule held it back or it had just arrived, is treated as one transferred after the resynchronization.
It is discarded unless ``tx_tuser`` is set, and the first beat with ``tx_tuser`` set becomes transmit beat 0.
A marked beat that is written before the resync cycle is lost with the old numbering, so the transmit source must send its marker after the write has taken effect, for example after a read of CTRL has returned.
The lead starts again from zero, and any ``tx_overrun``, ``tx_underrun`` or ``align_lost`` event already raised stays in STATUS.

Status clear and an event
~~~~~~~~~~~~~~~~~~~~~~~~~

A STATUS write and an event of the same bit in one cycle leave the bit set.
This holds for ``rx_clipped`` and ``errpow_done`` as for the other bits.
Its event comes once for each clipped branch-sample, in the cycle after the output sample of that branch is formed, so the clipped branches of one beat raise it in cycles a multiple of 4 apart.
A clear that lands between two of them leaves the bit set again by the later one.

Register write near a symbol boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write near a symbol boundary takes effect at one of the two symbols, by the rule of section Latencies.
The datapath does not see a setting change inside a beat or inside a symbol.

``clip_hold`` follows the same rule as CTRL[2:0].
The first beat that uses a new value is the start beat of the symbol at which the write takes effect.
The last beats of the symbol before it keep the old value for all four branches, although their errors are formed after the new symbol has started.


Resets
------

``rst_n`` and ``hresetn`` may be asserted at any time, independently of each other and of the clocks.
Each must stay low for at least four cycles of the slower clock (10 ns in ``func``).

Reset of ``clk`` alone
~~~~~~~~~~~~~~~~~~~~~~

From the first ``clk`` edge with ``rst_n`` low, ``tx_tready``, ``rx_tready`` and ``fft_tvalid`` are low, and beats in flight are lost.
The synchronized reset is released at the second rising ``clk`` edge after ``rst_n`` rises, and the ready outputs rise at the third, so the first beat can be transferred at the fourth.
The registers, the coefficients, the histories, the alignment numbering, the ping-pong state and the error power monitor return to their reset values.
The SRAM contents are kept, but all alignment slots become unavailable and both reference buffers become not ready.

A command that has not taken effect when the ``clk`` domain enters reset, at the first rising ``clk`` edge with ``rst_n`` low, is dropped, even if its transfer ended with OKAY.
A write takes effect at the 5th or 6th rising ``clk`` edge after its data phase ends (section Latencies).
A register write is lost if the reset acts at the 5th edge or earlier.
A sample write is lost if the reset acts at the 4th edge or earlier, because the pilot SRAM has no reset and completes a write that is under way at the reset edge.
Every write whose data phase ends after ``rst_n`` falls is therefore lost, and every write takes effect if the reset acts at the 7th edge or later.
A register write that took effect is cleared by the reset, so after the reset every register holds its reset value whatever the timing of the write.
A sample write that took effect stays in the pilot SRAM, and a lost one leaves the old word there.
The host therefore repeats the setup after a reset of ``clk`` and rewrites any sample that it wrote around the reset.

On the AHB port each transfer gets ERROR while the ``clk`` reset is seen through its synchronizer on ``hclk``, that is, each transfer whose address phase is sampled from the third rising ``hclk`` edge after ``rst_n`` falls to the second after it rises, each bound one edge later if the synchronizer resolves late.
A transfer sampled at the first or second edge after the fall is taken.
A read waiting for its data then ends with ERROR, and commands still queued are lost.
``irq`` falls at the third or fourth rising ``hclk`` edge after the first ``clk`` edge with ``rst_n`` low, since STATUS is cleared.
The first transfer after that window is executed normally.

Reset of ``hclk`` alone
~~~~~~~~~~~~~~~~~~~~~~~

While ``hresetn`` is low, and at the first two rising ``hclk`` edges after it rises, every transfer gets ERROR.
Otherwise ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``irq`` low during the reset.
The ``clk`` side stops taking commands, and queued commands and the response of an outstanding read are dropped.
A command that the register file had already taken is completed.
The streams, the datapath, the coefficients and the registers keep running, and STATUS keeps its bits.
``irq`` returns after the reset if an enabled bit is still set.
