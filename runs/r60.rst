r60: the kept coefficient clear request, its test and its ECO on the three layouts
===================================================================================

A CTRL write that requests a coefficient clear while an earlier clear is pending lost its request when its
register update came at the edge that loads the shadow of a symbol start. Its other fields reached the next symbol,
as the PIM canceller specification, section Register writes at a symbol boundary, requires, but the next symbol
started with the adapted coefficients. The sequencer copies ``coef_clear_pending`` at the shadow-load edge and
raises ``coef_clear_done`` one cycle later, which cleared the bit, and the rule that a new request wins only covered
a write in that later cycle. The register file now keeps a one-cycle copy of each request (``coef_clear_taken``),
and the completion leaves the bit as the copy says (39042ab). The other requests of the block (``resync_req``,
STATUS and ``errpow_done``, the pilot buffer's ready bits) were read for the same pattern and take their event
and clear at one edge.

The test
--------

The alignment case of the patched cases gains a clear race after its other start races (5caf59a): with a clear
pending, ``cancel_en`` clear and adapted coefficients, a CTRL write of 0x0D (``cancel_en``, ``adapt_empty_en``,
``coef_clear``) lands with its update from two edges before the shadow-load edge to two edges after it (offsets
+1 to -3 of the bench's start race), each followed by symbols of 13, 13 and 7 beats. The bench checks every output
beat against the model and reads CTRL inside the first two symbols. The generator also asserts that a lost request
would change the outputs at offsets -1 to -3. The alignment run grows from 61,181 to 68,655 ``clk`` cycles.

On the release 3.2 RTL (the fix taken out of a copy of the patched sources) the simulator fails only the alignment
run, and only at offset -1::

    start race (case line 6567): receive beat starts -1 cycles after the cycle that follows the update
    ERROR: 60351.275 ns: read 0x0004 (case line 6568) returned 00000005, expected 0000000d under mask ffffffff
    ERROR: 60525.591 ns: phase clear_race_m1 beat 13 (X line 1593 of the case): expected data f7a6fcb5...

The same copy failed in Verilator, at 833 ps, and with the case generated for TAPS 3, 5 and 6 (those three only in
a scratch copy). At offset -2 the request arrives in the completion cycle and was already kept. With the fix
``make eco-sim`` passes 12 of 12, and ``make eco-bench`` and the grade's bench at 833 ps pass 16 of 16. The planted
fault ``clear_taken_dropped`` (cbc1349) puts the old completion back and fails the alignment run. ``make
eco-cases-check`` passes, and ``make eco-lockstep`` against release 3.1 passes 12 of 12 with the release 3.1 cases,
which never place a clear request on that edge.

The ECO
-------

Release 3.3 is the ECO of release 3.2 with the fix in its netlist patch, run by the same stage on the same release
3.1 databases (4f50258). The patch gains the flop and an OR term on the old next state of the pending flop, and the
stage binds the QN of ``u_sequencer.coef_clear_done``. The three base layouts rebuilt in an empty build folder equal
run r48 by SHA-256 of their DEFs (00c4a95c, e2c9ecc9, 23b37a73). Built at 5 threads, 48 s for the default's ECO:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ECO stage, release 3.2 (r58) and 3.3 (4f50258)
     - Default
     - Compact derivative
     - 1.2 GHz grade
   * - new registers
     - 123, then 124
     - 123, then 124
     - 123, then 124
   * - cells of the netlist patch
     - 617, then 609
     - 617, then 609
     - 641, then 650
   * - cells added in all
     - 704, then 733
     - 801, then 819
     - 726, then 708
   * - of them by hold repair
     - 4, then 3
     - 2, then 2
     - 0, then 0
   * - old cells moved
     - 0, then 0
     - 0, then 0
     - 0, then 0
   * - nets routed again
     - 878, then 901
     - 997, then 1,019
     - 895, then 880
   * - worst setup at SS, global-route estimate
     - +9.1, then +8.9 ps
     - +9.7, then +9.7 ps
     - +8.6, then +8.6 ps
   * - sign-off slack, setup at SS and hold at FF
     - +25.7 and +8.4, then +25.5 and +8.2 ps
     - +22.7 and +9.0, then +22.5 and +9.0 ps
     - +17.8 and +7.9, then +17.3 and +8.2 ps

The new flop joined an ungated leaf net within 1.2 um in each layout and its scan chain grew by at most 1.1 um.
eqcheck proves all three final netlists equivalent to the patched RTL. The sign-off slack is that of ``signoff run
--only slack,electrical`` (42 of 42 and 13 of 13 items each); the whole sign-offs follow in run record r61.
The patch synthesis gave 8 fewer cells at 941 ps although it gained three, which was not looked into.
