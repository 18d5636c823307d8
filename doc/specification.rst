PIM canceller specification
===========================

The PIM canceller (``pim_canceller``) removes uplink passive intermodulation from the four receive branches of a 4T4R FDD radio unit.
It sits between the receive DFE and the FFT.
For each receive sample it forms an estimate of the PIM from the delayed transmit samples of the same branch and subtracts it.
During DMRS symbols the block also removes the known pilot, filtered by a channel estimate of the branch, from the error, and adapts the PIM and channel coefficients together, so that adaptation runs during live traffic.
From release 1.1 the host can also hold the adaptation of a branch on receive samples at full scale, as section Receive clipping hold describes.
Release 1.1 was made as a functional ECO of the signed-off layout of release 1.0, and every behaviour that names no release is the same in both. The sources hold the function of release 1.1 (section Releases).

The block is a flat ASAP7 hard macro of about 49,000 cells and four SRAMs, built for 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C).
From release 3.0 it also comes as a speed grade at 1.2 GHz (833 ps), given in section "The 1.2 GHz speed grade".
The level, the top module and the sign-off configuration share the name ``pim_canceller``.
There are no hardened partitions, because a partition would add abstract views, flat timing and a split IR budget without a gain in timing or run time.

The ports, the register map and the outcome of requests that meet on one resource are given in the PIM canceller interface.


Function and data flow
----------------------

A beat carries one sample time of all four branches.
Branch *b* occupies bits 32b+31 to 32b, with I in bits 32b+15 to 32b and Q in bits 32b+31 to 32b+16.
The transmit, receive and output streams use the same layout.

Transmit beats are registered at the input, numbered, and written into the alignment buffer.
For each receive beat the alignment buffer returns the transmit beat that lies ``tx_delay`` beats behind it.
The basis generator forms the third-order and fifth-order PIM terms of each branch from that transmit sample, and the tap histories keep the newest terms of each branch beside the newest samples of the DMRS reference.
The MAC columns multiply the coefficients of a branch by its taps and form the PIM estimate and the pilot term.
The output stage subtracts the narrowed PIM estimate from the receive sample, sends the result to the FFT and forms the error.
The update columns then adapt the coefficients of the branch from the error and the same taps.
The host writes the reference of each DMRS symbol into the pilot buffer over AHB-Lite.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Function
   * - TX input
     - ``pim_tx_input``
     - Two-entry input buffer of the transmit stream.
   * - alignment buffer
     - ``pim_align_buffer``
     - Two 256x128 SRAMs used as one circular buffer of 512 beats. Numbers the transmit and receive beats, applies the availability and overwrite rules and counts the lead.
   * - basis generator
     - ``pim_basis``
     - Forms x·\|x\|² and x·\|x\|⁴ of one branch every four cycles, with a gain shift for each order.
   * - tap history
     - ``pim_tap_history``
     - Per branch, TAPS+1 ages of each PIM term. Shared by all branches, five ages of the DMRS reference.
   * - coefficient bank
     - ``pim_coefficient_bank``
     - Per branch, 2·TAPS PIM coefficients and four channel coefficients, complex and 18-bit, in flops.
   * - MAC columns
     - ``pim_mac_column``
     - COLUMNS complex multiply-accumulate columns, 18x16 into 40-bit accumulators, shared by the branches.
   * - canceller output
     - ``pim_output``
     - Narrows the PIM estimate, subtracts it from the receive sample, forms the error and assembles the output beat. Hands each beat to a two-entry output buffer, whose entries are written in turn and read under a pointer from release 3.0. From release 1.1 it also flags clipped receive samples.
   * - update columns
     - ``pim_update_column``
     - COLUMNS columns that form e·conj(x), shift by the step of the term, narrow and add into the coefficient.
   * - sequencer
     - ``pim_sequencer``
     - The beat schedule, receive acceptance, symbol tracking, the shadow configuration and the reference index.
   * - RX input
     - ``pim_rx_input``
     - Two-entry input buffer of the receive stream with its TUSER and TLAST.
   * - pilot buffer
     - ``pim_pilot_buffer``
     - Two 2048x39 SRAMs as ping-pong reference buffers, with SECDED encoding on write and correction on read.
   * - host interface
     - ``pim_ahb_slave``, ``pim_async_fifo``, ``pim_registers``
     - AHB-Lite slave on ``hclk``, command and response FIFOs into the ``clk`` domain, and the register file.
   * - wrappers
     - ``pim_sram_256x128``, ``pim_sram_2048x39``, ``pim_clock_gate``, ``pim_sync``, ``pim_reset_sync``
     - The SRAMs, clock gates and synchronizers are instantiated through these.

TAPS is the number of memory taps of each PIM term.
It is a parameter of the top module, planned at 4 and legal from 3 to 6, and it is set once from the first synthesis.
The channel estimate always has four taps, and a branch has NCOEF = 2·TAPS+4 coefficients.
The number of MAC columns, and of update columns, is COLUMNS = ceil(TAPS/2)+1.


Beat schedule
-------------

A beat takes 16 cycles, as four slots of four cycles, one slot for each branch in the order 0 to 3.
In cycle *k* of the slot of branch *b*, column *c* multiplies the coefficient of branch *b* held in slot *k* of column *c* by its tap.
All four branches of a beat therefore pass through the MAC columns in 16 cycles, and the next beat can start in the cycle after.

The MAC column has four stages: operand select, two multiply stages, and accumulate.
The update column has four stages: operand select, multiply, shift with rounding and saturation, and add with saturation into the coefficient flop.
The update reads the coefficient in its third stage, which gives the same value as a read in the first, because no write to that coefficient lies between them.
The step shift is chosen for each slot, since a column can hold coefficients of two terms.

The cycles below count from the first cycle of the slot of a branch, for the coefficient in slot *k* (0 to 3) of its column.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycle
   * - MAC operand select (coefficient and tap read)
     - k
   * - MAC multiply, first and second stage
     - k+1, k+2
   * - accumulate
     - k+3
   * - last product of the branch accumulated
     - 6
   * - PIM sum and pilot sum formed
     - 7
   * - PIM estimate narrowed, subtracted from the receive sample, output narrowed
     - 8
   * - receive sample tested for clipping, clip flag registered (release 1.1)
     - 8
   * - error formed and narrowed, or cleared by the clip hold (release 1.1)
     - 9
   * - update operand select (tap and error read)
     - 10+k
   * - update multiply
     - 11+k
   * - update shift, rounding and saturation, coefficient read
     - 12+k
   * - add with saturation, write-back at the end of the cycle
     - 13+k
   * - next MAC read of the same coefficient
     - 16+k

The update of branch *b* therefore runs while the MAC columns already read the next beat for the earlier branches.
Seen from the start of a beat, branch *b* reads its coefficients at cycles 4b to 4b+3 and writes them back at the end of cycles 4b+13 to 4b+16.

Each tap history shifts once a beat, before the first MAC read of the beat that uses it.
The basis history of a branch shifts when the basis generator delivers the new terms of that branch, and the shared DMRS history shifts before the first MAC read of the beat.
The MAC reads ages 0 to TAPS-1 of the basis histories and ages 0 to 3 of the DMRS history.
An update read must use the same sample as the MAC read of the same coefficient, and it therefore adds to the age the number of shifts of that history since that MAC read.
This offset is 0 or 1 and is decided for each read cycle, not once for an update.
For example, with back-to-back beats the DMRS history shifts between cycles 15 and 16 of the beat.
The update of branch 0 then reads it at cycles 10 to 13 with an offset of 0, branch 1 at cycles 14 to 17 with 0 for the first two reads and 1 for the last two, and branches 2 and 3 at cycles 18 to 25 with 1.
A gap of one or more cycles between beats moves the boundary, and the offset follows it.
The basis history of a branch shifts at the end of the cycle before the slot of that branch, at least two cycles after the last update read of the branch in the previous beat, so in this schedule only the DMRS history is ever read with an offset of 1.
An update read is at most one shift behind, because a history shifts at most once in 16 cycles and the update read of a coefficient follows its MAC read by ten cycles.
The histories hold TAPS+1 ages of each PIM term and five ages of the DMRS reference for this reason.


Update loop
-----------

An update must take effect on the next sample of the same branch.
The next MAC read of a coefficient is 16 cycles after the previous one, so the read of a coefficient by the MAC and its write-back must lie within 16 cycles.
In the schedule above the write-back ends with cycle 13+k, 14 cycles after the MAC read at *k*, which leaves two spare cycles before the read at 16+k.
No stage may be added to this loop unless another is removed.
The clip hold of release 1.1 therefore acts through the synchronous clear of the error flops in cycle 9, beside the reset.
It adds no gate between the error adder and the error flops, and the loop keeps its 16-cycle bound and its two spare cycles.

When beats are not back to back the next read comes later and the loop has more margin.
The result of the pipelined loop is identical to a sequential model that, for each beat and each branch in turn, forms the estimate, the output and the error, and then updates all coefficients of that branch.


Pipeline
--------

The sequencer starts the schedule of a receive beat in cycle S, when the beat is at the head of the RX input buffer, 16 cycles or more have passed since the previous start, and fewer than three beats are between their start and their transfer at the output.
The table gives the later steps of that beat, counted from S.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycle
   * - alignment buffer read requested
     - S+1
   * - transmit beat returned (two-cycle read), basis generator started
     - S+3
   * - ``clip_hold`` copied from the shadow into the beat descriptor of the sequencer (release 1.1)
     - end of S+3
   * - reference sample read from the pilot SRAM
     - S+10
   * - DMRS history shifted (at the end of the cycle)
     - S+11
   * - basis terms of branch *b* delivered, its history shifted (eight stages)
     - S+11+4b
   * - slot of branch *b* starts (MAC read of slot 0)
     - S+12+4b
   * - beat loaded into the canceller output, with its ``clip_hold`` (release 1.1)
     - end of S+18
   * - output sample of branch *b* formed
     - S+20+4b
   * - clip flag of branch *b* applied to its error and, if set, to STATUS[9] at the end of the cycle (release 1.1)
     - S+21+4b
   * - last update write-back of branch *b*
     - end of S+28+4b
   * - output beat valid at the port
     - S+34

With the pipeline idle, S is the cycle after the receive beat is transferred, and the output beat is valid 34 cycles after the receive beat was transferred.
Three beats in flight cover the 34 cycles at one start each 16 cycles, and the two-entry output buffer takes the beats that the FFT holds back.

Each copy of ``clip_hold`` holds for all four branches of its beat.
With back-to-back beats the sequencer loads the descriptor of the next beat at the end of S+19, after this beat has left it at S+18, and the canceller output loads the next beat at the end of S+34, after the last error of this beat at S+33.


Coefficient placement
---------------------

Coefficient *j* of a branch is numbered as follows: *j* = 0 to TAPS-1 are the third-order coefficients for ages 0 to TAPS-1, *j* = TAPS to 2·TAPS-1 the fifth-order coefficients for ages 0 to TAPS-1, and *j* = 2·TAPS to 2·TAPS+3 the channel coefficients for taps 0 to 3.
The same index is used by the host read-back.

PIM coefficient *j* sits in column floor(j/4), slot j mod 4.
Slots past 2·TAPS in the PIM columns hold a constant zero and have no flops.
Channel tap *k* always sits in the last column, slot *k*.
The PIM and pilot sums therefore keep separate accumulators at any TAPS.

In the table, T3 and T5 name the third-order and fifth-order coefficients with their age, H the channel taps and 0 a zero slot.

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 20 20 18

   * - TAPS
     - COLUMNS
     - Column 0, slots 0 to 3
     - Column 1
     - Column 2
     - Column 3
   * - 3
     - 3
     - T3.0 T3.1 T3.2 T5.0
     - T5.1 T5.2 0 0
     - H0 H1 H2 H3
     -
   * - 4
     - 3
     - T3.0 T3.1 T3.2 T3.3
     - T5.0 T5.1 T5.2 T5.3
     - H0 H1 H2 H3
     -
   * - 5
     - 4
     - T3.0 T3.1 T3.2 T3.3
     - T3.4 T5.0 T5.1 T5.2
     - T5.3 T5.4 0 0
     - H0 H1 H2 H3
   * - 6
     - 4
     - T3.0 T3.1 T3.2 T3.3
     - T3.4 T3.5 T5.0 T5.1
     - T5.2 T5.3 T5.4 T5.5
     - H0 H1 H2 H3

The step of a PIM slot is ``step3`` for *j* < TAPS and ``step5`` otherwise, and the step of a channel slot is ``step_ch``.


Arithmetic
----------

All values are two's complement unless stated unsigned.
Each narrowing rounds half up and then saturates to the target width.
With ``rs(v, s)`` for a right shift with rounding, ``sat_N`` for saturation to N bits signed and ``satu_N`` to N bits unsigned::

   rs(v, s)   = floor((v + 2^(s-1)) / 2^s)     for s >= 1,   rs(v, 0) = v
   sat_N(v)   = min(max(v, -2^(N-1)), 2^(N-1) - 1)
   satu_N(v)  = min(max(v, 0), 2^N - 1)

The shift is arithmetic, and a negative value exactly half-way rounds towards plus infinity.
A complex operation applies ``rs`` and ``sat`` to each component.

Basis terms
~~~~~~~~~~~

For the transmit sample x = (xi, xq) of a branch, with the gain shifts g3 = ``gain3`` and g5 = ``gain5`` (0 to 15)::

   m2 = xi*xi + xq*xq
   p2 = satu_17(rs(m2, 15))
   m4 = p2*p2
   p4 = satu_17(rs(m4, 15))
   b3 = sat_16(rs(x * p2 * 2^g3, 15))
   b5 = sat_16(rs(x * p4 * 2^g5, 15))

\|x\|² and \|x\|⁴ are narrowed to 17 bits unsigned before they multiply x, so no multiplier in the basis generator is wider than 18x18.
A transmit sample that is not available is zero, and so are its terms.

Estimate and output
~~~~~~~~~~~~~~~~~~~

A coefficient c = (ci, cq) is 18 bits per component, and the product with a tap x is exact::

   c*x = (ci*xi - cq*xq, ci*xq + cq*xi)

For branch *b*, with X_j the basis tap of coefficient *j* (``b3`` at age *j* for *j* < TAPS, ``b5`` at age *j*-TAPS otherwise) and R_k the DMRS history at age *k*::

   acc_pim   = sum over j = 0 .. 2*TAPS-1 of C[b][j] * X_j
   acc_pilot = sum over k = 0 .. 3 of H[b][k] * R_k
   e16       = sat_16(rs(acc_pim, 15))
   canc      = sat_16(y - e16)
   out       = canc  if cancel_en and aligned_rx,  else y

Both accumulators are 40 bits per component and cannot overflow at any TAPS.
``y`` is the receive sample of the branch and ``out`` the output sample.

Error and update
~~~~~~~~~~~~~~~~

::

   d    = canc * 2^15 - (pilot_on ? acc_pilot : 0)
   hold = clip_hold and clipped(y)
   err  = hold ? 0 : sat_8(rs(d, 23))
   g    = err * conj(x) = (ei*xi + eq*xq, eq*xi - ei*xq)     with err = (ei, eq)
   u    = sat_18(rs(g, 7 + s))
   c'   = sat_18(c + u)

Here ``x`` is the tap that the MAC multiplied by the coefficient ``c`` in this beat, and ``s`` is the step of its slot (0 to 15).
The error is formed from ``canc`` whether or not cancellation is enabled.

``hold`` belongs to release 1.1 and is always false in release 1.0.
``clip_hold`` is the value that the beat carries, and ``clipped(y)`` is true when ``y`` is clipped by the rule of section Receive clipping hold.
With ``hold`` true both halves of ``err`` are zero, so ``u`` is zero and every coefficient of the branch, PIM and channel, keeps its value on that sample.
``canc`` and ``out`` do not depend on ``hold``.

Binary points
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 42

   * - Quantity
     - Width
     - Fraction bits
     - Range and narrowing
   * - x, y, R (samples, reference)
     - 16
     - 15
     - [-1, 1)
   * - m2
     - 32 unsigned
     - 30
     - [0, 2], exact
   * - p2 (\|x\|²)
     - 17 unsigned
     - 15
     - narrowed, never saturates
   * - m4
     - 33 unsigned
     - 30
     - exact
   * - p4 (\|x\|⁴)
     - 17 unsigned
     - 15
     - narrowed, saturates only at p2 = 2.0
   * - b3, b5 (basis terms)
     - 16
     - 15
     - narrowed after the gain shift, [-1, 1)
   * - C, H (coefficients)
     - 18
     - 15
     - [-4, 4), saturated after the add
   * - product c*x
     - 34
     - 30
     - exact
   * - acc_pim, acc_pilot
     - 40
     - 30
     - exact
   * - e16 (PIM estimate)
     - 16
     - 15
     - narrowed before the subtraction
   * - canc, out
     - 16
     - 15
     - saturated after the subtraction
   * - d
     - 40
     - 30
     - exact
   * - err
     - 8
     - 7
     - narrowed, [-1, 1)
   * - g
     - 25
     - 22
     - exact
   * - u (update)
     - 18
     - 15
     - narrowed after the step shift, weighted by 2^-s, never saturates

The narrowing points are therefore p2, p4, b3 and b5, e16, canc, err, u and the coefficient after the add.
The model follows these formulas bit for bit, and so must the RTL.


