r50: the testbench's clip-race calibration at any clock ratio, and the data ports between transfers
===================================================================================================

From release 3.1 the testbench is the project's own, and this record covers its change for the 1.2 GHz grade
(PIM canceller specification, section "The 1.2 GHz speed grade"). The RTL does not change. The runs below used
commit 4e61c3d, the bench built by Verilator as the sign-off builds it, and the simulator where named.

Cause
-----

The ahb run places the ``clk`` edge at which a clip event sets STATUS[9], and the edge at which a host clear lands,
from the rise and fall of ``irq``. ``irq`` passes one ``clk`` flop and three ``hclk`` flops, so each change leaves a
window of candidate edges one ``hclk`` period wide, and trials at other phases of the two clocks narrow it to one.
For the clear the testbench chose the best of the next eight ``hclk`` periods to end the write's data phase at a
quarter-period step against the ``clk`` edges. At 833 ps, with ``hclk`` at 2,500 ps, those eight periods lie within
8 ps of one phase, so every trial repeated it, and the run failed with six errors of the form::

    ERROR: 14922.362 ns: clip race (case line 737): calibration of branch 2 not settled (event 0000000000001000000000000000000000000000, clear 000000000001110000000000)

Reaching the phase is not enough. The ``hclk`` edges that carry ``irq`` across follow the write's own edge at whole
``hclk`` periods, so the position of the landing edge in its window follows the phase of the data phase against
``clk``, which spans one ``clk`` period. A window one ``hclk`` period wide therefore loses at most one edge, and keeps
three or more at a ratio of three or more. A short model of the windows, outside the repository, gave the same at
the ratios of the table below: with the data phase stepped alone the clear never settled at a ratio of 3 or more. The event calibration had
the same limit for another reason: its three trials per branch settle a window of up to three edges, and a ratio of
four leaves two.

Fix
---

The testbench now moves ``hclk`` against ``clk`` by stretching one low phase, as a free-running clock drifts,
instead of waiting for the clocks to drift. Each calibration reads the window of an ``irq`` change from the ``hclk``
edges as they came, stretched low phases included.

- Clear trials end the write's data phase half a ``clk`` period before a ``clk`` edge and stretch the low phase
  after it by an odd number of sixteenths of an ``hclk`` period, stepping through the period in eight trials, so
  that the ``hclk`` edges that carry ``irq`` meet the landing edge at every phase.
- The first event trial of a branch starts its train a sixth of an ``hclk`` period after an ``hclk`` edge, as
  before. Once the train's latency is known, a later trial places an ``hclk`` edge half a ``clk`` period after the
  middle candidate, so that each trial halves the window.
- Before every race, the start race, both resets and the write that races the ``clk`` reset, ``hclk`` is moved so
  that its rising and falling edges lie as far from the rising ``clk`` edges as they can. At an exact ratio the
  edges otherwise keep whatever phase they had, and an ``rst_n`` release that meets a ``clk`` edge is not timed.

Every check of the run stays, the three race outcomes are still required, and two checks are new: each shift of
``hclk`` must end on the edge that it aimed at, and each clear trial must end its data phase half a ``clk`` period
before a ``clk`` edge.

The ahb run at each ratio
-------------------------

Each run below passed, and its six races landed the clear where they aimed it: one cycle before the clip event
(case lines 737 and 797), in its cycle (749 and 773) and one cycle after it (761 and 785). The columns give the width
of the first window and the calibration train, of twelve, after which each window held one edge.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 16 32

   * - ``clk`` / ``hclk``
     - Ratio
     - First window (event, clear)
     - Clear settled after
     - Events of branches 0 to 3 settled after
   * - 941 / 2,500 ps
     - 2.657
     - 3, 3
     - 2
     - 9, 10, 11, 12
   * - 900 / 2,500 ps
     - 2.778
     - 3, 3
     - 6
     - 5, 6, 7, 12
   * - 833 / 2,500 ps
     - 3.0012
     - 3, 3
     - 5
     - 9, 10, 7, 12
   * - 833 / 2,499 ps
     - 3, exact
     - 3, 3
     - 5
     - 9, 10, 7, 12
   * - 833 / 1,666 ps
     - 2, exact
     - 2, 2
     - 3
     - 5, 6, 7, 8
   * - 833 / 3,332 ps
     - 4, exact
     - 4, 4
     - 4
     - 9, 10, 11, 12
   * - 941 / 2,823 ps
     - 3, exact
     - 3, 3
     - 5
     - 9, 10, 7, 12

The simulator passed the ahb run at 833 / 2,500 ps and at 833 / 2,499 ps with the same six races, and all twelve
runs at 941 and at 833 ps (``make sim``, ``SIM_PERIOD_NS=0.833``). In Verilator all twelve runs pass at each ratio of
the table and at 833 / 2,000 ps (2.401) and 833 / 2,500.3 ps.

At 833 / 4,165 ps (an exact 5 to 1) two runs fail. The ahb run's events of branches 0 to 2 keep two candidates
after their three trials, and the reset_clk run's reset of 11 ``clk`` cycles (case line 1099) lasts 2.2 ``hclk``
periods, so that the reads of 0x002C and 0x0028 after it differ from what the case, written for ``hclk`` at 2.5 ns,
expects. Both are limits of the cases at that ratio, and neither is a race of the two clocks.

The planted faults of STATUS[9]
-------------------------------

