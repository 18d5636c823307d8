r31: first fresh layout of the folded sources
=============================================

``make final views`` built the folded sources of ff63d12 through the whole flow with the scripts and the frozen
outline of release 1.0 in 3 minutes 19 seconds at 8 threads, and the sign-off configuration of 76c46a3 (the 25
faults, no ECO) ran on it in the working build. Timing, power, IR drop, DRC, LVS, gate-level simulation, the faults
and every other check passed, but two failed:

::

    FAIL  crossings    7 of 8 items passed, 158 s
            fail unlisted/func: 2565 crossings with no [[crossing]] entry: rst_n (asynchronous) to
            u_tx_input.tx_beat_valid (clk). Mend the design, or list them
    PASS  slack        42 of 42 items passed, 205 s
    PASS  faults       25 of 25 items passed, 372 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 13748, recorded as 8610 (within 0.02)
    SIGNOFF FAIL pim_canceller (not signed off): 28 passed; failed: crossings, record

Cause
-----

``pim_reset_sync`` selects the reset with ``scan_mode ? ~rst_n : ~second_stage``. Synthesis optimised the ``clk``
instance across its border together with the reset's fan-out and built the select from shared gates (names of the
synthesized netlist)::

    _6175_ NAND2 (A = ~scan_mode, B = _5166_)      _5166_ is the second stage's output
    _6176_ NAND2 (A = rst_n,      B = _5465_)
    _6177_ OA21  (A1 = scan_mode, A2 = _5166_, B = _5466_)   -> the clk reset tree

With ``scan_mode`` at 0 the output is ``_5166_ & ~(rst_n & ~_5166_)``, which equals ``_5166_``, so the logic is
right and ``rst_n`` cannot make it glitch. No input of ``_6176_`` is constant, though, so case analysis passes
``rst_n`` through it to the synchronous reset of 2,565 ``clk`` flops. The crossing check then sees an asynchronous
input on their data pins in ``func``. The same paths fall under the constraints' ``set_max_delay`` and
``set_false_path -hold`` from the reset ports, so the excepted endpoints grew by 2 x 2,565 to 13,748. Release 1.0's
synthesis of RTL that differs only elsewhere had built a select that case analysis closes, and the ``hclk``
instance still had one.

Fix
---

The synthesis script keeps the border of ``pim_reset_sync`` (c15779f), so each select is built from the module's own
ports: AO22 (``~second_stage``, ``~scan_mode``, ``scan_mode``, ``~rst_n``) on ``clk`` and NOR2 with AOI21 on ``hclk``,
and ``scan_mode`` at 0 blocks ``rst_n`` in one gate. Synthesis then gives 46,600 cells in place of 46,196, with the
same 8,750 registers. The RTL did not change. ``signoff run --only crossings,slack`` on the rebuilt layout passed
both (8 of 8 and 42 of 42), and run r32 signed the rebuilt layout off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r32
   * - Crossings found in ``func``
     - 3,408
     - 843
   * - Excepted endpoints
     - 13,748
     - 8,618
   * - Setup and hold slack
     - +19.9 ps, +7.5 ps
     - +19.2 ps, +9.7 ps
   * - Synthesized cells
     - 46,192
     - 46,596

The sign-off's mutant check of this run passed 26 of 30 and 18 of 20, and the faults check caught all 25 faults,
the sixteen of the clipping hold among them. The nine extra mutant draws of run record r30 ran beside this run, so
its run time says nothing.