Symbols and the reference
-------------------------

Symbol tracking
~~~~~~~~~~~~~~~

Receive TUSER bit 0 (``cp``) flags beats of a cyclic prefix and bit 1 (``dmrs``) flags beats of a DMRS symbol.
TLAST marks the last beat of a symbol and is passed to the output with the beat.
A symbol starts at an accepted receive beat with ``cp`` set whose previous accepted beat had ``cp`` clear.
After a reset the previous beat counts as one with ``cp`` clear.
The DMRS flag of the symbol is the ``dmrs`` flag of its first beat.
Within a symbol the cyclic-prefix beats are numbered c = 0, 1, 2 and so on, and the body beats n = 0, 1, 2 and so on.

At a symbol start, before its first beat is processed, the following happens in this order:

#. If a coefficient clear is pending, all coefficients of all branches become zero and the pending bit clears.
#. The shadow configuration is loaded from the registers (``cancel_en``, ``adapt_dmrs_en``, ``adapt_empty_en``, ``step3``, ``step5``, ``step_ch``, ``gain3``, ``gain5`` and ``tx_delay``, from release 1.1 ``clip_hold`` and from release 3.2 ``errpow_en`` and ``errpow_branch``).
#. If the symbol is a DMRS symbol, it gets the number N = ``dmrs_count``, the count increments (16 bits, wrapping), and the ping-pong decision below is taken.

The shadow values travel with each beat through the MAC and update pipelines, so a register write cannot change the datapath inside a beat.

A receive framing error (``rx_framing``) is flagged at a symbol start whose previous beat did not have TLAST set, except for the first symbol after a reset or a resynchronization.
It is also flagged for a DMRS symbol with fewer than four cyclic-prefix beats, and that symbol is treated as one without a reference.

Adaptation
~~~~~~~~~~

A beat is processed with the following flags, where ``aligned_rx`` is described in section Transmit alignment and ``ref_ok`` in section Ping-pong buffers::

   pilot_on = dmrs symbol and body beat and ref_ok
   upd_pim  = aligned_rx and body beat and
              ((dmrs symbol and ref_ok and adapt_dmrs_en) or (not dmrs symbol and adapt_empty_en))
   upd_ch   = aligned_rx and body beat and dmrs symbol and ref_ok and adapt_dmrs_en

Cyclic-prefix beats are cancelled but never adapt.
Outside DMRS symbols the PIM coefficients adapt only where the host enables it for symbols that it knows to be empty, and the channel coefficients hold.
A DMRS symbol without a usable reference is cancelled without adaptation.

Ping-pong buffers
~~~~~~~~~~~~~~~~~

Each pilot buffer holds the 2048 samples of one symbol without its cyclic prefix, one sample a word.
The host writes a reference into the idle buffer, then sets the ready bit of that buffer together with the number of the DMRS symbol the reference is meant for.
After a reset, buffer 1 is active, both ready bits are clear and ``dmrs_count`` is zero, and the reference of DMRS symbol 0 therefore goes into buffer 0.

At the start of DMRS symbol N, with *o* the buffer that is not active:

* If *o* is ready and its number equals N, *o* becomes active, the ready bit of the buffer left behind clears and ``ref_ok`` is set for the symbol.
* Otherwise ``ref_ok`` is clear for the symbol and ``ref_missing`` is flagged. If *o* is ready and its number has passed, that is (N - number) mod 2^16 lies in 1 to 32767, the ready bit of *o* also clears and ``ref_stale`` is flagged. A number still ahead of N stays ready.

A late reference is therefore not used for a later symbol.
A host write into the active buffer, of a sample or of its ready bit, is dropped and flags ``active_write``.
The order of a swap against a host write in the same cycle is given in the PIM canceller interface, section Requests that meet.

DMRS history
~~~~~~~~~~~~

The DMRS history is shared by all branches and shifts only in DMRS symbols, once a beat, before the MAC reads of the beat.
In cyclic-prefix beats c = 0 to 3 it takes reference sample 2044+c, and in body beat *n* it takes sample n mod 2048.
The first body sample therefore sees samples 2047, 2046 and 2045 behind it, which are the samples that the cyclic prefix repeats.
Cyclic-prefix beats from c = 4 on do not shift it, and outside DMRS symbols it holds.
The datapath reads one reference sample a beat from the active buffer, and only in a DMRS symbol with ``ref_ok`` set.
In a DMRS symbol without a usable reference the history holds, which changes no output, because the next DMRS symbol with a reference replaces all four ages in its cyclic prefix before its first body beat.
The body beats of a symbol with fewer than four cyclic-prefix beats do not read the reference.

The basis histories of each branch shift once for each processed receive beat, cyclic prefix or body, aligned or not, with the terms of the transmit sample of that beat as age 0.

Error correction
~~~~~~~~~~~~~~~~

A pilot word holds the I sample in bits 15 to 0, the Q sample in bits 31 to 16 and seven check bits in bits 38 to 32.
The code is a Hamming code over code positions 1 to 38 with an overall parity bit.
Check bit c_k (k = 0 to 5) sits at position 2^k, and data bits d0 to d31 fill the remaining positions 3, 5, 6, 7, 9 and so on up to 38, in increasing order.
Check bit c_k is the XOR of the data bits whose position has bit *k* set, and ``p`` is the XOR of all 38 code bits.
The stored bits 38 to 32 are {p, c5, c4, c3, c2, c1, c0}, each XORed on write with the matching bit of ``ECC_MASK`` (bit 0 with c0, bit 6 with p).

On a read the syndrome *s* is the XOR of the positions of all set code bits, and the parity is the XOR of all 39 bits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome and parity
     - Outcome
   * - s = 0, parity 0
     - clean
   * - parity 1, s at a data position
     - that data bit is corrected, ``ecc_corrected`` is flagged
   * - parity 1, s = 0 or at a check position
     - the error was in a check bit or in p, data used as read, ``ecc_corrected`` is flagged
   * - parity 1, s above 38
     - data used as read, ``ecc_uncorrectable`` is flagged
   * - s ≠ 0, parity 0
     - data used as read, ``ecc_uncorrectable`` is flagged

Only datapath reads check the code, and the ECC flags therefore come only from DMRS symbols with a usable reference.
A buffer must be written in full before it is marked ready, because the SRAM contents survive a reset and are undefined at power-up.


Transmit alignment
------------------

The block numbers the beats of each stream from a marked start, because the transmit and receive streams have no common time origin.
After a reset, and from the cycle after the CTRL update when the host requests a resynchronization, both streams are unstarted, the transmit count W is zero and all slots of the alignment buffer become unavailable.
Receive beats whose schedule started before that cycle keep the old alignment, and every later beat of either stream follows the new numbering, as the PIM canceller interface, section Requests that meet, states for the beats in flight.

Transmit numbering
~~~~~~~~~~~~~~~~~~

While the transmit stream is unstarted, accepted transmit beats are discarded unless ``tx_tuser`` is set.
The first beat with ``tx_tuser`` set starts the stream and is written as transmit beat 0.
After that each accepted transmit beat is written as beat W, W increments, and ``tx_tuser`` is ignored.
Beat W goes to slot W mod 512, which is SRAM W[0] at address W[8:1].

Receive numbering
~~~~~~~~~~~~~~~~~

While the receive stream is unstarted, receive beats pass to the output uncancelled and adapt nothing (``aligned_rx`` is clear), and their transmit sample is zero.
The first symbol start starts the receive stream and is receive beat R = 0, with ``aligned_rx`` set.
R increments with each processed receive beat.

Availability
~~~~~~~~~~~~

Receive beat R needs transmit beat q = R - ``tx_delay``, with the delay of the shadow that the beat carries.
The beat is available when q ≥ 0 and W-512 ≤ q < W at the time of the read, that is, only the last 512 written beats are available.
An unavailable beat reads as a zero sample.
When q ≥ 0 and the beat is not available, ``tx_underrun`` is flagged, for aligned beats only.
The read of a receive beat counts all transmit beats accepted in the same cycle as that receive beat or earlier, which lets a delay of 0 work with streams that arrive together.

Reception does not wait for the transmit stream.
A transmit beat that arrives late is still written and still advances W.
The numbering therefore stays correct after an underrun, and after a delay increase a read gives either the right beat or zero, not a wrong one.

Overwrite rule
~~~~~~~~~~~~~~

Transmit beat W is written only if W - q_next ≤ 511, where q_next is the transmit beat needed by the next receive beat not yet read.
Otherwise the beat waits in the TX input buffer with ``tx_tready`` low, and ``tx_overrun`` is flagged in each cycle in which it waits.
q_next is formed with the delay of the latest receive beat read, because the delay of the next beat is not known before its read, and that delay is zero after a reset and kept by a resynchronization.
A delay of 511 therefore holds under FFT back-pressure.
After a reset, transmit beats 0 to 511 can be written ahead of the first receive symbol start, and later ones wait, and after a resynchronization 512 beats less the kept delay.
After a delay increase the first beats under the new delay can find their slot already overwritten, and they read zero and flag ``tx_underrun``, as the availability rule states.

Lead
~~~~

The lead W-R is kept in a signed 16-bit counter, which a reset or a resynchronization clears.
A transmit write raises it and an aligned receive read lowers it, and a write and a read in the same cycle leave it as it is, also at a limit.
A step that would take it past +32767 or -32768 leaves it at the limit and flags ``align_lost``, in each cycle in which that happens.
The overwrite rule keeps the lead at 512 or less, so only the lower limit can be reached.
That happens when the receive stream runs 32,769 aligned beats more than the transmit stream, for example with the transmit stream stopped, which takes about 524,000 ``clk`` cycles at one receive beat each 16 cycles.
At 32,768 beats the lead stands at -32768 and nothing is flagged yet.
The receive beats that flag ``align_lost`` are processed like the ones before them, as underruns with zero transmit samples, and nothing is dropped.

After the flag the counter exceeds W-R by the number of steps that it could not take, and each further receive read without a transmit write flags ``align_lost`` again.
Until the next resynchronization or reset the availability and overwrite rules use the counter in place of W-R, and ``tx_underrun`` and ``tx_overrun`` follow from it.
A receive beat that the counter takes as unavailable reads a zero sample.
A beat that it takes as available reads the slot of its transmit beat q, which holds beat q only if q is one of the last 512 beats written.
Otherwise the slot holds an older beat, and the transmit sample of the receive beat is undefined.
The output data of that beat and of the next TAPS-1 beats, whose basis histories hold the undefined terms, are then undefined where cancellation is on.
An update from such a beat leaves the coefficients of the branch undefined until a coefficient clear.
All else stays defined, so each receive beat still gives its output beat in order with its TUSER and TLAST, and the STATUS events follow the rules above.
The host therefore requests a resynchronization, after which the block works as after a reset of the numbering, and clears the coefficients if it adapted in between.
A resynchronization also blocks the transmit write in the cycle in which it acts.


Receive clipping hold
---------------------

The clipping hold and its status flag belong to release 1.1.
A receive sample at a full-scale code shows that the receive chain saturated, for example on a blocker or a gain step.
Its error then measures the clipping and not the PIM residue, and an LMS step from it moves every coefficient of the branch away from the solution.
With ``clip_hold`` (CTRL[5]) set, the block therefore leaves the coefficients of a branch unchanged on each of its clipped samples.

A branch-sample is clipped when the I or the Q half of its receive sample, as transferred at the RX port and before cancellation, is 0x8000 (-32768) or 0x7FFF (+32767).
0x8001 and 0x7FFE are not clipped.
With the ``clip_hold`` of the beat set, the error of a clipped branch-sample is zero in both halves, as section Error and update gives, so no PIM or channel coefficient of that branch changes on that sample.
The output sample, the other branches of the beat and all other samples are exactly as in release 1.0.
``clip_hold`` acts through the shadow configuration like ``cancel_en``, from the next symbol start, and every branch of every beat of a symbol uses the value of that symbol.

``rx_clipped`` (STATUS[9]) is set whenever a processed receive beat has a clipped sample in any branch.
It is set in any symbol, in cyclic-prefix and body beats, aligned or not, and whether ``clip_hold`` is set or not.

Implementation
~~~~~~~~~~~~~~

The clip test sits in the canceller output.
In cycle 8 of the slot of a branch it tests the receive sample that is being subtracted, before that sample is replaced by the output sample, and its flag (``narrow_clipped``) is registered beside the narrowed output sample.
In cycle 9 the flag and the beat's ``clip_hold`` form the hold term, which joins the reset in the synchronous clear of the 16 error flops, as section Update loop requires.

``clip_hold`` travels like ``cancel_en``.
The shadow sits in the sequencer with the other shadow settings and is loaded at the symbol start.
The sequencer copies it into the beat descriptor at the end of S+3, and the canceller output takes that copy with the beat at the end of S+18 (section Pipeline).
Both copies are needed because the errors of a beat are formed well after the beat starts.
With back-to-back beats and a symbol start at S_B, the last beat of the previous symbol forms its errors at S_B+5 to S_B+17 and the beat before it forms the error of branch 3 at S_B+1, while the shadow changes at the end of S_B.

The clip flag is also the ``rx_clipped`` event.
It runs from the canceller output to the register file as a one-cycle path, and sets STATUS[9] at the end of S+21+4b, the cycle in which it clears the error.
The control flops of the canceller output and the register file both sit at the north end of the datapath, so in the layout of release 1.1 the clip flag lies 9.5 um from STATUS[9] (run record r22).
From there the event reaches ``irq`` as the other status events do.


Error power monitor
-------------------

The error power monitor belongs to release 3.2.
The host adapts the canceller during live traffic and needs a measure of the residue that the coefficients leave, to judge convergence, to choose step sizes and to find a branch whose residue grows.
The monitor gives it, once for each DMRS symbol, the energy of the update error of one chosen branch and the number of samples that it sums.

Settings
~~~~~~~~

``errpow_en`` (CTRL[6]) and ``errpow_branch`` (CTRL[8:7]) are read-write and reset to zero.
They act through the shadow configuration from the next symbol start, like ``cancel_en`` and ``clip_hold``, and every branch of every beat of a symbol uses the values of that symbol.

Counted samples
~~~~~~~~~~~~~~~

A branch-sample is counted when all of these hold:

* its beat is a body beat of a DMRS symbol, ``ref_ok`` is set for the symbol and ``aligned_rx`` is set for the beat, so that ``upd_ch`` of section Adaptation would be set if ``adapt_dmrs_en`` were,
* its branch is the ``errpow_branch`` of the beat,
* the ``errpow_en`` of the beat is set.

``adapt_dmrs_en``, ``adapt_empty_en`` and ``cancel_en`` do not matter.
Each counted sample adds ``err_i``\ ² + ``err_q``\ ² to a running sum and one to a running count, where ``err_i`` and ``err_q`` are the 8-bit update error of section Error and update, exactly as the update columns receive it.
Under the clipping hold that error is zero, so a held sample adds zero and still counts.

Body beats past the 2048th of a DMRS symbol still have a usable reference: body beat *n* takes reference sample n mod 2048 (section DMRS history), and it adapts and is counted like the others.
The receive stream should carry 2048 body beats (PIM canceller interface, section Receive and output), and a longer symbol is counted in full.

Symbol close
~~~~~~~~~~~~

Each counted sample carries its flag, branch and the symbol-start mark of its beat beside its error, because the last samples of a symbol reach the monitor after the next symbol has started in the sequencer.
A symbol closes when the first branch-sample of the first beat of the next symbol reaches the monitor, after every sample of the closing symbol has been summed, whatever the back-pressure at the output.

At the close, if the closing symbol is a DMRS symbol and its ``errpow_en`` was set, the running sum goes to ERRPOW, the running count and the symbol's ``errpow_branch`` go to ERRPOW_COUNT, and ``errpow_done`` (STATUS[10]) is set.
The running sum and count then restart from zero for the new symbol.
The result of a DMRS symbol therefore appears when the next symbol begins, and the results change only at such a close.
A close of any other symbol changes nothing.

A DMRS symbol without a usable reference (``ref_ok`` clear, or fewer than four cyclic-prefix beats) counts no sample, and with ``errpow_en`` set it closes with a sum and a count of zero.
A zero count tells the host that the symbol gave no measurement.

Width and saturation
~~~~~~~~~~~~~~~~~~~~

A square is at most (-128)² = 2^14, so a sample adds at most 2^15.
The sum is 27 bits unsigned and the count 12 bits, and each saturates at its full scale, 2^27 - 1 and 4095.
The sum of 2048 samples of the most negative error is 2^26, so a symbol of 2048 body beats never saturates either.
A run of full-scale errors first saturates both at its 4096th counted sample, when the sum would reach 2^27 and the count 4096.

Resynchronization and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A resynchronization does not close a symbol.
The beats after it are unaligned until the next symbol start and are not counted, so the symbol in progress closes at the next symbol start with the samples counted before the resynchronization.

A reset of ``clk`` clears the running sum and count, ERRPOW, ERRPOW_COUNT, STATUS[10], IRQ_EN[10] and CTRL[8:6], and the symbol in progress is lost without a close.
The first symbol after the reset starts a new sum, and its start closes nothing.
A reset of ``hclk`` alone leaves the monitor and its results as they are.

Monitor switched off
~~~~~~~~~~~~~~~~~~~~