The faults of the STATUS[9] path were built into the RTL with the old and the new testbench and run in the ahb run.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Fault
     - Old testbench
     - New testbench
   * - ``status_clip_clear_wins`` (a clear in the cycle of an event wins)
     - fails at 941 ps on the in-cycle races (case lines 749 and 773: read 0x0014 returned 00000002, expected
       00000200); fails at 833 ps only by the unsettled calibration, which the correct RTL fails as well
     - fails at 941, at 833 and at 833 / 2,499 ps on the same two in-cycle races
   * - ``status_clip_not_sticky``
     - fails at 941 and 833 ps (case line 504)
     - fails at 941, 833 and 833 / 2,499 ps (case line 504)
   * - ``status_clip_clear_ignored``
     - fails at 941 and 833 ps (case line 507)
     - fails at 941, 833 and 833 / 2,499 ps (case line 507)

The data ports between transfers
--------------------------------

The interface states what ``fft_tdata``, ``fft_tuser`` and ``fft_tlast`` show while ``fft_tvalid`` is low: zero until
two beats have been transferred since the ``clk`` reset, and then the beat transferred before the last one (PIM
canceller interface, section "Output between transfers"). A monitor now checks it at every rising ``clk`` edge with
``rst_n`` high, in every run, from the reset at time 0 and after each ``clk`` reset, and reports up to eight
differences.

The mutant that leaves ``rst`` out of the enable of ``u_entry1_gate`` passed every run of the old testbench at 941 ps.
It fails the new testbench's reset_clk run at 941 and at 833 ps, where the second entry still holds a beat of
before the reset after the first transfer::

    ERROR: 4949.190 ns: fft data between transfers: 0540000e00b3fee101570044facffdb1 0 0, expected 00000000000000000000000000000000 0 0

It stands in the default's configuration as the planted fault ``output_entry1_reset_dropped``.

Every changed line
------------------

``tests/cases/`` did not change. ``tb/pending`` is removed, since the grade's three rows and its gate-level row
all came from the ahb run at 833 ps. The changes to ``tb/pim_canceller_tb.sv``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Change and reason
   * - ``hclk`` generator
     - ``hclk_stretch_from_ps`` and ``hclk_stretch_ps`` stretch the first low phase from a given time, once, so that
       the testbench can move ``hclk`` against ``clk``
   * - ``hclk_edges_before``
     - the three rising ``hclk`` edges before the last one, from which the window of an ``irq`` change is read
   * - data ports between transfers
     - ``fft_taken_last``, ``fft_taken_before`` and the monitor that checks the ports while ``fft_tvalid`` is low
   * - ``reset_hclk``, ``reset_clk``, ``reset_clk_after_write``
     - ``center_hclk`` before the reset or the write, so that at an exact ratio no ``hclk`` edge meets a ``clk`` edge
   * - header of the clip races
     - two sentences on the shifts and the windows
   * - ``irq_rose_window``, ``irq_fell_window``
     - replace ``irq_rose_at`` and ``irq_fell_at``: the third and second rising ``hclk`` edges before the one at
       which ``irq`` changed, as they came
   * - ``irq_window``
     - takes that window instead of computing it from a fixed ``hclk`` period, which a stretch would break
   * - ``split_candidate``
     - new: the candidate after which an ``hclk`` edge halves an event window
   * - ``phase_distance``
     - removed, since no trial searches ``hclk`` periods for a phase any more
   * - ``shift_hclk``, ``center_hclk``
     - new: a stretch of the next low phase to an aimed edge, checked when the edge comes, and the phase that keeps
       both ``hclk`` edges away from the ``clk`` edges
   * - event calibration in ``clip_race``
     - the start edge three ``hclk`` periods ahead with ``hclk`` shifted to the trial's phase, or to split the
       window once the train latency is known, in place of the best of eight ``clk`` edges
   * - clear calibration in ``clip_race``
     - ``hclk`` shifted so that the data phase ends half a ``clk`` period before a ``clk`` edge, the low phase after it
       stretched by the trial's step, and a check of the end of the data phase, in place of the best of eight
       ``hclk`` periods
   * - race in ``clip_race``
     - ``center_hclk`` before the first write is chosen, and the search starting from the current time
   * - ``start_race``
     - ``center_hclk`` before the write, and the first falling ``hclk`` edge taken from the current time

Sign-off checks of the new testbench
------------------------------------

``make bench`` and ``make bench VARIANT=fast`` passed 16 of 16 items each (the twelve runs, the period of each clock
and the throughput of 66.42 and 75.03 Msample/s). Coverage and mutants of the default at 941 ps and of the grade at
833 ps, against release 3.0 (run record r48):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 3.0, default at 941 ps (r48)
     - Default at 941 ps
     - Grade at 833 ps
   * - Lines covered
     - 98.5%
     - 98.5%
     - 98.5%
   * - Branches covered
     - 97.2%
     - 97.2%
     - 97.2%
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Survivors, set aside
     - 9, 15, 17 and 93; 6 and 19
     - 9, 15, 17 and 93; 6 and 19
     - 9, 15, 17 and 93; 6 and 19

``make mutants`` and ``make mutants VARIANT=fast`` ran at 5 threads each (358 s and 394 s for the mutants). No
survivor changed. The four lie in release 1.0 logic that the beat schedule leaves without effect at the ports
(PIM canceller specification, section Verification), and the reasons hold in ``clk`` cycles, so at 833 ps as at
941 ps no port can observe them and no test was added for them.

Not run here: gate-level simulation of the new testbench, which the grade's sign-off (run record r53) and the
release run (run record r54) hold.
