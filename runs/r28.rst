r28: verification closure of release 1.1, the cases that failed and the model corrections
=========================================================================================

The bench runs of this record were made on the patched sources of release 1.1 while the cases of the verification
closure were written, with the sign-off's bench (``make eco-bench``), the simulator (``make eco-sim``) and the
sign-off's gate-level check on the synthesized and ECO netlists of r22. Their final state is commit 0c4d479, which
r27 signed off. No case needed a change of the RTL, so ``eco/rtl.patch`` is unchanged and the ECO was not rerun.

Cases that failed
-----------------

Two of the new cases failed on the first run, and both times the model was at fault.

The case ``meet_at_limit`` of the align_lost run holds the lead at -32768 and presents a transmit beat after a receive
beat is transferred, so that the write and the alignment read of that beat fall in one cycle. The model of release
1.1 applied the read and then the write, stepped the lead down past the limit and flagged ``align_lost``, where the
RTL leaves the lead as it is:

::

    BENCH FAIL at case line 457: STATUS read 00000002, expected 00000102; irq 0, expected 1

The specification, section Lead, says that a write and a read in one cycle leave the lead unchanged, and the RTL
follows it. The model now takes a transmit write made in the cycle of a receive read together with that read
(``eco/model.patch``). The case passes, and three new unit tests of the model, which fail on the old model, cover the corrections of this record.

The case ``lost_transmit`` lets the transmit stream run after ``align_lost`` without a resynchronization. The model
stopped with an error:

::

    AmbiguousTransmit: receive beat 32869 needs 32866, written 32866..32866

Its availability check used W-R, while after ``align_lost`` the RTL decides availability and the overwrite rule from
the saturated counter. The model now follows the counter and marks a transmit sample undefined where the slot that
the counter selects no longer holds the beat. Undefined samples carry through the basis histories to the outputs
and coefficients, and the testbench skips the data of an output beat that the case marks undefined (``*``) while it
checks TUSER, TLAST, order and STATUS. In the RTL all 83 such beats showed old SRAM contents. The specification,
section Lead, and the interface, section Receive and output, now state this behaviour.

The cases of the clipping hold in traffic (cancellation off, input stalls, FFT back-pressure across symbol starts
that change ``clip_hold``, a resynchronization with clipped beats in flight, and the STATUS[9] clear race timed from
``irq``), the framing check in the resynchronization cycle, the sample write at the fifth ``clk`` edge and the
resynchronization on a starting beat passed at their first run.

Sensitivity
-----------

Each new case was seen to fail on a scratch copy with the logic or the model rule that it targets broken. These
copies are not committed. The committed faults of the release 1.1 logic are the sixteen ``eco_*`` patches, which r27's
faults check saw caught.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Broken in a scratch copy
     - Run
     - First failure
   * - hold applied only to cancelled beats
     - modes
     - coefficient read fffff78b, expected fffff61a
   * - output copy of ``clip_hold`` loaded only when the output head is free
     - stalls
     - ``clip_back_pressure`` beat 43
   * - hold ignored
     - stalls
     - ``clip_stalls`` beat 9
   * - resynchronization clears ``cfg_clip_hold``
     - alignment
     - ``clip_resync`` beat 91
   * - a clear wins over the event, all bits
     - ahb
     - race in the same cycle read 0x002, expected 0x200
   * - RTL: a write and a read at -32768 take the read's step
     - align_lost
     - STATUS 0102, expected 0002
   * - model: availability after ``align_lost`` by W-R
     - align_lost
     - ``lost_read`` beat 20 data
   * - RTL: a symbol start in the resynchronization cycle wins over it for the first-symbol flag
     - alignment
     - STATUS 0082, expected 0002
   * - model: symbol start in the resynchronization cycle not checked
     - alignment
     - STATUS 0082, expected 0002
   * - RTL: a pilot write at the reset edge goes to address 0
     - reset_clk
     - ``read_fifth_edge_sample`` beat 43 data
   * - model: ``ecc_corrected`` must stay clear after the fifth-edge write
     - reset_clk
     - STATUS 0020, expected 0000
   * - RTL and model: a read in the resynchronization cycle taken as unaligned
     - alignment
     - ``resync_while_starting`` beat 12 data

A clip event one cycle later than now, with the logic still correct, passes the new race case of the ahb run, while
the race case of release 1.1 failed on it (STATUS 0x202, expected 0x002), because that case assumed fixed latencies.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r24)
     - After (r27)
   * - Bench runs in the ECO configuration
     - 11
     - 12, align_lost included
   * - Bench simulation time, all runs (limit 40 s)
     - 1.4 s
     - 5.4 s
   * - Gate-level items
     - 22
     - 24
   * - Model unit tests
     - 30
     - 33
   * - Coverage of lines and branches
     - 98.2%, 96.9%
     - 98.5%, 97.2%
   * - Mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Faults of the ECO configuration
     - 7
     - 23

In the development runs the align_lost run took 2.8 to 3.1 s of the bench's simulation time, and each of its starts
in the gate-level check took 45 to 48 s on the synthesized netlist and 61 to 65 s on the ECO netlist. Those runs
shared the machine with other jobs, so their times are indications only.

What was not reached
--------------------

The resynchronization on a starting beat is placed by the register update at the fifth ``clk`` edge after the write's
data phase, because no port shows the crossing before the resynchronization acts. The case is built so that an
update at the sixth edge gives the same outcome. A resynchronization between the start of a clipped beat and its
updates is not reached, because its cycle depends on the clock crossing. The next symbol start after a symbol start in
the resynchronization cycle is not checked for framing.