With ``errpow_en`` clear in every symbol since the ``clk`` reset, the monitor counts nothing, sets no STATUS bit and leaves ERRPOW and ERRPOW_COUNT at zero.
Switched off after some symbols, it keeps the last result.
The block then equals release 3.1 at every port, except for these accesses:

* A transfer to 0x030 or 0x034 gets OKAY, where release 3.1 answers ERROR, and a read returns the register. A write is ignored.
* A read of CTRL returns bits 8 to 6 as written, and a read of IRQ_EN returns bit 10 as written, where release 3.1 reads them as zero.

The first address past the two registers, 0x038, still gets ERROR, as every address up to 0x0FC does.

Implementation
~~~~~~~~~~~~~~

The shadow copies of ``errpow_en`` and ``errpow_branch`` sit in the sequencer with the other shadow settings.
At the end of S+3 the sequencer copies them into the beat descriptor with the beat's count flag, the beat's symbol-start mark and the DMRS flag of its symbol, and the canceller output takes these with the beat at the end of S+18 (section Pipeline).
The canceller output registers the counted flag, the branch, the mark and the symbol's flags of each branch-sample at the end of S+21+4b, at the edge that loads its error, so the monitor never reads the per-beat copy that the next beat replaces.

One squaring unit in the canceller output serves both halves of a sample: it squares ``err_i`` in S+22+4b and ``err_q`` in S+23+4b, and each square is added to the running sum in the cycle after it is formed.
The error flops gain one load each, read in the cycle after they load, so the update loop gains no stage and keeps its two spare cycles.
The close of a symbol is decided in S+22 of the first beat of the next symbol, whose branch 0 error loads at the end of S+21.
The last square of the beat before enters the sum at the end of its S+36, which with back-to-back beats is S+20 of the first beat of the next symbol, so the sum is complete.
The results lie in the register file, which takes them, and ``errpow_done``, at the end of S+22.
The map check on the ``hclk`` side accepts the two new word addresses.

The new flops are the three CTRL bits, their shadows, the copies in the two beat descriptors, the per-sample flags, the squaring unit, the running sum and count, the open symbol's state, the results, STATUS[10] and IRQ_EN[10].
Section Releases gives their number and the cells of the netlist patch in each layout.


Register writes at a symbol boundary
------------------------------------

The datapath settings act through the shadow copies loaded at a symbol start, so a register write reaches the datapath at a symbol boundary and not inside a symbol.
This covers ``cancel_en``, ``adapt_dmrs_en``, ``adapt_empty_en``, ``step3``, ``step5``, ``step_ch``, ``gain3``, ``gain5``, ``tx_delay``, a pending coefficient clear and, from release 1.1, ``clip_hold``, and from release 3.2 ``errpow_en`` and ``errpow_branch``.
A resynchronization acts in the cycle after the CTRL update and is not shadowed.

The shadow is loaded in the cycle in which the start beat of a symbol enters the sequencer, that is, the cycle in which the sequencer starts the schedule of that beat.
A write is in the shadow of that symbol if the register was updated at a clock edge before that cycle, and in the shadow of the next symbol otherwise.
The path from the AHB port to the register file crosses the clock domains in a number of ``clk`` cycles that depends on the phase of the two clocks and on the resolution of the synchronizer.
A write whose transfer ends close to a symbol start, within the spread of that crossing, therefore takes effect at either that symbol or the next one, and both outcomes are correct.
A write that ends earlier than that window takes effect at that symbol, and one that ends later at the next.
The crossing latency and the window are given in the PIM canceller interface, section Latencies.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Clock
     - Functional
     - Scan shift
     - Clocks
   * - ``clk``
     - 941 ps
     - 10 ns
     - datapath, SRAMs, register file, FIFO read and write sides in the ``clk`` domain
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave, FIFO sides in the ``hclk`` domain, ``irq``

The two clocks are asynchronous.
Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in both modes, and the SDC clock names equal the port names.
The sign-off modes are ``func`` and ``shift``.
In ``func``, ``scan_en`` and ``scan_mode`` are low.
In ``shift`` both are high and both clocks run at 10 ns.

Each signal that crosses between the domains goes through a ``pim_sync`` or through the Gray-coded pointers of a ``pim_async_fifo``.
Paths between the domains are bounded to one ``clk`` period (941 ps), so that the bits of a pointer arrive within one ``clk`` cycle of each other.
The ``irq`` output is formed in the ``clk`` domain, synchronized into ``hclk`` and registered there.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
Each is asserted asynchronously and released through a two-flop ``pim_reset_sync`` in its domain.
All other flops reset synchronously or have no reset, so that they can become scan flops.
Each domain also receives the raw reset of the other domain through a two-flop ``pim_sync``, with the assertion synchronized as well, so that no asynchronous signal enters logic that is still running.
The FIFO pointers of each side are reset by the reset of that side or by the synchronized reset of the other side.
Each reset must stay low for at least four cycles of the slower clock (10 ns in ``func``), because a shorter pulse can leave a stale FIFO pointer visible on the far side after the reset.

A reset of ``clk`` alone clears the datapath, the coefficients, the tap histories, the alignment state, the ping-pong state and all registers.
The stream inputs accept no beat and the output is not valid while it lasts.
On the ``hclk`` side each AHB transfer gets an ERROR response while the synchronized ``clk`` reset is asserted, and a read that is waiting for its data ends with ERROR when that reset rises.
The ``hclk`` side FIFO pointers clear, and queued commands are lost.

A reset of ``hclk`` alone clears the AHB slave, the ``hclk`` side of the FIFOs and ``irq``.
The ``clk`` side stops taking commands from the command FIFO while the synchronized ``hclk`` reset is asserted, and its FIFO pointers then clear.
Queued commands and the response of an outstanding read are dropped.
A command that the register file has already taken is completed.
The datapath, the coefficients and the registers keep running.

No port accepts a transfer while the logic behind it is in reset.
The exact behaviour of each port during and after a reset is given in the PIM canceller interface, section Resets.

Modes
~~~~~

``scan_en`` selects scan shift and drives the test enable of all clock gates.
``scan_mode`` bypasses the reset synchronizers, so that in scan the synchronized resets equal the reset ports.
The tester holds ``rst_n`` and ``hresetn`` high while it shifts.


Scan and clock gating
---------------------

All flops are scan flops, except those named below, in nine chains: chains 0 to 7 on ``clk`` and chain 8 on ``hclk``.
Each chain holds flops of one clock only, and no lockup latches are needed.
The ``clk`` flops are shared out evenly over chains 0 to 7, which run in eight strips from west to east in the order of their ports, and each chain runs north and back south within its strip.
Once the clock tree is built, the chains are stitched again by clock leaf net, with the same flops, ports and chain lengths.
The flops of each leaf net then follow each other, and the leaf nets of a strip follow each other by location, north along its western half and back south along its eastern half, so that a hop joins two leaf nets only where a leaf net ends.
The flow writes the chain list of this second stitch beside the layout.
Each scan input and output has a buffer of its own.
The first stages of the synchronizers and the four flops of the reset synchronizers, which reset asynchronously, stay plain flops and are in no chain.
The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched after the first global placement.
The scan flops of the kit have only an inverted output, and the shift simulation allows for chains that invert.

Clock gates (``pim_clock_gate`` around the kit ICG) sit on the coefficient words of each branch and column, on the basis history of each branch, on the DMRS history and on each update column, which makes 20 gates at TAPS = 4.
Release 2.0 adds 28 gates on register groups and one gate in front of each SRAM, 52 gates in all.
Each gate enable includes the synchronized reset of its domain where the group has a synchronous reset, so that gated coefficients and histories clear during a reset.
The test enable of every gate is ``scan_en``.
Synthesis infers no gate of its own.

Register clock gates of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register group outside the MAC columns whose saving in run record r34 is 0.05 mW or more has a gate, named ``u_<group>_gate`` in its unit.
The enable is the group's load condition, or, for a pipeline stage that loaded on every edge, the valid of the stage before it.
Behind the gate the group loads on every gated edge, so its load multiplexer is removed.
A stage gated by a valid holds its value while that valid is low, and each of its readers is qualified by the same valid, so no reader sees a value that release 1.1 would not have shown it.
The spare entries of both inputs keep their load multiplexer behind a wider enable made from registers (head valid and ready), because their own load condition starts at a port.
In release 2.0 the head and spare of the FFT output did the same, behind ``push`` or a full spare.
Release 3.0 replaces them with two output entries that load on ``push`` alone, without a load multiplexer (section "The 1.2 GHz speed grade").
The MAC columns stay ungated, because they load in 83% of the cycles.

.. list-table:: Register groups behind the gates of release 2.0, with the output entries of release 3.0 (load rate of r34 on the workload)
   :header-rows: 1
   :widths: 14 22 7 25 24 8

   * - Unit
     - Registers
     - Flops
     - Enable
     - Readers, qualified by
     - Rate
   * - ``u_basis``
     - ``tx_hold``, ``hold_gain3``, ``hold_gain5``
     - 136
     - ``start``
     - stage 0, under ``load``
     - 0.052
   * - ``u_basis``
     - ``s0_*``
     - 42
     - ``load``
     - stage 1, under ``s0_valid``
     - 0.207
   * - ``u_basis``
     - ``s1_*`` to ``s6_*``, one gate a stage
     - 140, 59, 191, 127, 140, 106
     - ``s0_valid`` to ``s5_valid``
     - the next stage, under its valid; the tap histories load stage 6 only on ``basis_valid``
     - 0.207
   * - ``u_tx_input``
     - ``tx_beat_data``, ``tx_beat_marker``
     - 129
     - ``head_load_spare | head_load_port``
     - alignment buffer write, under ``tx_beat_valid``
     - 0.052
   * - ``u_tx_input``
     - ``spare_data``, ``spare_marker``
     - 129
     - ``tx_beat_valid & tx_tready`` (load multiplexer kept)
     - head, under ``head_load_spare``
     - 0.000
   * - ``u_rx_input``
     - ``rx_beat_*``
     - 131
     - ``head_load_spare | head_load_port``
     - sequencer, under ``rx_beat_valid`` and ``rd_valid``
     - 0.052
   * - ``u_rx_input``
     - ``spare_*``
     - 131
     - ``rx_beat_valid & rx_tready`` (load multiplexer kept)
     - head, under ``head_load_spare``
     - 0.052
   * - ``u_align_buffer``
     - ``rd_data``, ``rd_aligned``
     - 129
     - ``read_stage[0]``
     - basis and beat descriptor, under ``rd_valid``
     - 0.052
   * - ``u_sequencer``
     - ``shadow_*``
     - 33
     - ``rst | start & symbol_start``
     - ``rd_delay``, gains and the beat descriptor
     - 0.0006
   * - ``u_sequencer``
     - ``beat_*`` (beat descriptor)
     - 161
     - ``rd_valid``
     - ``out_load`` and the update starts of the beat
     - 0.052
   * - ``u_output``
     - ``sum_stage_branch``, ``sum_estimate_*``, ``sum_pilot_*``
     - 110
     - ``sum_valid``
     - narrowing stage, clip flag and ``beat_data``, under ``sum_stage_valid``
     - 0.207
   * - ``u_output``
     - ``narrow_cancelled_*``, ``narrow_pilot_*``
     - 86
     - ``sum_stage_valid``
     - ``err_i``, ``err_q``, under ``narrow_valid``
     - 0.207
   * - ``u_output``
     - ``beat_data``, one gate for each 32-bit quarter k
     - 4 x 32
     - ``out_load | sum_stage_valid & sum_stage_branch == k``
     - the branch select and the output entries, under ``push``
     - 0.103
   * - ``u_output``
     - ``entry0_tdata``, ``entry0_tuser``, ``entry0_tlast`` (release 3.0)
     - 131
     - ``rst | push & ~write_pointer``
     - output ports, under ``fft_tvalid`` with ``read_pointer`` 0
     - 0.026
   * - ``u_output``
     - ``entry1_tdata``, ``entry1_tuser``, ``entry1_tlast`` (release 3.0)
     - 131
     - ``rst | push & write_pointer``
     - output ports, under ``fft_tvalid`` with ``read_pointer`` 1
     - 0.026
   * - ``u_coefficient_bank``
     - ``coef_rd_i``, ``coef_rd_q``
     - 36
     - ``coef_rd_req``
     - register file, under ``coef_wait & coef_rd_valid``
     - 0.001
   * - ``u_registers``
     - ``command_addr``, ``command_data``
     - 46
     - ``rst | cmd_pop``
     - command decode, under ``register_write`` and the other request flags
     - 0.047
   * - ``u_registers``
     - ``response_value``
     - 32
     - ``rst | register_read | coef_wait & coef_rd_valid``
     - response FIFO write, under ``response_valid``
     - 0.003
   * - ``u_response_fifo``
     - ``storage`` word 0 and word 1, one gate each
     - 2 x 32
     - ``wr_accept & wr_bin[0] == k``
     - ``hclk`` side, once the synchronized write pointer shows the word written
     - 0.001

In release 2.0 the two output rows were the head (``fft_tdata``, ``fft_tuser``, ``fft_tlast``, enabled by ``rst | spare_valid | push``, load rate 0.052) and the spare (``spare_tdata``, ``spare_tuser``, ``spare_tlast``, enabled by ``push``, load rate 0.000), both with their load multiplexer kept.
Each entry of release 3.0 takes every second beat, so its rate is half that of ``push``, which r41 counted at 0.052.
The number of register gates stays 28.

The gated words of the response FIFO are registers of their own (``gated.word[k].storage``) and not an array, because an array written on two gated clocks is no single-clock memory.
The command FIFO on ``hclk`` keeps its eight words ungated, since each saves only 0.03 mW.
The enables of the two input head gates start at ``tx_tvalid`` and ``rx_tvalid``.
They were taken because a placed trial met the gate's setup at SS with the port in the enable path, as section Clock gate enables gives.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through a gate whose enable is the macro's chip enable for the coming edge, with ``scan_en`` as test enable.
The macro ignores an edge without its chip enable, so the gate changes no function, and the chip enable pin is still driven as before.
Behind the gate the read data holds after a cycle that is not a read, where the view leaves it undefined, and no reader uses it then (the alignment read data loads under ``read_stage[0]`` and the DMRS history under ``read_pending``).
The SRAM views charge their clock energy on every edge whatever the chip enable is, so the saving exists in the abstract views and is an estimate for a compiled SRAM.

Clock gate enables
~~~~~~~~~~~~~~~~~~

A gate needs its enable 92 ps before its own clock at SS, and its clock arrives about 100 ps before that of the registers.
An enable launched by a register therefore has about 700 ps, and the enables of the two input head gates, which start at ports with input delays of 330 ps and 375 ps, are the least.
``make gate-enable-slack STAGE=...`` reports the enable slack of every gate at SS on a placed or tree database.

.. list-table:: Enable slack of the input head gates at SS, placed trial (run record r38)
   :header-rows: 1

   * - Path
     - Placed, ideal clocks
     - After the tree
   * - ``tx_tvalid`` to ``u_tx_input.u_head_gate``
     - 412.1 ps
     - 222.0 ps
   * - ``rx_tvalid`` to ``u_rx_input.u_head_gate``
     - 344.7 ps
     - 118.1 ps
   * - worst of all 52 gates
     - 227.1 ps
     - 118.1 ps

After the tree the receive path is the worst enable of the block: 375 ps of input delay counted from the mean register clock (240 ps), a port buffer, two gates of the load condition and two repair inverters reach the gate at 798 ps, against 916 ps required by a gate clock at 99 ps.


Floorplan
---------

Outline
~~~~~~~

The core is sized for 54% utilization of cells and SRAMs in a rectangle 1.4 times as tall as it is wide, which holds the 166.6 um pilot SRAMs upright with room for rows above them.
The plan started from about 6,000 um² of cells (about 49,000 cells) and 9,580 um² of SRAMs, which at 54% gives about 28,900 um².
A width *w* and a height 1.4w then give 1.4w² = 28,900 um², which makes w = 144 um and the height 201 um.

The outline was fixed from the first synthesis of the complete RTL with the same derivation, and it is frozen with the RTL.
The cells grow by the scan swap, which widens each flop by one site.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - standard cells, first synthesis (47,516 cells)
     - 6,889.4 um²
   * - scan swap, 8,991 flops at 0.0729 um² each
     - 655.4 um²
   * - two ``fakeram_256x128``, 16.72 x 84.0 um
     - 2,808.5 um²
   * - two ``fakeram7_2048x39``, 20.33 x 166.6 um
     - 6,774.0 um²
   * - total
     - 17,127.8 um²
   * - core at 54%
     - 31,718 um²

With 1.4w² = 31,718 um² the core is 150.52 um by 210.73 um, which is snapped to 2,787 sites by 780 rows, or 150.498 um by 210.600 um.
The snapped core is 54.0% full and 1.399 times as tall as wide.
A margin of 2.16 um (eight rows) on each side keeps the core origin where the 0.27 um rows and the 0.048 um M4 tracks of the SRAM pins meet, and makes the die 154.818 um by 214.920 um.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - Instance
     - Place
     - Orientation
     - Pins face
   * - ``u_align_buffer.u_ram0.u_macro``
     - south-west corner of the core
     - MY
     - east
   * - ``u_align_buffer.u_ram1.u_macro``
     - north-west corner of the core
     - MY
     - east
   * - ``u_pilot_buffer.u_ram1.u_macro``
     - east edge, south end
     - R0
     - west, into the channel
   * - ``u_pilot_buffer.u_ram0.u_macro``
     - 18.9 um west of ``u_ram1``, south end
     - R0
     - west, towards the datapath

