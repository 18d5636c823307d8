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

The changed lines themselves, as ``git diff 3590ada 4e61c3d -- tb tests/cases`` prints them, follow at the end of
this record, and the table above gives the reason for each group of them.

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

The changed lines
-----------------

::

    diff --git a/tb/pending b/tb/pending
    deleted file mode 100644
    index 33e60e0..0000000
    --- a/tb/pending
    +++ /dev/null
    @@ -1,5 +0,0 @@
    -pim_canceller_fast:bench:run/test=ahb  at 833 ps the clip-race calibration of the locked testbench cannot settle: hclk (2.5 ns) is 3.0012 clk periods, so every host write of a clear trial meets the clk edges at the same phase and the window of three candidate edges never narrows (the run passes at 941 ps and at 900 ps, and fails at 830, 833 and 836 ps on the release 2.1 RTL)
    -pim_canceller_fast:coverage:run  the ahb run of the locked testbench fails at 833 ps for the reason given on its bench row, and coverage takes every run; the default's configuration runs coverage on the same RTL at 941 ps
    -pim_canceller_fast:mutants:run  the ahb run of the locked testbench fails at 833 ps for the reason given on its bench row, and the mutant check needs every run to pass with no mutant on; the default's configuration runs the mutants on the same RTL at 941 ps
    -pim_canceller_fast:gatesim:synth/test=ahb  the ahb run of the locked testbench fails at 833 ps for the reason given on its bench row, on the synthesized netlist as on the RTL; every other run passes there
    -pim_canceller_fast:gatesim:final/test=ahb  the ahb run of the locked testbench fails at 833 ps for the reason given on its bench row, on the final netlist as on the RTL; every other run passes there
    diff --git a/tb/pim_canceller_tb.sv b/tb/pim_canceller_tb.sv
    index 35c8543..7fd1a12 100644
    --- a/tb/pim_canceller_tb.sv
    +++ b/tb/pim_canceller_tb.sv
    @@ -75,14 +75,23 @@ module pim_canceller_tb;
         end
       end
     
    -  // hclk starts at an offset so that its edges rarely meet clk edges
    +  // hclk starts at an offset so that its edges rarely meet clk edges. A calibration or race moves it against
    +  // clk by stretching one low phase, as a free-running clock drifts, so that it reaches the phases that it
    +  // needs at any ratio of the two periods, an exact integer one included.
    +  longint hclk_stretch_from_ps = 0;
    +  int hclk_stretch_ps = 0;
    +
       initial begin
         #0.313;
         forever begin
           hclk = 1'b1;
           #(hclk_high_ps / 1000.0);
           hclk = 1'b0;
    -      #(hclk_low_ps / 1000.0);
    +      if (hclk_stretch_ps > 0 && to_ps($realtime) >= hclk_stretch_from_ps) begin
    +        #((hclk_low_ps + hclk_stretch_ps) / 1000.0);
    +        hclk_stretch_ps = 0;
    +      end else
    +        #(hclk_low_ps / 1000.0);
         end
       end
     
    @@ -879,6 +888,29 @@ module pim_canceller_tb;
         end
       end
     
    +  // While fft_tvalid is low, the data ports show the beat transferred before the last one, or zero until two
    +  // beats have been transferred since the clk reset (PIM canceller interface, section "Output between transfers").
    +  logic [130:0] fft_taken_last = '0;
    +  logic [130:0] fft_taken_before = '0;
    +  int fft_idle_errors = 0;
    +
    +  always @(posedge clk) begin
    +    if (!rst_n) begin
    +      fft_taken_last <= '0;
    +      fft_taken_before <= '0;
    +    end else begin
    +      if (fft_tvalid === 1'b0 && {fft_tdata, fft_tuser, fft_tlast} !== fft_taken_before && fft_idle_errors < 8) begin
    +        report_error($sformatf("fft data between transfers: %h %0d %0d, expected %h %0d %0d", fft_tdata, fft_tuser, fft_tlast,
    +                               fft_taken_before[130:3], fft_taken_before[2:1], fft_taken_before[0]));
    +        fft_idle_errors <= fft_idle_errors + 1;
    +      end
    +      if (fft_tvalid === 1'b1 && fft_tready === 1'b1) begin
    +        fft_taken_before <= fft_taken_last;
    +        fft_taken_last <= {fft_tdata, fft_tuser, fft_tlast};
    +      end
    +    end
    +  end
    +
       // outputs change only at their own clock edge
       realtime clk_edge_at = 0.0;
       realtime hclk_edge_at = 0.0;
    @@ -886,8 +918,15 @@ module pim_canceller_tb;
       always @(posedge clk)
         clk_edge_at = $realtime;
     
    -  always @(posedge hclk)
    +  // the last rising hclk edges before hclk_edge_at, latest first
    +  realtime hclk_edges_before [3] = '{0.0, 0.0, 0.0};
    +
    +  always @(posedge hclk) begin
    +    hclk_edges_before[2] = hclk_edges_before[1];
    +    hclk_edges_before[1] = hclk_edges_before[0];
    +    hclk_edges_before[0] = hclk_edge_at;
         hclk_edge_at = $realtime;
    +  end
     
       always @(tx_tready or rx_tready or fft_tvalid or fft_tdata or fft_tuser or fft_tlast)
         if (rst_n && clk_quiet >= 4 && $realtime != clk_edge_at)
    @@ -1314,6 +1353,7 @@ module pim_canceller_tb;
     
       task automatic reset_hclk(input int cycles, input int late_access);
         settle_writes();
    +    center_hclk();
         @(negedge hclk);
         hresetn = 1'b0;
         main_waiting = 1'b1;
    @@ -1333,6 +1373,7 @@ module pim_canceller_tb;
       task automatic reset_clk(input int cycles);
         int start;
         settle_writes();
    +    center_hclk();
         @(negedge clk);
         rst_n = 1'b0;
         start = clk_cycle;
    @@ -1354,6 +1395,7 @@ module pim_canceller_tb;
         int start;
         realtime ended;
         settle_writes();
    +    center_hclk();
         bus_push(addr, 1'b1, 2, data, '1, EXPECT_OKAY, 1'b0, line);
         bus_drain();
         ended = $realtime;
    @@ -1376,7 +1418,8 @@ module pim_canceller_tb;
       // place each edge against a port edge (the output transfer of the clipped beat, the end of the write's data phase)
       // from the rise and fall of irq. irq passes one clk flop and three hclk flops, so each change leaves two or three
       // candidate edges, and trains at other clock phases narrow them to one. The outcome of a race follows from the
    -  // order of the two edges as measured in that race.
    +  // order of the two edges as measured in that race. Each trial moves hclk to the phase that it needs, and the
    +  // window of an irq change is read from the hclk edges as they came, stretched low phases included.
       localparam int CANDIDATE_BIAS = 64;
     
       logic [127:0] event_candidates [4];
    @@ -1386,8 +1429,8 @@ module pim_canceller_tb;
       int train_latency = -1;
       int race_total = 0;
       logic [2:0] race_seen = '0;
    -  realtime irq_rose_at = 0.0;
    -  realtime irq_fell_at = 0.0;
    +  realtime irq_rose_window [2] = '{0.0, 0.0};
    +  realtime irq_fell_window [2] = '{0.0, 0.0};
     
       initial
         for (int branch = 0; branch < 4; branch = branch + 1) begin
    @@ -1397,12 +1440,13 @@ module pim_canceller_tb;
     
       logic irq_before = 1'b0;
     
    -  // irq changes only at a rising hclk edge, so a change seen at the falling edge happened at the last rising one
    +  // irq changes only at a rising hclk edge, so a change seen at the falling edge happened at the last rising one,
    +  // and the clk flop that drives it changed between the third and the second rising edge before that one
       always @(negedge hclk) begin
         if (irq === 1'b1 && irq_before === 1'b0)
    -      irq_rose_at = hclk_edge_at;
    +      irq_rose_window = '{hclk_edges_before[2], hclk_edges_before[1]};
         if (irq === 1'b0 && irq_before === 1'b1)
    -      irq_fell_at = hclk_edge_at;
    +      irq_fell_window = '{hclk_edges_before[2], hclk_edges_before[1]};
         irq_before = irq;
       end
     
    @@ -1429,16 +1473,13 @@ module pim_canceller_tb;
         return (time_ps - clk_low_ps) / (clk_low_ps + clk_high_ps) + 1;
       endfunction
     
    -  // edges at which STATUS may have changed for an irq change at changed_ps, relative to a reference edge
    -  function automatic logic [127:0] irq_window(input longint changed_ps, input longint reference);
    +  // edges at which STATUS may have changed for an irq change, relative to a reference edge
    +  function automatic logic [127:0] irq_window(input realtime window [2], input longint reference);
         logic [127:0] mask;
    -    longint hclk_ps;
         longint index;
         longint offset;
         mask = '0;
    -    hclk_ps = hclk_low_ps + hclk_high_ps;
    -    for (index = clk_edge_after(changed_ps - 3 * hclk_ps - 1); clk_edge_ps(index) <= changed_ps - 2 * hclk_ps;
    -         index = index + 1) begin
    +    for (index = clk_edge_after(to_ps(window[0]) - 1); clk_edge_ps(index) <= to_ps(window[1]); index = index + 1) begin
           offset = index - 1 - reference + CANDIDATE_BIAS;
           if (offset >= 0 && offset < 128)
             mask[offset] = 1'b1;
    @@ -1446,6 +1487,23 @@ module pim_canceller_tb;
         return mask;
       endfunction
     
    +  // the candidate after which an hclk edge splits a window in two, or -1000 for none or too many
    +  function automatic int split_candidate(input logic [127:0] mask);
    +    int count;
    +    int seen;
    +    count = $countones(mask);
    +    if (count < 2 || count > 16)
    +      return -1000;
    +    seen = 0;
    +    for (int offset = 0; offset < 128; offset = offset + 1)
    +      if (mask[offset]) begin
    +        seen = seen + 1;
    +        if (seen == count / 2)
    +          return offset - CANDIDATE_BIAS;
    +      end
    +    return -1000;
    +  endfunction
    +
       function automatic int candidate(input logic [127:0] mask);
         if (!$onehot(mask))
           return -1000;
    @@ -1455,13 +1513,30 @@ module pim_canceller_tb;
         return -1000;
       endfunction
     
    -  function automatic longint phase_distance(input longint phase, input longint target, input longint period);
    -    longint distance;
    -    distance = (phase - target) % period;
    -    if (distance < 0)
    -      distance = distance + period;
    -    return (distance > period - distance) ? period - distance : distance;
    -  endfunction
    +  // Stretches the low phase after the next rising hclk edge so that the rising edge that ends it falls at
    +  // anchor_ps plus a whole number of spacing_ps, and returns at that edge. The stretch is shorter than spacing_ps.
    +  task automatic shift_hclk(input longint anchor_ps, input longint spacing_ps);
    +    longint earliest;
    +    longint stretch;
    +    @(posedge hclk);
    +    earliest = to_ps($realtime) + hclk_low_ps + hclk_high_ps;
    +    stretch = (anchor_ps - earliest) % spacing_ps;
    +    if (stretch < 0)
    +      stretch = stretch + spacing_ps;
    +    hclk_stretch_from_ps = to_ps($realtime);
    +    hclk_stretch_ps = int'(stretch);
    +    @(posedge hclk);
    +    if (to_ps($realtime) != earliest + stretch)
    +      report_error($sformatf("hclk rose at %0d ps after its shift, not %0d", to_ps($realtime), earliest + stretch));
    +  endtask
    +
    +  // Puts the rising and falling hclk edges as far from the rising clk edges as they can be, so that no two edges
    +  // meet while the ratio of the periods keeps them there, an exact ratio included.
    +  task automatic center_hclk;
    +    longint clk_ps;
    +    clk_ps = clk_low_ps + clk_high_ps;
    +    shift_hclk(clk_low_ps + (clk_ps - hclk_high_ps % clk_ps) / 2, clk_ps);
    +  endtask
     
       // the receive driver decides at the rising edge before the transfer and drives at the falling edge after it
       task automatic release_train(input longint transfer_ps, input int first);
    @@ -1495,6 +1570,7 @@ module pim_canceller_tb;
         int clipped_count;
         int event_offset_found;
         int clear_offset_found;
    +    int split;
         int offset;
         longint clk_ps;
         longint hclk_ps;
    @@ -1537,21 +1613,26 @@ module pim_canceller_tb;
         main_waiting = 1'b0;
     
         if (event_mode[index] == 0) begin
    -      // calibration: three phases of the clip event against hclk, a third of an hclk period apart
    +      // calibration of the clip event
           if (irq !== 1'b0)
             report_error($sformatf("clip race (case line %0d): irq is high before the calibration train", event_line[index]));
    -      target = ((2 * (event_trials[branch] % 3) + 1) * hclk_ps) / 6;
    -      best = -1;
    -      for (start_edge = clk_edge_after(now) + 2; start_edge < clk_edge_after(now) + 10; start_edge = start_edge + 1)
    -        if (best < 0 || phase_distance(clk_edge_ps(start_edge) - to_ps(hclk_edge_at), target, hclk_ps)
    -                        < phase_distance(clk_edge_ps(best) - to_ps(hclk_edge_at), target, hclk_ps))
    -          best = start_edge;
    +      // The first trial of a branch puts the train's start a sixth of an hclk period after an hclk edge. Once
    +      // the train's latency is known, a later trial puts an hclk edge half a clk period after the middle
    +      // candidate, so that the window keeps the candidates on one side of it.
    +      best = clk_edge_after(now + 3 * hclk_ps) + 2;
    +      split = split_candidate(event_candidates[branch]);
    +      if (train_latency >= 0 && split != -1000)
    +        shift_hclk(clk_edge_ps(best + train_latency + split + 1) + clk_ps / 2, hclk_ps);
    +      else begin
    +        target = ((2 * (event_trials[branch] % 3) + 1) * hclk_ps) / 6;
    +        shift_hclk(clk_edge_ps(best) - target, hclk_ps);
    +      end
           release_train(clk_edge_ps(best), first);
           wait (out_index > r);
           repeat (64) @(posedge hclk);
           if (irq !== 1'b1)
             report_error($sformatf("clip race (case line %0d): irq did not rise", event_line[index]));
    -      event_candidates[branch] &= irq_window(to_ps(irq_rose_at), out_cycle_mem[r]);
    +      event_candidates[branch] &= irq_window(irq_rose_window, out_cycle_mem[r]);
           event_trials[branch] = event_trials[branch] + 1;
           if (train_latency < 0)
             train_latency = out_cycle_mem[r] - int'(best);
    @@ -1559,25 +1640,25 @@ module pim_canceller_tb;
             report_error($sformatf("clip race (case line %0d): beat %0d of the train left %0d cycles after its start, not %0d",
                                    event_line[index], r - first, out_cycle_mem[r] - int'(best), train_latency));
     
    -      // then the clear, at a phase of the clk edges against its data phase that steps by a quarter clk period
    +      // Then the clear. Its data phase ends half a clk period before a clk edge, and the low phase after it is
    +      // stretched by a step of an eighth of an hclk period, so that the hclk edges that take irq across meet the
    +      // landing edge at every phase. Without the stretch they keep the phase of the data phase against clk, and
    +      // with an hclk period of three clk periods or more the window of three edges never narrows.
           wait (out_index >= phase_rx_end[phase_id]);
           repeat (SETTLE_CYCLES) @(posedge clk);
    -      target = ((2 * (clear_trials % 4) + 1) * clk_ps) / 8;
    -      queue_ps = to_ps(hclk_edge_at) + hclk_high_ps;
    -      best = -1;
    -      for (longint queue = queue_ps + hclk_ps; queue < queue_ps + 9 * hclk_ps; queue = queue + hclk_ps) begin
    -        ended_ps = queue + hclk_low_ps + hclk_ps;
    -        if ((ended_ps - clk_low_ps) % clk_ps != 0
    -            && (best < 0 || phase_distance(clk_edge_ps(clk_edge_after(ended_ps)) - ended_ps, target, clk_ps)
    -                            < phase_distance(clk_edge_ps(clk_edge_after(best + hclk_low_ps + hclk_ps))
    -                                             - (best + hclk_low_ps + hclk_ps), target, clk_ps)))
    -          best = queue;
    -      end
    -      timed_write(best, index, ended_ps);
    +      target = clk_ps / 2;
    +      shift_hclk(clk_low_ps - target - 2 * hclk_ps, clk_ps);
    +      queue_ps = to_ps($realtime) + hclk_high_ps;
    +      hclk_stretch_from_ps = queue_ps + hclk_low_ps + hclk_ps;
    +      hclk_stretch_ps = ((2 * (clear_trials % 8) + 1) * hclk_ps) / 16;
    +      timed_write(queue_ps, index, ended_ps);
    +      if (clk_edge_ps(clk_edge_after(ended_ps)) - ended_ps != target)
    +        report_error($sformatf("clip race (case line %0d): write ended %0d ps before a clk edge, not %0d", event_line[index],
    +                               clk_edge_ps(clk_edge_after(ended_ps)) - ended_ps, target));
           repeat (64) @(posedge hclk);
           if (irq !== 1'b0)
             report_error($sformatf("clip race (case line %0d): irq did not fall after the clear", event_line[index]));
    -      clear_candidates &= irq_window(to_ps(irq_fell_at), clk_edge_after(ended_ps));
    +      clear_candidates &= irq_window(irq_fell_window, clk_edge_after(ended_ps));
           clear_trials = clear_trials + 1;
           $display("clip race (case line %0d): calibration of branch %0d, event %b, clear %b", event_line[index], branch,
                    event_candidates[branch][CANDIDATE_BIAS - 32 +: 40], clear_candidates[CANDIDATE_BIAS - 8 +: 24]);
    @@ -1594,7 +1675,9 @@ module pim_canceller_tb;
           release_train(clk_edge_ps(clk_edge_after(now) + 2), first);
           return;
         end
    -    queue_ps = to_ps(hclk_edge_at) + hclk_high_ps;
    +    center_hclk();
    +    now = to_ps($realtime);
    +    queue_ps = now + hclk_high_ps - hclk_ps;
         best = -1;
         while (best < 0) begin
           queue_ps = queue_ps + hclk_ps;
    @@ -1641,9 +1724,10 @@ module pim_canceller_tb;
         @(negedge clk);
         clk_ps = clk_low_ps + clk_high_ps;
         hclk_ps = hclk_low_ps + hclk_high_ps;
    +    center_hclk();
         clk_at = to_ps(clk_edge_at);
         now = to_ps($realtime);
    -    t0 = to_ps(hclk_edge_at) + hclk_high_ps;
    +    t0 = now + hclk_high_ps;
         forever begin
           h = t0 + hclk_low_ps + hclk_ps;
           l = clk_at + ((h - clk_at) / clk_ps + WRITE_EDGES) * clk_ps;