The SRAM pins all lie on one long edge on M4, and the SRAMs block M1 to M4.
The alignment SRAMs stand flush with the west edge of the core, mirrored so that their pins face the TX input, the basis generator and the RX input beside them.
The two pilot SRAMs stand side by side at the east edge with a channel of 18.9 um between them, so that the rows in it stay at least 14 um wide beside the 2 um halos and get tap cells.
The channel holds the write and read logic of the pilot buffer, and the rows above the pilot SRAMs hold the rest of it.
Each macro stands flush with the core edges next to it for the same reason.
Macro origins lie on multiples of 2.16 um in y, where the 0.27 um rows and the 0.048 um M4 tracks of the SRAM pins meet, and on the 0.054 um site grid in x.

The bit-sliced datapath fills the middle.
The last MAC column, which takes the DMRS taps, and the DMRS history lie next to the pilot SRAMs.
The canceller output sits at the east side of the datapath, and its wires cross over the pilot SRAMs on M6 to the east pins.
The AHB slave and the FIFOs sit under the north pins, with the register file below them.

Bit slices
~~~~~~~~~~

The tap-history, coefficient and accumulator registers are placed in bit slices by a placement script of the project.
Bit *i* of each such word goes into slice *i*, a horizontal band, with bit 0 at the south.
Within a band the words run from west to east in the order the MAC columns consume them, column by column, so that the last column lies next to the pilot SRAMs.
The multipliers and adders are placed around the bands.
Each such flop must still lie inside its band on the routed database, and a check script of the project verifies this after placement and on the routed database.

The bands lie between the alignment SRAMs and the inner pilot SRAM and are spread over the height of the core in proportion to the number of registers of each bit.
Each band is only as large as its registers need at 50% density, and the rows between the bands hold the multipliers, adders and clock buffers.
The placer keeps each region closed to cells outside its group, so bands that covered the whole datapath would leave no rows for the rest of the logic.
Within a band the registers of each column have a region, in column order from west to east.
At TAPS = 4 the bands hold 3,408 flops: 1,728 coefficient flops (18 bits), 1,440 history flops (16 bits) and 240 accumulator flops (40 bits).
The bands of bits 0 to 15 are therefore the largest, and those of bits 18 to 39 hold only accumulator bits.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Ports, from the south or west end
   * - west
     - M6
     - 266
     - receive stream, then ``rst_n`` and ``clk`` at the middle, then transmit stream
   * - east
     - M6
     - 133
     - output stream
   * - north
     - M5
     - 93
     - AHB-Lite inputs, then ``hresetn`` and ``hclk`` at the middle, then ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and ``irq``
   * - south
     - M5
     - 20
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

West and east pins are on M6, a horizontal layer, because the SRAMs along those edges block M1 to M4 and the pins cross over them.
North and south pins are on M5, a vertical layer.
The pins of each group are spread evenly over their stretch of the edge, 4 um clear of the corners.
At the M6 pitch of 0.064 um the 266 west pins need 17 um of the 205 um edge, and they stand about 0.7 um apart.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - row
     - rails on every row
   * - M5
     - 0.12 um
     - 5.4 um
     - straps, 2.7 um over the SRAMs, where they cross the M4 supply bars of the SRAM
   * - M6
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - 0.544 um
     - 21.6 um
     - only under the M9 straps, to carry the via stacks
   * - M8
     - 1.6 um
     - 21.6 um
     - mesh
   * - M9
     - 1.6 um
     - 21.6 um
     - mesh, the supply pins of the block

The M6 to M7 and M8 to M9 vias are placed with a cut pitch of 0.078 um and 0.114 um, because the default via arrays break the cut spacing of those layers.
Signals are routed on M2 to M7, and power alone uses M8 and M9.


The compact derivative
----------------------

Release 2.1 adds a second layout of the same block for a chip that can give it less area: the RTL, testbench,
constraints, clocks, modes, port budgets and locked limits of release 2.0, laid out by the same scripts in a smaller
outline with its own sign-off configuration (``signoff/pim_canceller_compact.toml``) and hand-off. Both layouts carry
the macro name ``pim_canceller``; a chip uses one of them. The default layout keeps the 54% outline of section
Outline, its floorplan check and its records, and comes out of the flow byte for byte as in run r41.

.. image:: images/layout_compact.png
   :width: 256
   :alt: routed layout of the compact derivative of releases 3.0 and 3.1, run r48

The picture is the routed compact derivative of release 3.0 (run r48), which release 3.1 keeps byte for byte (run
r54), at the scale of the default layout's picture in the README, drawn by ``flow/scripts/layout_image.tcl`` from
the final DEF with ``IMAGE_RESOLUTION=0.32`` (um a pixel).

The derivative departs on purpose from the 54% starting utilization of the default, which no core smaller than
the default's 31,718 um² can meet with 17,128 um² of cells and SRAMs. Its outline is derived from the budget below,
and its floorplan check holds it to its own utilization and aspect ratio.

Outline derivation
~~~~~~~~~~~~~~~~~~

The budget that decides the outline is the fill of the datapath rows, the full core height between the row halo
of the alignment SRAMs and that of the inner pilot SRAM, outside the slice bands: at most 65% at placement. Run r43
measured it on the layout of release 2.0 (r41) with ``make datapath-fill``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the r41 core
     - Area
     - Cells at placement
     - Fill (placed / routed)
   * - slice bands
     - 2,486.6 um²
     - 1,244.7 um²
     - 50.1% / 50.7%
   * - datapath rows outside the bands, 70.16 um wide
     - 12,289.5 um²
     - 5,259.7 um²
     - 42.8% / 44.4%
   * - pilot channel, 18.9 um
     - 2,487.0 um²
     - 207.5 um²
     - 8.3% / 9.2%
   * - rows above the pilot SRAMs
     - 2,587.9 um²
     - 639.5 um²
     - 24.7% / 25.8%

With the bands at 75% (1,660 um²) and the rows outside them at 65% (8,092 um²) the datapath needs about
9,750 um². With the present macro arrangement it is W - 61.38 - c um wide for a core W um wide and a channel of c
um, so a core 1.4 times as tall as wide with the 18.9 um channel is 132.8 um wide, and the plan's estimate of
6,200 um² of datapath cells gave 138 x 193 um. The placer does not keep r41's distribution in a smaller core: it
moves datapath logic into the channel and above the pilot SRAMs, so the outline was chosen from placed trials
(r43):

- with the 18.9 um channel, a core of 132.8 x 185.8 um placed the datapath at 56.8% and one of 127.8 x 179.3 um at
  65.0%, just over the budget; the output sums, spread across the wide channel, were the worst paths;
- a 14.04 um channel, rows of about 10 um beside the 2 um halos with tap cells at both ends, widened the datapath
  and held 660 to 940 um² of output and pilot buffer logic; 10.8 um and 8.64 um raised the congestion at the inner
  pilot SRAM's pins or the datapath fill past the budget;
- the core of 127.8 x 179.3 um with the 14.04 um channel placed the datapath at 64.2%, within the budget, with the
  least wire, the fewest hold buffers and the best estimated setup slack of the trials.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Default (release 2.0)
     - Compact derivative
   * - die
     - 154.818 x 214.920 um, 33,273.5 um²
     - 132.138 x 183.600 um, 24,260.5 um² (goal at most 28,280 um²)
   * - core at (2.16, 2.16)
     - 150.498 x 210.600 um, 2,787 sites by 780 rows
     - 127.818 x 179.280 um, 2,367 sites by 664 rows
   * - aspect ratio (core height over width)
     - 1.399
     - 1.403 (goal 1.33 to 1.47)
   * - pilot channel
     - 18.9 um
     - 14.04 um
   * - slice band fill
     - 50%
     - 75%
   * - placement density
     - 0.60
     - 0.70
   * - utilization target of the floorplan check
     - 54% +/- 10 points
     - 75% +/- 5 points
   * - datapath fill outside the bands at placement
     - 42.8%
     - 64.2% (at most 65%)
   * - utilization at placement
     - 54.6%
     - 75.3%

The derivative was signed off in run r44 with a die of 24,260.5 um², 29.150 mW on the workload and 18.057 mW of
logic power, against its goals of 28,280 um², 31.0 mW and 19.0 mW, with the datapath rows 67.2% full and the core
76.1% full after routing.

The die is 2.16 um larger than the core on each side, the core's width is a whole number of sites and its height a
multiple of 2.16 um. The derivative's datapath fill is within its budget with little to spare: a netlist that grows
needs the outline derived again.

Macros, pins and grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros keep their sides and orientations (section Macros): the alignment SRAMs at the west corners of the core,
mirrored with their pins facing east, and the pilot SRAMs at the south-east corner with their pins facing west, the
outer one flush with the east edge of the core and the inner one 14.04 um west of it (14.068 um on the site grid).
The macro placement script finds these places from the queried macro sizes and the flow setting
``PILOT_CHANNEL``; with them the alignment SRAMs stand at (2.16, 2.16) and (2.16, 97.20) and the pilot SRAMs at
x = 75.222 and 109.620 um. Pins keep their edges, layers and order (section Pins), spread by the same script over the
new edges 4 um clear of the corners. The power grid keeps its layers, widths, pitches and offsets (section Power
grid and layers), so the derivative has six M9 straps of each supply.

How both are built
~~~~~~~~~~~~~~~~~~

One set of scripts lays out both outlines. The outline and what follows from it (die and core, pilot channel, slice
band fill, placement density, and the floorplan check's utilization target, allowance and aspect range) are flow
settings: ``flow/config.mk`` holds the default's and ``flow/compact.mk`` includes it and sets the derivative's. The
macro places, pin stretches, slice bands and supply straps are derived from queried sizes. The make variable
``VARIANT=compact`` (``OUTLINE=compact`` in release 2.1) selects the derivative for every layout target and own
check. It lays out the default's synthesized netlist in ``build/pim_canceller_compact`` and keeps its checks, reports
and hand-off in folders of their own. From release 3.0 ``make signoff`` and ``make handoff`` cover three layouts, as
section "The 1.2 GHz speed grade" gives.


The 1.2 GHz speed grade
-----------------------

Release 3.0 adds a third layout of the block for a chip that clocks the streams at 1.2 GHz.
The grade has the function, ports, outline, locked limits and external port delays of the default layout, and ``clk`` runs at 833 ps at SS (0.63 V, 100 C).
A beat still takes 16 cycles, so each branch carries 75.03 Msample/s, against 66.42 Msample/s at 941 ps, which is a margin of 22.1% over the line rate of 61.44 Msample/s.
The grade is synthesized on its own at 833 ps and laid out in the default outline (die 154.818 x 214.920 um, floorplan check target 54%), with its own sign-off configuration (``signoff/pim_canceller_fast.toml``) and hand-off.
All three layouts carry the macro name ``pim_canceller``, and a chip uses one of them.

.. image:: images/layout_fast.png
   :width: 300
   :alt: routed layout of the 1.2 GHz speed grade of releases 3.0 and 3.1, run r48

The picture is the routed grade of release 3.0 (run r48), which release 3.1 keeps byte for byte (run r54), at the
scale of the default layout's picture in the README, drawn by ``flow/scripts/layout_image.tcl`` from the final DEF
with ``IMAGE_RESOLUTION=0.32`` (um a pixel).

Period and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 1.0625 GHz layouts
     - 1.2 GHz grade
   * - ``clk`` period at SS
     - 941 ps
     - 833 ps
   * - ``hclk`` period
     - 2.5 ns
     - 2.5 ns
   * - scan shift, both clocks
     - 10 ns
     - 10 ns
   * - setup and hold uncertainty
     - 28 ps and 8 ps
     - 28 ps and 8 ps
   * - on-chip variation
     - 5% on cells and nets, 10% on the SRAM views
     - 5% on cells and nets, 10% on the SRAM views
   * - logic in a stage (section Clock period)
     - about 776 ps
     - about 668 ps
   * - pilot read path, time left after uncertainty
     - 913 ps
     - 805 ps
   * - bounds between ``clk`` and ``hclk`` and from the reset ports
     - 941 ps
     - 833 ps
   * - ``clk`` insertion delay and skew at SS
     - at most 350 ps and 80 ps
     - at most 350 ps and 80 ps
   * - SLVT cells after routing
     - at most 32%
     - at most 32%
   * - static IR drop on each rail
     - at most 3%
     - at most 3%
   * - top signal layer
     - M7
     - M7

The external delays of the ports keep their values in picoseconds, so every port path on ``clk`` loses the whole 108 ps of the shorter period.
The ``hclk`` ports keep their budgets because ``hclk`` stays at 2.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - External delay
     - Left at 941 ps
     - Left at 833 ps
   * - ``tx_tdata``, ``tx_tuser``, ``tx_tvalid`` (in)
     - 330 ps
     - 583 ps
     - 475 ps
   * - ``rx_tdata``, ``rx_tuser``, ``rx_tlast``, ``rx_tvalid`` (in)
     - 375 ps
     - 538 ps
     - 430 ps
   * - ``tx_tready``, ``rx_tready`` (out)
     - 470 ps
     - 443 ps
     - 335 ps
   * - ``fft_tdata``, ``fft_tuser``, ``fft_tlast``, ``fft_tvalid`` (out), ``fft_tready`` (in)
     - 470 ps
     - 443 ps
     - 335 ps
   * - AHB-Lite and ``irq``, each way
     - 1.25 ns
     - 1,222 ps
     - 1,222 ps

The least is 335 ps, on the FFT stream and on the ready outputs.
The input of ``fft_tready`` is the reason for the RTL change below.

How the period reaches the tools
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints read the ``clk`` period in ps from the environment variable ``PIM_CLK_PERIOD`` and take 941 where it is unset.
Every bound that follows the period follows the variable, in the functional and in the shift constraints: the ``set_max_delay`` bounds from ``clk`` to ``hclk`` and back, and the bound on the release of the reset ports.
The grade's flow settings (``flow/fast.mk``) include those of the default (``flow/config.mk``) and set only ``PIM_CLK_PERIOD`` to 833, which the top Makefile exports to synthesis and layout.
The grade therefore has a synthesis of its own in ``build/pim_canceller_fast/synth``, while the two 1.0625 GHz layouts leave the variable unset and share one netlist.
The make variable ``VARIANT`` (empty, ``compact`` or ``fast``) selects the layout for every layout target and own check, in place of the ``OUTLINE`` variable of release 2.1.

The grade's sign-off configuration sets the variable in both modes.
Its design file, ``design_fast.json``, equals ``design.json`` except for the ``clk`` period and target of 0.833 ns and the flow settings ``flow/fast.mk``.
The sign-off's bench, its throughput figure and the power workload therefore run with ``clk`` at 833 ps (``+period_ns=0.833``), and ``period_ns`` is taken from that file.
``scripts/check_design_files.py`` fails on any other difference between the two design files, and CI runs it.

Power goals
~~~~~~~~~~~

The grade keeps the energy per sample of release 2.0, so its power goals are those of release 2.0 scaled by the ratio of the clocks, 1.2/1.0625 = 1.1294.
``power_mw`` becomes 31.0 x 1.1294 = 35.01 mW, set as 35.0 mW, and ``logic_power_mw`` (``power_mw`` less ``macro_power_mw``) becomes 19.0 x 1.1294 = 21.46 mW, set as 21.5 mW, which is 0.04 mW above the scaled figure.

.. list-table:: Goals of the grade's sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0625 GHz layouts
     - 1.2 GHz grade
   * - ``period_ns``
     - none
     - at most 0.833
   * - ``bench_branch_msps``
     - at least 66.4
     - at least 75.0
   * - ``power_mw``
     - at most 31.0
     - at most 35.0
   * - ``logic_power_mw``
     - at most 19.0
     - at most 21.5

The locked limits add their goals to every layout, at least 66.4 Msample/s per branch and a die of at most 33,274 um².
The modes and the power goals are set in each layout's configuration and not in the settings that the layouts share, because included files add up and cannot override a goal.

FFT output buffer
~~~~~~~~~~~~~~~~~

The output unit hands each finished beat to a two-entry buffer in front of the FFT stream.
The entries (``entry0_*`` and ``entry1_*``, each of 128 data bits, two TUSER bits and TLAST) are written in turn.
A beat is pushed when it is full and the buffer is not full (``push = beat_full & ~buffer_full``), into the entry that ``write_pointer`` selects.
``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` are driven by a multiplexer of the two entries under ``read_pointer``, which steps on every transfer.
The occupancy follows the rule of release 2.0, so ``beat_full``, ``fft_tvalid`` and the back-pressure towards the inputs keep their cycle timing.

.. list-table::
   :header-rows: 1
   :widths: 34 8 42 16

   * - Register
     - Bits
     - Loads on
     - Reads ``fft_tready``
   * - ``entry0_tdata``, ``entry0_tuser``, ``entry0_tlast``
     - 131
     - ``push`` with ``write_pointer`` 0, behind ``u_entry0_gate``
     - no
   * - ``entry1_tdata``, ``entry1_tuser``, ``entry1_tlast``
     - 131
     - ``push`` with ``write_pointer`` 1, behind ``u_entry1_gate``
     - no
   * - ``write_pointer``
     - 1
     - every ``push``
     - no
   * - ``read_pointer``
     - 1
     - every transfer (``fft_tvalid & fft_tready``)
     - yes
   * - ``fft_tvalid``
     - 1
     - set while the buffer holds one beat or two
     - yes
   * - ``buffer_full``
     - 1
     - set while the buffer holds two beats
     - yes
   * - ``beat_done``
     - 1
     - the transfer, one cycle later, towards the sequencer
     - yes

In a cycle in which ``fft_tvalid`` is low or a transfer takes place, ``fft_tvalid`` takes ``buffer_full | push`` and ``buffer_full`` clears.
In any other cycle a push sets ``buffer_full``.
A push never writes the entry on the outputs while ``fft_tvalid`` is high, because with one beat waiting the write pointer is one entry ahead of the read pointer, and with two beats waiting no push takes place.
At reset ``fft_tvalid``, ``buffer_full`` and both pointers clear, and both entries load zero.
Between transfers the data ports show the entry that the next beat will be written to, as the PIM canceller interface, section Output between transfers, gives.

The buffer replaces the head and spare of release 2.0 to take ``fft_tready`` off the load selects of the data bits.
With its input delay of 470 ps, ``fft_tready`` reached the next-state logic of 265 flops in release 2.0, among them the load selects of the 262 bits of head and spare.
At 941 ps these paths gave 124 endpoints within 108 ps of the limit, the worst with 48 ps of slack (r41).
In the placed trial at 833 ps they still held 100 endpoints within 50 ps at global route, the worst at +14.7 ps (r46).
The grade's target is that no load enable of a data bit depends on a port within the cycle.
In release 3.0 ``fft_tready`` reaches only ``read_pointer``, ``fft_tvalid``, ``buffer_full`` and ``beat_done``.
The entry gates are enabled by ``rst | push & ~write_pointer`` and ``rst | push & write_pointer``, made from registers only, and the entries have no load multiplexer.
The output paths now pass through the entry multiplexer, whose select drives 131 bits.
The change holds for all three layouts.

Data ports after the multiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No input of the block reaches an output through logic, and every output but three comes straight from a flop.
``fft_tvalid`` is the flop of the buffer above, ``tx_tready`` and ``rx_tready`` are flops of the input buffers, and ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` and ``irq`` are flops of the AHB-Lite slave on ``hclk``.
``scan_out`` is the last flop of each chain once the chains are stitched.
``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` come from the entry multiplexer under the registered ``read_pointer``.
They can therefore change in the cycle after each transfer, as the pointer moves, also when ``fft_tvalid`` falls at that edge.

In the routed layouts ``read_pointer`` drives the 131 multiplexers through a buffer tree, and ``fft_tdata`` has the least slack of all outputs in each layout.
The table gives the worst setup slack of the data ports at SS in the ``func`` mode against the output delay of 470 ps, beside that of ``fft_tvalid``.
The figures come from the sign-off's timing in the release run r49, whose layouts equal those of r48 byte for byte, and every worst path of the data ports starts at ``read_pointer``.

.. list-table:: Output ports of the FFT stream at SS (r49)
   :header-rows: 1
   :widths: 22 12 16 30 20

   * - Layout
     - ``clk``
     - Left for the path
     - ``fft_tdata``, ``fft_tuser``, ``fft_tlast``
     - ``fft_tvalid``
   * - default
     - 941 ps
     - 443 ps
     - +144.8 ps (``fft_tdata[49]``)
     - +245.4 ps
   * - compact derivative
     - 941 ps
     - 443 ps
     - +139.2 ps (``fft_tdata[30]``)
     - +270.5 ps
   * - 1.2 GHz grade
     - 833 ps
     - 335 ps
     - +72.9 ps (``fft_tdata[58]``)
     - +156.6 ps

The multiplexer stays, and release 3.1 makes no RTL change to drive these ports from flops.
A flop on a data port would have to load the next beat at the edge of each transfer, so ``fft_tready`` would again reach the load enables of all 131 bits, with its input delay of 470 ps in front.
That is the path that release 3.0 removed to close the grade.
With the buffer, ``fft_tready`` reaches four flops where it reached the next-state logic of 265 in release 2.0, and its endpoints within 50 ps of the limit at global route at 833 ps fell from 100, the worst at +14.7 ps (r46), to one, ``buffer_full`` at +47.9 ps (r47).
A port flop loaded one cycle after the transfer would keep ``fft_tready`` off the data bits, but it would move the cycles in which ``fft_tvalid`` rises and falls, which every release keeps.
The multiplexer costs the data ports slack against ``fft_tvalid``, and the grade keeps +72.9 ps on them.

A receiver on the chip must sample ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` only in a cycle with ``fft_tvalid`` high, which the AXI4-Stream protocol requires of it anyway.
It must not rely on their value between transfers, which differs from that of releases 1.0 to 2.1 (PIM canceller interface, section Output between transfers).

Closure at 833 ps
~~~~~~~~~~~~~~~~~

Run record r46 synthesized the release 2.1 RTL at 833 ps and placed and routed it in the default outline (commit 370d97e), to find the stages that need RTL work at the grade's period.
Setup at global route is estimated from placement.

.. list-table:: Placed trial of the release 2.1 RTL at 833 ps (r46)
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - cells after synthesis
     - 47,081 (45,182 at 941 ps)
   * - SLVT share after synthesis, at global route
     - 26.5%, 14.9%
   * - failing ``clk`` endpoints at global route
     - 20, worst -16.9 ps, total -152 ps
   * - of them
     - 15 output sums (``beat_data`` from ``sum_stage_branch``), 5 MAC accumulators (``acc_q``)
   * - cells and hold buffers at global route
     - 53,638 and 2,015
   * - overflow at global route
     - none at the end, one edge short by a track before the last incremental pass
   * - routed setup slack at SS, in the flow and at sign-off
     - +6.8 ps and +14.2 ps
   * - routed hold slack at FF, in the flow and at sign-off
     - +10.1 ps and +9.9 ps
   * - routing violations, utilization routed
     - 0, 55.7%
   * - sign-off slack, electrical and clock checks on the routed trial
     - 42 of 42, 13 of 13 and 16 of 16 passed

No failing endpoint starts at ``fft_tready``, lies on the pilot read or lies in the basis generator.
The five failing endpoints of the multiply class are MAC accumulators.
The table sets the endpoints near the limit by class beside those of release 2.0, counted by ``make endpoint-classes``.
The column of r41 holds the endpoints within 108 ps at 941 ps, which would fail at 833 ps with the netlist of 941 ps.

.. list-table:: ``clk`` endpoints near the limit by class of logic
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - r41, within 108 ps at 941 ps
     - r46, failing at global route
     - r46, within 50 ps at global route
   * - multiply stages (MAC and update columns)
     - 576
     - 5
     - 553
   * - basis generator
     - 155
     - 0
     - 109
   * - output head, from ``fft_tready``
     - 124
     - 0
     - 100, worst +14.7 ps
   * - output sums and ``beat_data``
     - 26
     - 15
     - 89
   * - pilot read
     - 5, worst 85.3 ps
     - 0
     - 13, worst +3.2 ps
   * - ``write_room``
     - 1
     - 0
     - 1
   * - other
     - 0
     - 0
     - 5
   * - total
     - 887
     - 20
     - 870

Synthesis and placement at 833 ps closed the multiply stages, the output sums and the pilot read with their cells alone, and the routed trial met setup at SS.
No stage was rebalanced.
The pilot read stays in one cycle with no register ahead of the SECDED decoder, so the fallback of section Pilot read path is not taken, and the bit slices stay as section Bit slices gives.
The only class that the trial left near the limit for a reason in the RTL is the output head, which the buffer above removes.
The trial ran the release 2.1 RTL.

On the release 3.0 RTL the grade's first sign-off missed two items (run record r47).
The timing repair after placement had taken the buffer of ``rx_tvalid`` out, so the port met logic directly, and the flow now puts back every port buffer that a repair takes out, after the repairs of placement, of the tree stage and of global route.
An inverter that the repair puts on a port counts as its buffer, so the 1.0625 GHz layouts are unchanged by this.
The logic power was 21.54 mW, and 21.73 mW with the port buffer back, against the goal of 21.5 mW, with the setup repair buffers as the largest excess over the default layout scaled by the clocks.
Synthesis at high effort gives a netlist of 45,507 cells that placement repairs with 582 fewer buffers, and takes the logic power to 20.84 mW, so the grade is synthesized that way (``SYNTH_EFFORT`` in ``flow/fast.mk``).
A power recovery after global route changed no cell, and a price on switching power in synthesis gave 20.96 mW for 1,173 more cells.
Run record r48 gives the grade's sign-off figures.

Synthesis counts the port budgets from the clock's source and the registers from its own estimate of the tree, so it reported the grade's paths from ``read_pointer`` to the data ports about 105 ps short, where placement and sign-off, which count both from the mean register arrival, found them met.
With a clock latency given to synthesis (``SYNTH_CLOCK_LATENCY``), ports and registers count from the same arrival, and the grade's datapath estimate rose from -67.9 ps to +3.5 ps.
At global route that netlist failed 1 endpoint at -4.5 ps, against 35 at -24.2 ps, with 14.4% SLVT against 18.9% (run record r52).
Routed and signed off, it kept +14.1 ps of setup slack at SS against +18.2 ps and took 21.146 mW of logic power against 20.844 mW, with a tree 17 ps deeper by the clock script (run record r53).
The gain at global route did not reach the signed-off layout, and the logic power margin would have halved, so the grade keeps the synthesis of release 3.0 and the setting stays unset.

Lock-step against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock-step run (``make lockstep``) places the release 1.1 RTL (commit 46bc387) and the current RTL under the testbench, which sees only the current outputs.
Release 2.0 matched release 1.1 on every output port at every edge.
The buffer of release 3.0 shows another value on the data ports between transfers, which the stream protocol allows, so each output port is now compared by one of three rules:

- A port compared at every edge must equal the reference at each rising and falling edge of ``clk`` and ``hclk``, with the values settled before the edge.
- A stream payload port is compared at those edges only while both sides have the valid high and have made the same number of transfers.
- A port compared by transfers is judged on the ordered list of the transfers that it takes part in, at the rising edges of ``clk``, and on the count of those transfers at the end of the run.

For the output stream the list holds ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` of each cycle with ``fft_tvalid`` and ``fft_tready`` high.
For an input stream it holds the input beat of each cycle in which the valid and that side's ready are high, so a ready that rises a cycle apart passes as long as both sides take the same beats in the same order.
A current port that is unknown where the reference is known is a difference under every rule.
The compare is four-state and strict, so an unknown bit passes only where it is unknown on both sides.
The target reads release 1.1 from the history with git, so it fails in a shallow clone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port
     - Rule
   * - ``fft_tdata``, ``fft_tuser``, ``fft_tlast``
     - while valid, and by transfers
   * - ``fft_tvalid``
     - by transfers of the output stream
   * - ``rx_tready``
     - by transfers of ``rx_tdata``, ``rx_tuser`` and ``rx_tlast``
   * - ``tx_tready``
     - by transfers of ``tx_tdata`` and ``tx_tuser``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``, ``scan_out``
     - every edge

A payload difference is reported as "``fft_tdata`` differs at ... ns" while valid, or as "``fft_tdata`` differs in transfer N" in the transfer list, so the first difference of a run names the port.
A run fails when it compares no clock edge or no transfer.
On the release 3.0 RTL (commit b31657f) 12 of 12 runs pass with 132,303 transfers compared in order, and 504 bit-edges are unknown on both sides, against 3,720 before, because the output payload is no longer compared before the first beat.
The 504 all fall before the reset synchronizers act, and no known value is compared there.
The planted fault ``narrow_reads_outside_valid`` still fails it with "first fft_tdata differs".

Lock-step against release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lock-step run of releases 3.2 and 3.3 (``make eco-lockstep``) places the release 3.1 RTL of ``rtl/`` and the patched RTL of ``make eco-sources`` under the unpatched testbench, on its twelve runs.
Both sides take every input from the testbench, and the testbench sees the release 3.1 outputs, because its cases expect release 3.1 in the accesses where section Monitor switched off lets the two differ.
Every output port, stream payloads included, must equal release 3.1 at each rising and falling edge of ``clk`` and ``hclk``, with the values settled before the edge, except in the accesses below.
A current bit that is unknown where release 3.1 is known is a difference.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access
     - Compared by the rule of the monitor switched off
   * - transfer of legal format to 0x030 or 0x034
     - release 3.1 must give the two-cycle ERROR from its address phase on, and the patched RTL must give OKAY after its own wait states, with zero as read data. ``ahb_hreadyout`` and ``ahb_hresp`` are not compared between the two until the testbench has taken the transfer.
   * - read of CTRL or IRQ_EN with CTRL[8:6] or IRQ_EN[10] last written nonzero
     - the patched ``ahb_hrdata`` must equal the release 3.1 data with those bits as written, and the handshake is compared at every edge
   * - ``ahb_hrdata`` after either kind of read, until the next read returns its data
     - the patched side must keep the value that the rule gave
   * - write that changes CTRL[8:6] or IRQ_EN[10]
     - at every edge, and the bits as written are kept for the reads above

The transfers to 0x030 and 0x034 cannot run cycle by cycle on both sides.
Release 3.1 ends them with ERROR after two ``hclk`` cycles, while the patched RTL passes a read through the command FIFO with 6 to 8 wait states, and the testbench queues its next transfer behind the ERROR.
While such a transfer is open, the testbench therefore sees the patched side's wait states, with HREADYOUT and HRESP low, and then the two cycles of an ERROR, which is the response that its case expects.
HREADY, which the testbench drives from the HREADYOUT that it sees, holds both sides until the ERROR ends, and the testbench drives IDLE in the ERROR's second cycle, so both sides are idle and aligned when the next transfer starts.
Meanwhile release 3.1 has ended its own ERROR and stays idle.
A write to 0x030 or 0x034 is taken with no wait state by the patched RTL, and the testbench then sees exactly the release 3.1 response.
A read adds its wait states to the run, so the host transfers after it, and the end of the run, come that many ``hclk`` cycles later than in the run against release 3.1 alone.

The rule holds only while ``errpow_en`` has never acted.
The check keeps CTRL[8:6] and IRQ_EN[10] as last written, cleared by a reset of ``clk``, and a run fails when a receive beat is transferred or still in flight while ``errpow_en`` is written set or in the 16 ``clk`` edges after the write that clears it, because a symbol start could then load the setting.
A run also fails when a transfer to 0x030 or 0x034 is still open at its end, and for the reasons that the lock-step against release 1.1 gives.
The summary lists every access compared by the rule, with the response and data of both sides.

Only the ahb run touches the new registers and bits, with a read and a write of 0x030, reads of CTRL and IRQ_EN with the new bits set, and the four writes that set and clear them (run record r55).
No symbol starts while its ``errpow_en`` is written set.
No run accesses 0x034 or 0x038, so a patched RTL that answers OKAY at 0x038 or reads ERRPOW_COUNT wrongly passes this check, and those accesses are left to the release 3.2 testbench.
The kept clear request of release 3.3 differs from release 3.1 only where a clear request misses the shadow of the symbol start at which a pending clear completes, and the twelve unpatched runs pass against release 3.1 with it (run record r60), so that case is left to the patched alignment run.

Verification at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The grade's sign-off runs the testbench with ``clk`` at 833 ps, and its workload run must print a ``branch_msps`` of at least 75.0.
Its configuration runs the bench, coverage and mutants at 833 ps on the shared RTL, and the default's runs them at 941 ps.
In release 3.0 the ahb run failed at 833 ps on every RTL, because its clip-race calibration of the STATUS clear could not settle at 3.0012 ``clk`` periods to one ``hclk`` period, and the grade's bench, coverage, mutant and gate-level items of that run stood as pending.
Release 3.1 makes the calibration reach the phases that it needs at any ratio (section Verification), so nothing is pending.
The planted fault ``status_clip_clear_wins``, a clear that wins over an event in its cycle, fails the ahb run at 833 ps on its in-cycle races, as it did at 941 ps (run record r50).

At 833 ps coverage reaches 98.5% of lines and 97.2% of branches, and the mutants of the draw are caught 27 of 30 and 19 of 20, as at 941 ps (run record r50).
The survivors are mutants 9, 15, 17 and 93, those of ``since_shift``, ``upd_shifted``, the response FIFO's read pointer and ``upd_count`` in section Verification, and no port can observe them at any ``clk`` period, because the reasons given there hold in cycles.

Three planted faults of the new buffer must fail the bench: ``output_read_pointer_stuck`` (the read pointer does not step on a transfer), ``output_write_pointer_stuck`` (the write pointer does not step on a push) and ``output_entry_loaded_when_full`` (the second entry loads whenever a beat is full).
The faults ``output_head_gate_stuck`` and ``output_spare_gate_stuck`` keep their names and now hold the gate of the first and of the second entry closed.
A fourth, ``output_entry1_reset_dropped``, removes ``rst`` from the enable of ``u_entry1_gate``.
Its power-up value, or the beat that the entry held before the reset, then shows on ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` while ``fft_tvalid`` is low and exactly one beat has been transferred since the reset.
It passed every run of release 3.0, whose testbench did not check the rule of the PIM canceller interface, section Output between transfers, and it fails the reset_clk run from release 3.1 on.

Layouts, sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the RTL changed, the default layout and the compact derivative are laid out again from the release 3.0 RTL and signed off again with ``--record``, so neither stays byte for byte that of release 2.1.
The derivative keeps its outline unless its datapath fill at placement passes 65% (section Outline derivation).
``make signoff`` builds the three layouts side by side with five threads each and then signs them off two at a time, because a sign-off run takes up to a third of the memory.
Each layout runs its own checks after its sign-off, and the RTL checks run once.
``make handoff`` writes ``build/handoff``, ``build/handoff_compact`` and ``build/handoff_fast``.
The grade's sign-off plants its eight layout faults (``fast_*``) in its own build, and the RTL faults stay in the default's configuration.
Each of the project's own checks (scan shift, clock report, SLVT share, floorplan and slice checks, four-state reset check, TAPS sweep and model comparison) has a planted fault under ``[[fault]]`` in ``signoff/pim_canceller.toml``, and the layout checks have theirs again in ``signoff/pim_canceller_compact.toml`` and ``signoff/pim_canceller_fast.toml``, planted in the derivative's and the grade's own builds.
So has each decision of the release 1.1 logic, as a patch of ``rtl/`` that the bench must catch, and the sign-off's ``faults`` check sees each one fail.
CI places the three layouts side by side, the grade from its own synthesis, and runs the floorplan, slice, datapath fill and early checks of each.
It also checks the equivalence of the default and the grade, runs the grade's bench beside the default's, and runs the coverage and mutants of both side by side, the grade's at 833 ps.
Run record r47 lays out the release 3.0 RTL in the three layouts, and run record r48 gives their sign-off figures beside those of r41 and r44.
Release 3.1 keeps the three layouts byte for byte, and its release run r54 signs all three off.


Timing budgets
--------------

Clock period
~~~~~~~~~~~~

At SS with 5% OCV, 28 ps of setup uncertainty and the clock-to-output and setup of a scan flop, a stage of the 941 ps period has about 776 ps of logic.
The multiply with its 20:1 tap select needs about 840 ps and the shift, rounding, saturation and add about 960 ps.
The update column therefore has four stages, and the select, the multiply, the shift and the add each take a stage.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers.
Each stream port is registered on both sides and no input reaches an output through logic, and each port path is therefore a wire, at most one buffer and the input select of a buffer entry between a pin and a flop.
The time left for that path is the period less the external delay and the setup uncertainty.
From release 3.0 the paths of ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` also pass the entry multiplexer of the FFT output buffer and the buffer tree of its select (section Data ports after the multiplexer).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Period
     - External delay
     - Left for the path
   * - ``tx_tdata``, ``tx_tuser``, ``tx_tvalid`` (in)
     - 941 ps
     - 330 ps
     - 583 ps
   * - ``rx_tdata``, ``rx_tuser``, ``rx_tlast``, ``rx_tvalid`` (in)
     - 941 ps
     - 375 ps
     - 538 ps
   * - ``tx_tready``, ``rx_tready`` (out)
     - 941 ps
     - 470 ps
     - 443 ps
   * - ``fft_tdata``, ``fft_tuser``, ``fft_tlast``, ``fft_tvalid`` (out), ``fft_tready`` (in)
     - 941 ps
     - 470 ps
     - 443 ps
   * - AHB-Lite and ``irq``, each way
     - 2.5 ns
     - 1.25 ns
     - 1,222 ps

All budgets leave at least 440 ps, the least being 443 ps on the paths that cross the channel to the FFT and the ready signals back to the DFEs.
The port registers are kept within 30 ps of the mean clock arrival, so that their skew takes only a small share of these margins.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the west pin, runs a trunk on M5 and M6 to the middle of the datapath, and balances the gated and ungated branches.
It aims at 300 ps of insertion delay and 60 ps of skew at SS, against limits of 350 ps and 80 ps, which match the TX and RX DFEs that share the streams synchronously.
An ICG adds 56 to 66 ps at SS, which would give about 85 ps of skew if left unbalanced and about 360 ps of insertion if padded.
Each clock gate therefore takes the place of a tree level instead of adding one.
The tree reaches the gate inputs, and the inputs of the last buffer level on ungated branches, in 240 ps.
The gate, or that last buffer, adds about 60 ps, which gives 300 ps at each sink and leaves the 10 ps spread of the gate delays inside the skew aim.
The clock gates are at least x4, and each gated net is given to the tree builder so that gated and ungated sinks are balanced together.
The tree uses LVT buffers of sizes x12, x8 and x4, its wires are estimated on M5, and the tree builder is bounded to 55 ps of skew so that it does not spend skew on timing.
Each SRAM is clocked through a clock gate of its own, whose clock pin is left out while the tree is built.
Each of these gates then takes the place of the nearest leaf buffer that drives only ungated registers, on the net into that buffer, so that the SRAMs are clocked with the flops and not ahead of them.
Flops and clock buffers use LVT.

The tree of the signed-off layout (runs r17 and r19, which are the same layout) is described below.
The ``clk`` pin lies on the west edge at y = 109.5 um, and its net runs to the root buffer near the middle of the core at (59.6, 108.8) um.
The trunk nets are routed mostly on M5 and M6, with short pieces on M7 and the via stacks down to the buffer pins.
Every sink is five buffer or gate levels below the root.

.. list-table:: ``clk`` tree levels in run r19
   :header-rows: 1

   * - Level
     - Cells
     - Drives
   * - 0 (root)
     - 1 BUFx12
     - level 1
   * - 1
     - 5 BUFx12, 1 BUFx8
     - level 2
   * - 2
     - 20 clock gates (14 ICGx8DC, 5 ICGx6p67DC, 1 ICGx5p33DC), 4 BUFx12, 2 BUFx8, 7 BUFx4
     - level 3
   * - 3
     - 38 BUFx12, 33 BUFx8
     - level 4
   * - 4 (leaf)
     - 146 BUFx12, 345 BUFx8, 3 BUFx4
     - 8,282 registers and 4 SRAM clock pins

The clock gates take the place of level 2 as intended, so gated and ungated sinks see the same number of stages.
The tree script sets every gate to ICGx4 before the tree is built, and the timing repair after the tree, which sizes all cells together, then moves them to the larger DC variants.
No gate of the layout is smaller than x4.
The one ICGx5p33DC (``u_coefficient_bank.branch[2].column[0]``) drives 144 registers through two leaf buffers, like the other gates of the coefficient bank.
Its delay of 31.5 ps at SS lies inside the 27.0 to 32.6 ps of the other nineteen, and its output arrives at 134.2 ps, inside their 133.8 to 140.2 ps, so a larger gate would add area and clock power and not improve the balance.
The delays of the DC variants are about half of the 56 to 66 ps that the estimate above assumed for an ICGx4, and the tree builder balanced the gated branches against the ungated ones without padding.
The ``hclk`` tree has 21 buffers in three levels and 461 sinks.

The four SRAM clock pins hang on the leaf nets ``clknet_leaf_140_clk``, ``clknet_leaf_167_clk``, ``clknet_leaf_190_clk`` and ``clknet_leaf_198_clk``, between 5.9 and 8.7 um from their leaf buffers.
With the sign-off parasitics of run r19 and no derate, the SRAM clocks arrive 17 to 22 ps after the mean clock of the registers that drive their inputs at SS, and 9 to 13 ps after it at FF.

.. list-table:: Clock figures of the project's clock script in run r19 (registers and SRAM clock pins, no derate)
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
   * - SS
     - 232.5 ps
     - 25.3 ps
   * - FF
     - 135.6 ps
     - 19.7 ps

The clock script, the SPEF view and the sign-off each extract the routed layout in their own way, and their ``clk`` arrivals differ by a few picoseconds.
The clock script extracts the layout with the kit's rules and the technology LEF, which gives the vias no resistance.
The SPEF view is the router's own extraction in the final stage, on a database to which the platform's RC settings have given the via resistances, and it carries 7% more net capacitance than the kit's rules give.
The sign-off extracts the layout afresh with the kit's rules and the platform's via resistances of 17.2 ohm (V1 to V3), 11.8 ohm (V4 and V5), 8.2 ohm (V6 and V7) and 6.3 ohm (V8 and V9).
Its capacitances equal those of the clock script, and the resistance of the tree's nets, summed over their segments, rises from 185 to 413 kohm.
The via resistance therefore puts the sign-off's arrivals 5 to 6 ps after the clock script's, and the SPEF view lies between the two.

.. list-table:: ``clk`` arrivals at the registers and SRAM clock pins by the clock script's method on each extraction, release 1.1 (r22)
   :header-rows: 1

   * - Parasitics
     - Insertion, SS / FF
     - Skew, SS / FF
     - Mean arrival, SS / FF
   * - clock script
     - 232.8 / 135.8 ps
     - 25.3 / 19.9 ps
     - 213.5 / 121.7 ps
   * - SPEF view
     - 235.5 / 138.5 ps
     - 25.6 / 19.6 ps
     - 216.1 / 124.8 ps
   * - sign-off
     - 238.8 / 141.5 ps
     - 26.3 / 21.4 ps
     - 218.6 / 126.6 ps

On the release 1.0 layout (r24, which is that of r19) the three give insertions of 232.5, 235.3 and 238.5 ps at SS.
The clock script's extraction with the sign-off's via resistances gives the sign-off's figures exactly.

The sign-off times every path on its own extraction and reads neither the SPEF view nor the clock script's file.
Its clock figures are the mean and the spread of the register latencies at SS, each taken midway between the early and the late arrival with the derates in place and without the SRAM clock pins.
They are 213.0 ps and 27.7 ps for release 1.1 (r22) and 212.9 ps and 27.6 ps for release 1.0 (r25), and the port budgets count from that mean.
The limits of 350 ps and 80 ps are judged by the clock script.
On the sign-off's parasitics the insertion is 6.0 ps later and the skew 1.0 ps larger, which leaves 111 ps and 54 ps of the limits (r22).

In release 2.0 the tree builder did not keep the register gates at level 2.
Counted in buffers between the ``clk`` pin and the gate, the 48 register gates of run r41 sit below three (33 gates), four (8) or five (7), where the 20 gates of r32 sat below two (4) or three (16).
The gates with two buffers between them and their registers sit below three buffers, and those with one below four or five, so the tree builder balanced each gate's subtree by the levels above the gate.
The SRAM gates each take the place of a leaf buffer, below five buffers like it.
The tree step of run r41 hung the SRAM gates on ``clknet_5_2__f_clk``, ``clknet_5_12__f_clk`` and, for both pilot SRAMs, ``clknet_5_6__f_clk``, 8.7 to 33.2 um from the leaf buffers whose places they take.
The SRAM gates stay ICGx4, whose delay (about 57 ps at SS) is longer than a leaf buffer's, so the SRAM clock pins are the latest sinks of the tree, 244.5 to 252.5 ps at SS against a register mean of 221.6 ps.

.. list-table:: Clock figures of release 2.0 (run r41, registers and SRAM clock pins)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clock script, insertion and skew
     - 252.5 and 42.8 ps
     - 145.7 and 26.9 ps
   * - sign-off, mean and spread of the register arrivals
     - 221.6 and 28.1 ps
     -

Both stay under the aims of 300 ps and 60 ps, and 97.5 ps and 37.2 ps under the limits.

Pilot read path
~~~~~~~~~~~~~~~

A reference read must reach the DMRS history in one cycle.
The path is the SRAM clock-to-output (218 ps, 240 ps with its 10% derate), up to 70 um of wire from the far SRAM across the channel and the near SRAM, the buffer select, the SECDED correction and the input select of the history.
It comes to about 780 ps against the 913 ps left after uncertainty.
If placement shows that the path cannot close, the correction moves to the next cycle and fixes the history entry in place before the MAC reads it, so that the read still reaches the history in one cycle.
The path had 93.8 ps of slack at SS in run r19 and 105.7 ps in r32.
Behind the SRAM clock gates of release 2.0 it keeps 85.3 ps (run r41, from pilot SRAM 1), because the SRAM clocks arrive about 25 ps after the register mean, as section Clock tree gives.

Throughput
~~~~~~~~~~

A beat takes 16 cycles, and the block processes 1062.5/16 = 66.4 Mbeat/s, one sample of each branch per beat.
Against the line rate of 61.44 Msample/s this is a margin of 8.1%.
The margin holds only if beats follow each other without a lost cycle, and the sequencer therefore starts a beat 16 cycles after the previous one whenever a receive beat is waiting and the output buffer has room.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops and clock buffers are LVT, critical paths may use SLVT up to 32% of the cells (about 15,700 at 49,000), and the rest is RVT.


Power and IR drop
-----------------

Static IR drop is held to 3% of the supply on each rail at the power of the workload, which is 21 mV at the 0.70 V of the typical corner.
Each 2048x39 SRAM is counted with 3 mW and each 256x128 SRAM with 2 mW, on top of the clock power in its Liberty view (1.345 pJ per edge, about 2.9 mW at full rate).
The four SRAMs then draw about 21 mW together, or 31 mA, through their M4 supply pins.
The figure counts the SRAM clock power twice and is conservative.
The M5 and M6 straps cross the SRAM supply pins, and the M9 straps, which are the supply pins of the block, lie 21.6 um apart over the whole core.
The drop is judged from the block's own supply pins, the M9 straps, which the chip's grid feeds along their whole length.
The drop of the chip's grid and bumps above those pins adds to the block's own, so the 3% is shared out between the two levels: the block keeps its own drop well under 1% and leaves the rest to the chip.
The power of the logic comes from the workload on the final netlist.
The SRAM views are typical-only and abstract, so all timing and power figures that involve them are estimates, and sign-off applies a 10% derate to them.


Power
-----

The block's power is the sign-off's figure at TT on the workload run, averaged over the whole run.
The logic is charged from the activity of the final netlist in that run, and each SRAM from its Liberty view plus the power that section Power and IR drop states for it.
The SRAM views are typical-only and abstract, so every figure that includes them is an estimate.
The fresh layout of the release 1.1 function draws 44.44 mW (runs r32 and r33), and ``make power-report`` splits it.

.. list-table:: Power by kind on the workload, fresh layout (r32), mW at TT
   :header-rows: 1
   :widths: 60 20 20

   * - Kind
     - Cells
     - Power
   * - SRAMs, Liberty views (estimate)
     - 4
     - 12.00
   * - SRAMs, stated power (estimate)
     - 4
     - 10.00
   * - combinational logic
     - 41,769
     - 8.31
   * - flops without a clock gate, ``clk``
     - 4,404
     - 7.46
   * - clock buffers
     - 559
     - 4.23
   * - flops behind a clock gate
     - 3,885
     - 1.95
   * - flops on ``hclk``
     - 461
     - 0.23
   * - hold cells
     - 3,684
     - 0.20
   * - clock gates
     - 20
     - 0.07
   * - total
     -
     - 44.44

Leakage is 0.60 mW, of which the SRAM views give 0.52 mW.
Each SRAM view charges 1.345 pJ on every ``clk`` edge whether its ports are enabled or not, so the four SRAMs' clock energy (11.44 mW) exceeds that of all flops together (9.63 mW), although the workload enables each alignment SRAM in 5.2% of the cycles and pilot SRAM 0 in 8.9%, and never enables pilot SRAM 1.
The datapath is busy in 82.7% of the cycles (MAC columns), and most of its other register groups load in 5% to 21% of them.
Run record r34 gives the power by unit, the load rate of every register group without a clock gate and of every SRAM port, and how each was counted.

The changes below were derived in run record r34 from these figures, and release 2.0 built the first three.

.. list-table:: Power changes proposed for release 2.0, estimated from r32
   :header-rows: 1
   :widths: 36 12 52

   * - Change
     - Saving
     - Cost and risk
   * - RTL clock gates through ``pim_clock_gate`` on the 31 register groups that save 0.05 mW or more each
     - 4.32 mW
     - An ICG, a small enable and the buffers of its branch each, about 125 to 190 cells. Enables from registers have 713 ps at SS. The six gates whose enables start at ``tx_tvalid``, ``rx_tvalid`` and ``fft_tready`` (1.36 mW) have 241 to 381 ps and need a trial layout. Insertion stays near 225 ps against 350 ps, and the test enable stays ``scan_en``.
   * - A clock gate in front of each SRAM's clock while neither of its ports is enabled
     - 10.89 mW (estimate)
     - Four ICGs, and the SRAM clock pins must stay balanced with the register tree behind them. The saving exists only in the abstract views, and a compiled SRAM may already stop its clock when idle.
   * - Scan chains restitched by clock leaf after the tree
     - 0.13 mW
     - About 2,250 fewer hold cells on scan inputs. The chain order changes and the tester takes it from the hand-off.
   * - ``HOLD_SLACK_MARGIN`` from 10 to 4 ps, from the flow-to-sign-off correlation
     - 0.07 mW at most
     - About 3.5 ps of hold slack left at sign-off. It removes mostly the cells that the restitch removes, so it waits for that.

Release 2.0 takes the first three, with 28 register gates instead of 31, because the three MAC multiply stages stay ungated (PIM canceller design review, finding 17).
``HOLD_SLACK_MARGIN`` stays at 10 ps.
Release 2.0 draws 29.50 mW on the workload (run r41), of which the SRAMs 11.10 mW (estimate), which leaves 18.40 mW for the logic, against goals of 31.0 and 19.0 mW.

.. list-table:: Power by kind on the workload, release 2.0 (r41) against r32, mW at TT
   :header-rows: 1
   :widths: 52 16 16 16

   * - Kind
     - Cells
     - Power
     - Change
   * - SRAMs, Liberty views (estimate)
     - 4
     - 1.10
     - -10.91
   * - SRAMs, stated power (estimate)
     - 4
     - 10.00
     - 0.00
   * - combinational logic
     - 40,376
     - 8.14
     - -0.18
   * - flops without a clock gate, ``clk``
     - 1,856
     - 3.97
     - -3.49
   * - clock buffers
     - 710
     - 3.11
     - -1.12
   * - flops behind a clock gate
     - 6,433
     - 2.72
     - +0.77
   * - flops on ``hclk``
     - 461
     - 0.23
     - 0.00
   * - hold cells
     - 2,144
     - 0.10
     - -0.09
   * - clock gates
     - 52
     - 0.14
     - +0.07
   * - total
     -
     - 29.50
     - -14.94

The measured savings follow the estimates: 2.77 mW for the 28 register gates on their groups and gates (2.76 mW estimated without the leaf buffers, whose share appears in the clock buffers), 10.88 mW for the SRAM gates (10.89 mW, both on the abstract views) and 0.135 mW for the restitch (0.13 mW), which left 407 hold cells on scan inputs of 2,144 in all.
Run record r41 gives each gate's saving beside its estimate.
It measures them with ``make power-report``, whose ``POWER_BASELINE`` and ``POWER_BASELINE_LAYOUT`` name the sign-off folder and the layout folder of a baseline, here the sign-off of the release 1.1 sources rebuilt from b74e5d4.
The report sets the power by kind and by unit of both sign-offs side by side and gives the measured saving of each change beside the estimate of r34.
A register gate saves the power of its group's flops in the baseline less their power and the gate's own in the new layout, and the leaf buffers that the gates replace show as 1.12 mW less in the clock buffers.
An SRAM gate saves the internal power of the SRAM view less that of the view and the gate, which stays an estimate on the abstract views.
The restitch is judged by the hold cells on scan inputs, 0.135 mW against 0.132 mW estimated.
Each group is found by the registers that the workload counts name for its gate, and the report fails when a group's flops differ between the two layouts or when a gate clocks other flops than its group.

Release 3.0 draws 29.583 mW on the workload in the default layout, 0.084 mW more than release 2.0, and 32.005 mW in the 1.2 GHz grade at 833 ps (run r48, repeated byte for byte by the release run r49).
``make power-report`` compares the two entry gates of the FFT output buffer with the head and spare gates of release 2.0 as one group of 262 flops.
The buffer draws 0.007 mW less than the head and spare did, because its two gates open on 5.3% of the edges together, where the head and spare gates each opened on 5.2%.
The default's rise is in the combinational logic (0.177 mW, among it the entry multiplexer), and its clock tree draws 0.085 mW less (run record r51).

.. list-table:: Power by kind on the workload, release 3.0 against release 2.0 (r41), mW at TT (run record r51)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 2.0
     - Default of 3.0
     - 1.2 GHz grade
   * - SRAMs, Liberty views (estimate)
     - 1.098
     - 1.098
     - 1.161
   * - SRAMs, stated power (estimate)
     - 10.000
     - 10.000
     - 10.000
   * - combinational logic
     - 8.137
     - 8.314
     - 9.435
   * - flops without a clock gate, ``clk``
     - 3.966
     - 3.950
     - 4.518
   * - clock buffers
     - 3.111
     - 3.026
     - 3.361
   * - flops behind a clock gate
     - 2.716
     - 2.694
     - 3.014
   * - flops on ``hclk``
     - 0.230
     - 0.230
     - 0.230
   * - hold cells
     - 0.103
     - 0.115
     - 0.133
   * - clock gates
     - 0.137
     - 0.156
     - 0.154
   * - total
     - 29.498
     - 29.583
     - 32.005

The grade's ``clk`` runs 1.1297 times as fast as the default's, while its workload run is only 1.1092 times shorter, because the ``hclk`` parts of the run keep their time.
At the same energy per ``clk`` edge the faster clock accounts for 2.43 mW of the grade's 2.422 mW more, and at the same energy per run for 2.05 mW.
The grade's own netlist therefore adds between -0.05 and +0.33 mW of dynamic power, and 0.04 mW of leakage in its SLVT cells (18.9% of the cells against 9.3%).
Its largest share is the repair buffers, 870 more than in the default, at 0.08 to 0.12 mW beyond the clock, and the clock tree costs no more than the rate of the clock gives.
The flow's power recovery after global route changed no cell of the grade with the slow corner alone, as with both corners (run record r51).
Run record r51 ran the report on the default of release 3.0 against release 2.0 and on the grade against the default, for the grade with ``POWER_PERIOD_NS=0.833``.
The workload counts now take the ``clk`` period from the layout's flow settings, so the grade needs that setting no more, and ``POWER_PERIOD_NS`` only overrides it.
The report classes hold cells as the sign-off's hold cell tables do, by the pins at the end of their buffers, and lists those whose buffers start at an input port apart.
Run record r51 counted 431 hold cells on scan inputs in the default of release 3.0, where the hold cell tables count 407 (run record r48), because it counted with them the 24 behind a scan-in port, and the restitch figures of r41 counted those on both sides too.
The report now gives 407 and 24, and it judges the restitch by the 407 alone, since no restitch moves a cell behind a port.


Size
----

The plan estimated the cells by unit at TAPS = 4, and the first synthesis counted them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit (TAPS = 4)
     - Plan
     - First synthesis
   * - MAC columns (3)
     - 19,500
     - 14,312
   * - update columns (3)
     - 9,000
     - 6,766
   * - basis generator
     - 6,500
     - 6,021
   * - coefficient bank
     - 3,500
     - 6,733
   * - tap histories
     - 2,900
     - 3,382
   * - stream inputs, alignment buffer, output and sequencer
     - 3,300
     - 5,733
   * - host interface and pilot buffer logic
     - 2,100
     - 3,664
   * - top-level logic
     -
     - 905
   * - total
     - about 46,800
     - 47,516

The first synthesis has 9,014 registers, and 17.5% of its cells are SLVT.
The coefficient bank holds 4·NCOEF·36 flops (1,728 at TAPS = 4) and the tap histories 4·2·(TAPS+1)·32 + 5·32 flops (1,440).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - TAPS
     - COLUMNS
     - Cells (plan)
   * - 3
     - 3
     - about 45,700
   * - 4
     - 3
     - about 46,800
   * - 5
     - 4
     - about 57,400
   * - 6
     - 4
     - about 59,000

A fourth column adds a MAC and an update column, about 10,000 cells, so TAPS above 4 is chosen only with 20% headroom at the first synthesis.
The first synthesis lies 3% under 49,000 cells, which leaves no such headroom, so TAPS is 4.
The cell setting of the sign-off limits is 98,000, twice the planned size, because synthesis settings alone move the count by half.


Verification
------------

The Python model follows the section Arithmetic bit for bit and generates the test cases with their expected outputs.
The self-checking testbench drives the streams and the AHB port from those cases and compares each output beat and each register read.
Its runs are workload, stalls, reset_clk, reset_hclk, pingpong, delay, saturation, ecc, modes, ahb, alignment and align_lost.
The alignment run requests a resynchronization while the FFT holds the output, with three receive beats started, two in the RX input buffer, and two transmit beats in the TX input buffer behind the overwrite rule, and the model predicts every output beat.
The reset_clk run ends a sample write as ``rst_n`` falls, lets the reset act at the fifth ``clk`` edge after the data phase of a DELAY write, the earliest edge of its register update, and checks that both writes are lost.
The align_lost run takes the lead to -32768 with the receive stream alone, checks that ``align_lost`` is still clear there and set one beat later, then resynchronizes and runs normal traffic.
It lasts 535,927 ``clk`` cycles, which took 0.8 to 1.4 s in the simulator and 2.9 to 4.9 s in Verilator on the shared build machine, against at most 0.55 s for any other run.
Release 1.0 left it outside its design file, and release 1.1 made it the twelfth run of the sign-off's bench, gate simulation, coverage and mutant checks, as given below.
The workload run sustains back-to-back beats and prints the throughput per branch as ``FIGURE branch_msps``, which must reach 66.4, and its activity gives the power for the IR drop.
The testbench runs at the planned TAPS only, so a script of the project runs it against the model at each TAPS from 3 to 6.
The findings of the design review, and the run that covers each, are listed in the PIM canceller design review.
The directed cases of the clipping hold sit in the existing runs: each full-scale code on I and on Q alone and the near misses 0x8001 and 0x7FFE (saturation), the hold on and off in DMRS and empty symbols with the coefficients read back, and ``clip_hold`` written in the middle of a DMRS symbol whose last body beats are clipped (modes), ``rx_clipped`` from a cyclic-prefix beat and from a non-DMRS symbol, with ``irq``, and the STATUS clear race below (ahb), and a reset of each clock domain alone with ``clip_hold`` set in traffic, with an access in the first cycle after it (reset_clk, reset_hclk).

The cases of the clipping hold in traffic sit in the same runs.
The modes run sets ``clip_hold`` with ``cancel_en`` clear in DMRS and empty symbols that adapt, checks that the output equals the receive stream and reads the coefficients back.
The stalls run takes clipped samples under the hold with stalls on all three streams.
It also lets the FFT take one beat each 40 cycles across two symbol starts at which ``clip_hold`` changes, and checks at each of those beats that the RX input buffer is full, so that each beat starts and is loaded into the canceller output while ``fft_tready`` is low.
The alignment run requests a resynchronization under ``clip_hold`` with clipped beats in the output buffer and in the RX input buffer, then clears ``clip_hold`` in the first symbol after it and sets it again in the second.
The ahb run races a clear of ``rx_clipped`` against the last clip event of a beat in a back-to-back train.
The testbench assumes neither the latency of the event nor that of the write.
Calibration trains place both against port edges (the output transfer of the clipped beat and the end of the write's data phase) from the rise and fall of ``irq``, until one edge remains for each.
Each race then lands the clear one cycle before, in or after the event and expects the bit from the order that it measured, and the run fails unless all three orders are reached.
The calibration assumes that ``irq`` passes one ``clk`` flop and three ``hclk`` flops, so a change of that path makes the run fail rather than pass unseen.

The two clocks are asynchronous and the block must work at any ratio of their periods, an exact integer one included, so the testbench does not wait for them to drift.
It moves ``hclk`` against ``clk`` by stretching one low phase, as a free-running clock drifts, and reads the window of each ``irq`` change from the ``hclk`` edges as they came.
A clear trial ends its write half a ``clk`` period before a ``clk`` edge and stretches the low phase after it by a step of an eighth of an ``hclk`` period, so that the ``hclk`` edges that carry ``irq`` meet the landing edge at every phase.
The first event trial of a branch starts its train a sixth of an ``hclk`` period after an ``hclk`` edge, and each later one places an ``hclk`` edge between the remaining candidates.
Before every race, the start race, both resets and the write that races the ``clk`` reset, ``hclk`` is moved so that its rising and falling edges lie as far from the rising ``clk`` edges as they can.
The ahb run passes with ``clk`` at 941, 900 and 833 ps and ``hclk`` at 2.5 ns, and at exact ratios of 2, 3 and 4 to 1, and every run passes at those ratios (run record r50).
At 5 to 1 three trials leave an event window of two edges, and the 11-cycle ``clk`` reset of the reset_clk case lasts less than the case, written for ``hclk`` at 2.5 ns, assumes.

While ``fft_tvalid`` is low, every run checks the data ports against the rule of the PIM canceller interface, section Output between transfers, at each rising ``clk`` edge from the reset on and after each ``clk`` reset.

Two cases of the hold are not reached.
The beats in flight when a resynchronization acts have finished their updates, so a resynchronization between the start of a clipped beat and its updates is not tested, because its cycle depends on the clock crossing.
Input stalls reach no logic of the hold of their own, because the schedule of a beat is fixed from its start.

Each decision of the release 1.1 logic has a planted fault in the sign-off configuration that the bench must catch: the full-scale compare of I and of Q, the near misses on I and on Q, the valid qualifier of the clip flag, the shadow, the copies in the sequencer and in the output unit, the hold term and its ``clip_hold`` term in the error clear, the sticky bit, its clear and its race, IRQ_EN[9] and its term of ``irq``, and the read-back of CTRL[5].
Every one of them failed the bench in the faults check of the release run r27 on the patched sources, and again on the folded sources (r31, r33).
The mutants of the sign-off's draw fall outside the release 1.1 logic, in the default draw and in nine others drawn for the fold (run record r30), so the mutant scores say nothing about these tests.

The cases of the alignment and reset rules that release 1.0 left untested came with release 1.1 and run in the sign-off's bench, which holds the align_lost run as its twelfth run.
The align_lost run holds the lead at -32768 and lets a transmit write meet the alignment read of a receive beat in one cycle.
The testbench presents the transmit beat after the receive beat is transferred, so with the pipeline idle it is written, into the other alignment SRAM, in the cycle in which that beat reads.
The model takes such a write together with the read, as section Lead states, so the lead stays at -32768 with ``align_lost`` clear, and the next read alone flags it.
The model of release 1.0 applied the read and then the write, and flagged ``align_lost`` in that cycle where the RTL does not, which the case showed and release 1.1 corrected.

The alignment run places a CTRL write with ``resync`` so that a symbol start falls in the resynchronization cycle.
The beat follows the new numbering and is checked for TLAST against the symbol before it, which the model now expresses.
The next symbol start, which also follows a beat without TLAST, is not checked.

The align_lost run then lets 32,865 transmit beats follow ``align_lost`` without a resynchronization, with adaptation off, which brings the counter back into the window.
The next 20 receive beats read their own transmit beats and are checked.
The next 80 read older slots, so their data is undefined, as is that of the three beats after them, and the last beats read zero and flag ``tx_underrun``.
The testbench checks TUSER, TLAST, order and STATUS for every beat and skips only the data that the case marks undefined.
The model of release 1.0 stopped with an error there, because it judged availability by W-R and not by the counter.

The reset_clk run rewrites a pilot sample with one check bit flipped and lets the reset act at the fifth ``clk`` edge after the data phase.
A later DMRS symbol reads that word, and the case accepts ``ecc_corrected`` set or clear and checks every output, coefficient and register.
In the simulator the write was kept.

The alignment run places the resynchronization cycle on the alignment read of a beat that started in the cycle before it, while the next two beats wait in the RX input buffer.
That beat is cancelled with the old alignment, and the beats after it pass uncancelled until the next symbol start.
No port shows the crossing of the CTRL write before the resynchronization acts (``tx_tready`` falls one cycle after it), so the testbench cannot wait on the observed crossing.
It places the write by the register update at the fifth ``clk`` edge after the data phase, and the case is built so that an update at the sixth edge moves the read out of the resynchronization cycle with the same outcome, so it holds for both latencies that the interface gives.
The symbol-start case above depends on that latency, and an update one edge earlier or later makes it fail rather than pass unseen.

From release 3.3 the alignment run also places a CTRL write that sets ``coef_clear`` and ``cancel_en`` while a clear is pending, so that its update comes from two edges before the edge that loads the shadow of a symbol start to two edges after it.
The testbench checks every output beat and reads CTRL inside the two symbols after the write, so a write whose clear and ``cancel_en`` reach different symbol starts fails.
The update at the shadow-load edge meets the completion of the pending clear, and the planted fault ``clear_taken_dropped`` fails there.
Like the resynchronization cases it places the update at the fifth ``clk`` edge, and a sixth-edge update was not simulated.

The align_lost run lasts 571,631 ``clk`` cycles.
In the release run r27 the twelve runs took 5.4 s of simulation in the sign-off's bench, of which align_lost took 3.2 s, against the limit of 40 s, and each start of align_lost took 49 to 60 s in the gate-level check on the synthesized netlist and 62 to 66 s on the ECO netlist.

The sign-off draws 50 mutants of the RTL and requires the testbench to catch most of them.
On the release 1.1 RTL six survived, and none of them can change a port output under stimulus within this specification, because the beat schedule leaves the mutated logic without effect:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no port output changes
   * - ``column[2].u_mac_column.acc_q[28]`` cleared while the accumulator holds
     - The accumulators are read only in the cycle after the last product of a branch, so the hold arm acts only after the last read of a beat, and the next beat's first product replaces the held value.
   * - ``u_tap_history.window[1].since_shift`` counting wrongly
     - The shift flag of a basis history differs only 5 to 10 cycles after its shift, and the update reads that history 10 to 13 cycles after it.
   * - ``column[1].upd_shifted`` stuck at 0
     - A basis history never shifts between the MAC read and the update read of the same coefficient, so the age offset of a basis column is 0 in every valid update cycle. Only the DMRS history needs the offset.
   * - ``u_response_fifo`` read pointer bit 1 stuck at 1 on the clk side
     - It changes the full flag only while one response waits, and the AHB slave never has a second read outstanding.
   * - ``u_sequencer.upd_count`` without reset
     - The update columns take the count only while the update token, which is reset, is valid, and the token rises in the cycle that loads the count with 0.
   * - ``u_registers.command_addr`` captured without a pop
     - The address is used only in the cycle after a pop, where it equals the value captured in the pop cycle.

Nine further draws (``--seed`` 2, 3 and 5 to 11) left 43 more survivors, all in release 1.0 logic, and the testbench gained cases for each of them that a port can observe (run record r35).
The ahb run now lets another slave on the bus take transfers with ``ahb_hsel`` low and hold ``ahb_hready`` low in their data phases, and checks that writes with room in the command FIFO take no wait state.
The reset_hclk run samples a read at the second ``hclk`` edge after ``hresetn`` rises and expects ERROR, and every run checks that ``tx_tready`` and ``rx_tready`` rise exactly at the third ``clk`` edge after ``rst_n`` rises.
The pingpong, ecc, modes and alignment runs read the reference ready bits after a swap, read ECC_MASK back twice, write ``step_ch`` in a DMRS symbol that runs back to back into the next, and cover unaligned reads at ``tx_delay`` 0, a marked transmit beat meeting an alignment read and a delay step at the overwrite limit.
With them every one of the ten draws passes, and the survivors left are unobservable for the reasons that run record r35 gives.

On the release 2.0 RTL the draw catches 27 of 30 and 19 of 20 (run record r37).
The accumulator mutant is now proved to change no output, and the command address mutant is gone with the load multiplexer behind its gate.
The survivors are those of ``since_shift``, ``upd_shifted``, the response FIFO's read pointer and ``upd_count`` in the table above.
The sign-off sets two more aside without proof: an inverted address bit of pilot SRAM 0, and ``push`` stuck at 1 in the load select of the FFT output spare, which stands behind a gate enabled by ``push`` and so changes nothing unless ``scan_en`` is high.
Release 3.0 removes the spare and its load select, so the second of these has no counterpart in its RTL.
No survivor lies in the enable of a gate.
A gate held open in front of a stage that reloads its own held value (the basis stages, ``sum_*``, ``narrow_*``), in front of a group that keeps its load multiplexer or in front of an SRAM changes only power, and such a mutant is unobservable.
A gate held open in front of any other group reloads that group from its sources on every edge, which the stall runs must catch.
The output entries of release 3.0 are such groups, because they have no load multiplexer.

RTL freeze
----------

The RTL was frozen at commit bdb2f2e, after the first whole sign-off run passed on it.
The outline is frozen with it: a die of 154.818 x 214.920 um and a core of 150.498 x 210.600 um at (2.16, 2.16), which the placed cells, taps and SRAMs fill to 55.8% after routing.
After the freeze, each change of the RTL needs a reason from a report, a review or a failing test, stated with the change.
Release 1.1 changed the RTL first as a patch on a copy of the frozen sources, and the sources now hold that RTL, as section Releases describes.
Release 2.0 changed it for power, with run record r34 as the reason.
Release 3.0 changed the FFT output buffer for the timing of the 1.2 GHz grade, with run records r41 and r46 as the reason (section "The 1.2 GHz speed grade").


Releases
--------

Each release is rebuilt and signed off from a clean clone of its commit with an empty build folder by ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff RUN=rNN``, and the README lists the releases with their commits and release runs.
The sources hold the function of release 1.1, whose RTL, model, test cases and testbench were folded in from its ECO, the register and SRAM clock gates and leaf-ordered scan chains of release 2.0, the two-entry FFT output buffer of release 3.0 and the testbench of release 3.1.
``make signoff`` lays them out afresh with the flow in the frozen outline of release 1.0, in the outline of the compact derivative and as the 1.2 GHz grade, and signs the three layouts off.

Release 1.0 (commit ea1e92c) is the frozen RTL laid out by the flow (run record r19) and signed off in run r20.
Release 1.1 (commit e3e00f5) added the receive clipping hold as a functional ECO on the routed database of release 1.0, and was signed off in run r27 at 0c4d479, whose later commits add only records and documents; ``make signoff-1.0`` there signs release 1.0 off again (run r29).
Its seven flops and their decode entered the netlist at the register boundary, so every gate of release 1.0 stayed, and they were placed beside the cells that they connect to, with every old cell locked and each new flop on the leaf net of its neighbours.
Only the touched nets were routed again.
The ECO had its own sign-off configuration with the locked limits and a ``[frozen]`` table against the release 1.0 database, and it added 252 cells against a goal of 270, moved none and routed 478 nets again (run record r22).
The RTL, model, test-case and testbench changes were patches applied to a copy of the sources.
That configuration, its stage scripts, its patches and the release 1.0 targets stay at the release commits, whose own documents describe them.

The sources now hold the function of release 1.1 with the patches folded in.
The folded RTL equals the patched RTL byte for byte, and equivalence checking proves its netlist equal to the reference netlist of the ECO, the patched RTL synthesized with the frozen script (run record r30).
The test cases equal the patched cases, ``make cases-check`` regenerates them from the folded model, and the testbench differs from the patched one only in its case path and comment lines.
The sixteen planted faults of the clipping hold patch ``rtl/`` and stand in ``signoff/pim_canceller.toml`` beside those of release 1.0.
The flow of release 1.0 lays the folded sources out afresh with the frozen outline, as the baseline of the next implementation.
That layout is not a release, and run record r32 compares it with the ECO layout of release 1.1.
Its first run failed the sign-off's crossing check, because synthesis had built the ``scan_mode`` select of the ``clk`` reset so that only the logic, not a constant, masks ``rst_n`` in ``func`` (run record r31, PIM canceller design review, finding 21).
The synthesis script now keeps the border of the reset synchronizers, which release 1.0 did not need, and the RTL did not change.
Since the fold the testbench has gained cases for every survivor of nine extra mutant draws that a port can observe, because it was to stay unchanged through release 2.0 (run record r35).
Run r36 ran ``make signoff`` and ``make handoff RUN=r36`` in a clean clone of b74e5d4, which holds them, with an empty build folder: SIGNOFF PASS with 30 checks passed and none open, the record check holding every figure that r32 recorded, all 25 faults caught, every own check passing, and the final DEF byte for byte that of r32 and r33 (run records r33, r36).
That layout is the baseline of release 2.0.

Release 2.0 (commit 97ba353, signed off in the release run r42) recovers power at the function of release 1.1.
Run record r34 found most of the power where little work is done, and release 2.0 changes the RTL after the freeze for that reason alone (run record r37): 28 register clock gates and one gate in each SRAM wrapper, as section Scan and clock gating lists them.
Each register group outside the MAC columns that r34 found worth 0.05 mW or more loads through a clock gate enabled by its load condition or by the valid of the stage before it, each SRAM wrapper clocks its macro through a gate enabled by the chip enable, and every gate has ``scan_en`` as its test enable.
The flow lays it out afresh in the frozen outline, the clock tree hooks hang each SRAM gate in place of a leaf buffer (run record r39), and after the tree the scan chains are stitched again so that the flops of each clock leaf net follow each other (run record r40).
The testbench and its cases are those of release 1.1, byte for byte, and ``make lockstep`` shows every output port of release 2.0 equal to release 1.1 in every cycle of the twelve runs.
Power on the workload fell from 44.44 to 29.50 mW, and the logic's share, without the SRAMs, to 18.40 mW (run records r41, r42, and section Power).
The views of release 2.0 replace those of release 1.1, and the chain order of the hand-off changes with the restitch.

Release 2.1 (commit 72181ee, release run r45) adds the compact derivative of section "The compact derivative": the sources, testbench and default layout of release 2.0, and a second layout of them in an outline of 24,260.5 um², signed off in run r44 with its own configuration (``signoff/pim_canceller_compact.toml``) and handed over in a folder of its own.
The RTL did not change, and the default layout stays that of release 2.0, byte for byte, with its 54% outline, its floorplan check and its records.
The make variable ``OUTLINE=compact`` (``VARIANT=compact`` from release 3.0) selects the derivative for every layout target and own check, and its flow settings are ``flow/compact.mk``.
Its outline departs on purpose from the 54% starting utilization of the default: it is derived from the fill of the datapath rows outside the slice bands, at most 65% at placement, and chosen from seven placed trials (run record r43), with the core 75.3% full at placement and the pilot channel 14.04 um wide.
The integration notes give the derivative's footprint, pins and supply.

Release 3.0 (commit 7779a07, release run r49) adds the 1.2 GHz speed grade of section "The 1.2 GHz speed grade", a third layout of the block for a chip that runs it at 1.2 GHz, with the function, ports, outline, port delays and locked limits of the default layout and ``clk`` at 833 ps at SS.
A beat still takes 16 cycles, so a branch carries 75.03 Msample/s.
The grade is synthesized at 833 ps on its own (``flow/fast.mk``, at high effort), laid out in the default outline, signed off with ``signoff/pim_canceller_fast.toml``, whose design file ``design_fast.json`` runs the testbench, its throughput and the power workload at 833 ps, and handed over in a folder of its own.
The constraints take the period from ``PIM_CLK_PERIOD`` (941 ps where unset), and the make variable ``VARIANT`` (``compact`` or ``fast``) selects the layout.
The power goals of the grade are those of release 2.0 scaled by 1.2/1.0625, the same energy per sample: 35.0 mW and 21.5 mW of logic power.
The placed trial of the release 2.1 RTL at 833 ps (run record r46) showed that synthesis and repair at the new period close the multiply stages, the output sums and the pilot read with cells, so no stage was rebalanced and the pilot read keeps its cycle.
The one RTL change is the FFT output buffer, two entries written in turn and read under a registered pointer, so that ``fft_tready`` reaches four flops and no load enable of a data bit.
It holds for every layout, so the default layout and the compact derivative are laid out again from the release 3.0 RTL and signed off again with ``--record``, and the compact outline stands, with its datapath rows 63.9% full at placement.
Between transfers the FFT data ports now show the entry that the next beat will be written to (PIM canceller interface, section Output between transfers), and the lock-step check compares stream payloads while valid and the valids and readies by their transfers.
Run record r47 lays out the release 3.0 RTL in the three layouts and closes the grade: port buffers that a timing repair takes out are put back, and synthesis at high effort brings the grade's logic power under its goal.
Run record r48 signs the three off with ``--record``, and run record r49 is the release run, in which the grade's verdict stayed open on the locked testbench's ahb run at 833 ps.

Release 3.1 (commit 57452b1, release run r54) signs the 1.2 GHz grade off with no change to the RTL or to any layout.
From this release the testbench is the project's own, and only the limits stay locked.
At 833 ps one ``hclk`` period is 3.0012 ``clk`` periods, and the testbench's ahb run waited for the two clocks to drift into the phases that its clip-race calibration needs, so the calibration never settled.
The testbench now moves ``hclk`` against ``clk`` by stretching one low phase, as a free-running clock drifts, and reads each window of ``irq`` from the ``hclk`` edges as they came (section Verification).
Its twelve runs pass at 941, 900 and 833 ps and at exact ratios of 2, 3 and 4 to 1 (run record r50), so the grade's bench, coverage, mutant and gate-level checks run at 833 ps and nothing is pending.
Every run now also checks what the FFT data ports show between transfers, and the mutant that took ``rst`` out of the enable of ``u_entry1_gate``, which had passed every run, is a planted fault of the default's configuration.
The documents say that ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` come from the output buffer's multiplexer and not from a flop, with their slack in each layout, and why the multiplexer stays (section "Data ports after the multiplexer").
``make power-report`` reads the gates of release 3.0 and breaks down the default against release 2.0 and the grade against the default (run record r51, section Power).
Synthesis with the grade's port paths timed from the registers' clock took its failing endpoints at global route from 35 to 1 (run record r52), but the routed grade signed off with 4.1 ps less setup slack at SS and 0.30 mW more logic power (run record r53), so every layout keeps its synthesis of release 3.0.
The release run r54 signs all three layouts off, each byte for byte that of r48.

The figures of release 3.1 are those of run record r48, which the release runs r49 and r54 repeated byte for byte, at SS (0.63 V, 100 C) for setup and FF for hold unless stated.

===============================  ==========================  ===================  ===================  ===================
Target                           Specification               Default              Compact derivative   1.2 GHz grade
===============================  ==========================  ===================  ===================  ===================
Verdict, release run r54         SIGNOFF PASS                PASS                 PASS                 PASS
Setup slack, func SS/TT/FF (ps)  0 or more                   +25.4/+223.8/+265.8  +22.6/+207.7/+245.5  +18.2/+129.3/+181.5
Hold slack, func SS/TT/FF (ps)   0 or more                   +29.5/+16.2/+8.3     +27.8/+14.3/+7.4     +27.0/+15.9/+7.9
Scan shift setup, SS/FF (ps)     at 100 MHz, 0 or more       +150.9/+537.1        +146.3/+517.0        +84.4/+437.0
Insertion and skew at SS (ps)    at most 350 and 80 (aims    243.4 and 41.0       253.4 and 37.8       241.1 and 36.3
                                 300 and 60)
Clock pin slew at TT (ps)        at most 60                  22.2                 21.6                 22.5
Power on the workload, TT (mW)   at most 31.0 (grade 35.0)   29.583               29.302               32.005
Logic power (mW)                 at most 19.0 (grade 21.5)   18.485               18.209               20.844
IR drop, M9 pins, VDD and VSS    at most 3% per rail         0.54% and 0.52%      0.67% and 0.55%      0.63% and 0.63%
SLVT share of cells              at most 32%                 9.3%                 8.6%                 18.9%
Utilization placed, routed       54% (derivative 75%) at     54.3%, 55.3%         74.9%, 76.3%         54.4%, 55.5%
                                 the floorplan
Cells synthesized, routed        about 49,000 (at most       45,667, 52,391       45,667, 52,205       45,503, 52,684
                                 147,000)
Hold cells, on scan inputs       scan inputs under 1,000     2,165, 407           2,057, 437           2,316, 416
Pilot read path at SS (ps)       0 or more                   +91.9                +80.0                +47.5
Die (um)                         1.4 times as tall as        154.8 x 214.9        132.1 x 183.6        154.8 x 214.9
                                 wide; derivative at most                         (24,260.5 um²)
                                 28,280 um²
Throughput (Msample/s a branch)  at least 66.4 (grade 75.0)  66.42                66.42                75.03
Coverage, mutants (r50, r54)     90%, 90%, 85% and 70%       98.5%, 97.2%, 90%    the default's, on    98.5%, 97.2%, 90%
                                                             (27 of 30) and 95%   the same RTL         (27 of 30), 95%
                                                             (19 of 20)                                (19 of 20), 833 ps
===============================  ==========================  ===================  ===================  ===================

Release 3.2 (commit 52badbb, release run r59) adds the error power monitor of section "Error power monitor" as a functional ECO on the three layouts of release 3.1.
Its sources are those of release 3.1 with the patches of ``eco/`` applied to a copy (``make eco-sources``): the RTL, the model, the cases and the testbench.
The netlist patch (``eco/errpow_patch.v``) holds the monitor's 123 registers and their logic at the register boundary, 617 cells at 941 ps and 641 at 833 ps, and one stage script (``flow/scripts/eco_patch.tcl``) enters it into each routed database of release 3.1.
The old cells stay locked through the stage's placement and repair, and the stage stops if one of them moves (run record r58).
It adds 704, 801 and 726 cells with repair to the default, the compact derivative and the grade, routes their changed nets again, moves no old cell, and each final netlist is proved equal to the patched RTL.
Each layout's ECO has its own sign-off configuration (``signoff/pim_canceller_eco.toml``, ``_compact_eco`` and ``_fast_eco``, written by ``scripts/eco_signoff_configs.py``), ``make signoff`` builds and signs off the three layouts of release 3.1 and their three ECOs, and ``make handoff`` wrote the views of release 3.2 from the ECO databases (``make handoff-3.1`` those of release 3.1).
Run record r57 gives the testbench patch and its 38 planted faults, r55 the lock-step check against release 3.1, and r56 the ECO stage.
Run record r58 signs the three ECOs off with ``--record``, and r59 is the release run, in which all six configurations give SIGNOFF PASS, the grade's ECO on a second start after the machine's disk had filled during its faults check.
With the monitor measuring branch 2 of the workload, logic power rises by 0.23, 0.25 and 0.26 mW to 18.711, 18.464 and 21.101 mW.

Release 3.3 (commit d0280ce, release run r62) keeps a coefficient clear request that misses the shadow of the symbol start at which a pending clear completes, which release 3.2 dropped while the request's other CTRL fields reached the next symbol (PIM canceller interface, section CTRL).
The register file gains one register, a copy of the request that the completion leaves pending, in the RTL patch and in the netlist patch, and the same stage enters the patch of release 3.3 into the same release 3.1 databases, so release 3.3 replaces release 3.2 in every layout (run record r60).
It adds 733, 819 and 708 cells, moves no old cell, and each final netlist is proved equal to the patched RTL.
The alignment run gains a clear race at five spacings around the shadow-load edge, which fails on the release 3.2 RTL at that edge alone, and the planted fault ``clear_taken_dropped`` fails it (run record r60).
Run record r61 signs the three ECOs off with ``--record``, and r62 is the release run, in which all six configurations give SIGNOFF PASS, the default layout of release 3.1 on a second start after the kernel had stopped its first for lack of memory.
With the monitor measuring branch 2 of the workload, logic power is 18.715, 18.475 and 21.098 mW.
