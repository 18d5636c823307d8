r58: the whole sign-off of the three release 3.2 ECOs
=====================================================

The three ECO configurations of release 3.2 were signed off in full for the first time, on fresh builds of the
three release 3.1 layouts and their ECOs. A first round on dd3f86f failed power, IR drop, goals and record in every
configuration and faults in the default. The causes lay in the configurations and in the case folder of the
sign-off's fault copies, and the stage itself changed once more, because the cause of the shifted old cells was
found. The second round, one clean clone of each layout at 048ff53 with ``--record``, is the figures of this record.

First round, at dd3f86f
-----------------------

``make signoff-build`` built the three layouts and their ECOs side by side at 5 threads in 406 s, and ``make
eco-signoff-layout`` signed the default and compact ECOs off two at a time at ``-j 8``. The grade's run was stopped
once the causes below were known. Both finished runs failed the same way::

    ERROR power        0 of 1 items passed
          error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
    ERROR ir           0 of 1 items passed
    ERROR goals        4 of 6 items passed
          error power_mw: this run measured no figure power_mw; ...
    FAIL  faults       44 of 46 items passed
          fail errpow_count_wraps: no item of bench went from pass to fail
          fail errpow_sum_wraps: no item of bench went from pass to fail
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for pim_canceller_eco: run once with --record, and commit it

The shared settings named the power workload ``test=workload``, while the ECOs' runs carry the patched case folder
and are named ``test=workload,cases=cases``; included settings cannot be overridden, so the workload now stands in
each configuration and the generator writes the ECOs' own. The saturation case of the patched sources is 1.1 MB, and
the sign-off copies a project past 3 GB without built files over 1 MB, so in every fault copy the saturation run
failed with and without the fault, and the two faults that only that run sees were not counted. Each RTL fault now
names the case under ``needs``, and both were caught in a trial run of the two alone. The record check wants a row of
each configuration in ``runs/signoff.csv``, which the second round writes (commit 40b0a87).

Every own check passed on the default and compact ECOs of this round: scan shift over nine chains with no mismatch,
insertion 243.5 and 253.8 ps and skew 41.8 and 36.7 ps at SS, SLVT 9.5% and 8.9%, floorplan, slices and the
comparison of the timing models with flat timing. ``make eco-xcheck`` passed, and ``make eco-sim`` failed its ahb run
on the release 3.1 cases; run record r57 gives that fault and its fix (5353b07).

The locked cells that moved
---------------------------

Release 3.2 had put back 10, 137 and 17 old cells after the stage's detailed placement. One trial on the compact
ECO logged each old cell that had left its place after every step of the stage. None had moved before the repair, 6
had after ``repair_design`` with the case analysis lifted, 137 after setup repair, none more after hold repair, and
the detailed placer with the old cells locked moved none. The resizer legalizes around the cells that it sizes or
adds and shifts a held neighbour by one to three sites (``_6882_`` from x 80.730 to 80.568 um), since ``dont_touch``
stops it resizing a cell but not moving it. The old cells are now locked through the repair as well, and the
put-back is gone: a moved old cell stops the stage, as it did on the trial with the repair lock taken out::

    Error: eco_patch.tcl, 704 eco: repair moved 137 old cells, first _6882_ from 80730 172260 MY to 80568 172260 MY

With the lock (a5067a4) no old cell moves in any layout, and the stage's own figures changed a little:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ECO stage, r56 (a9f4a6b) and now (048ff53)
     - Default
     - Compact derivative
     - 1.2 GHz grade
   * - old cells put back, then moved
     - 10, then 0
     - 137, then 0
     - 17, then 0
   * - cells added in all
     - 700, then 704
     - 803, then 801
     - 721, then 726
   * - of them by hold repair
     - 3, then 4
     - 4, then 2
     - 0, then 0
   * - nets routed again
     - 874, then 878
     - 999, then 997
     - 891, then 895
   * - worst setup at SS, global-route estimate
     - +9.1, then +9.1 ps
     - +9.7, then +9.7 ps
     - +8.6, then +8.6 ps

The error flops before and after
--------------------------------

``make eco-baseline-paths`` reports the error flops' paths of each release 3.1 database by the stage's own
procedure and estimate (global routes of the routed database, SS), so both sides below come from one report. In
release 3.1 the error flops feed only the update columns, and release 3.2 gives them the square registers as a new
and closer load. The paths into them lose 1.1 to 7.6 ps, which was not traced further.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At SS, global-route estimate
     - Default
     - Compact derivative
     - 1.2 GHz grade
   * - worst path from an error flop, release 3.1
     - +616.9 ps, to ``sel_ei[7]``
     - +466.5 ps, to ``sel_eq[4]``
     - +370.0 ps, to ``sel_ei[4]``
   * - worst path from an error flop, release 3.2
     - +130.6 ps, to ``square[13]``
     - +47.0 ps, to ``square[13]``
     - +162.1 ps, to ``square[13]``
   * - worst path into an error flop, release 3.1
     - +97.6 ps
     - +87.6 ps
     - +79.0 ps
   * - worst path into an error flop, release 3.2
     - +96.5 ps
     - +80.0 ps
     - +77.1 ps

Second round, the whole sign-off with ``--record``
--------------------------------------------------

Each layout was built in a clean clone of 048ff53 of its own, with an empty build folder, by ``make signoff-build``
at 5 threads (352 to 470 s), and signed off by ``make eco-signoff-layout SIGNOFF_FLAGS=--record``, the compact and
the grade side by side at ``-j 5``. The default's first start was stopped by the kernel for lack of memory with three
sign-off runs at once (each holds about 11.5 GB), and it ran again alone at ``-j 8`` once the compact's had ended,
in 42 min. Each of the three gave::

    SIGNOFF PASS pim_canceller_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pim_canceller_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pim_canceller_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check wrote 15 figures of each to ``runs/signoff.csv`` (52badbb). The release run compares against them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check or figure
     - Default ECO
     - Compact ECO
     - Grade ECO
   * - bench, coverage, mutants
     - 16 of 16, 3 of 3, 2 of 2
     - 16 of 16, 3 of 3, 2 of 2
     - 16 of 16, 3 of 3, 2 of 2 at 833 ps
   * - gate-level simulation, DRC
     - 24 of 24, 3 of 3
     - 24 of 24, 3 of 3
     - 24 of 24, 3 of 3
   * - faults (layout faults, RTL faults)
     - 46 of 46 (8, 38)
     - 8 of 8 (8, none)
     - 46 of 46 (8, 38)
   * - frozen: cells moved, added, nets rerouted
     - 0, 704, 938
     - 0, 801, 1,306
     - 0, 726, 989
   * - setup slack func SS/TT/FF (ps)
     - +25.7/+222.9/+264.8
     - +22.7/+206.5/+245.9
     - +17.8/+127.9/+180.5
   * - hold slack func SS/TT/FF (ps)
     - +29.3/+16.0/+8.4
     - +27.8/+16.2/+9.0
     - +26.9/+15.7/+7.9
   * - shift setup SS/FF (ps)
     - +75.9/+506.6
     - +27.3/+485.9
     - +64.9/+412.2
   * - power, its release 3.1 layout (r48)
     - 29.809 mW (29.583)
     - 29.557 mW (29.302)
     - 32.262 mW (32.005)
   * - logic power, goal
     - 18.711 mW, 19.0
     - 18.464 mW, 19.0
     - 21.101 mW, 21.5
   * - clock pin slew at TT, worst pin
     - 40.8 ps, ``errpow_sum[10]``
     - 39.3 ps, ``mul_cq_xq_high[22]``
     - 50.7 ps, ``errpow_sum[10]``
   * - IR drop, worse rail
     - 0.54%
     - 0.67%
     - 0.63%
   * - coverage of lines and branches, mutants
     - 98.6%, 97.4%, 90% and 95%
     - the same
     - the same
   * - own checks: scan shift
     - 8,856 flops in 9 chains, 0 mismatches
     - the same
     - the same
   * - own checks: insertion and skew at SS
     - 243.7 and 42.4 ps
     - 253.9 and 36.9 ps
     - 241.1 and 36.3 ps
   * - own checks: SLVT, floorplan, slices, models
     - 9.5%, pass, 3,408 in place, within 2.0 ps
     - 8.9%, pass, 3,408 in place, within 2.0 ps
     - 19.1%, pass, 3,408 in place, within 2.0 ps

The monitor, measuring branch 2 of the workload, costs 0.23, 0.25 and 0.26 mW of logic power. That leaves 0.29,
0.54 and 0.40 mW under the goals. The chains hold 123 flops more than in release 3.1 (8,733), each new flop on the
chain of its leaf net. Shift setup at SS falls from +150.9, +146.3 and +84.4 ps in release 3.1 to +75.9, +27.3 and
+64.9 ps. In all three the worst path of that mode is now the reset input ``rst_n`` to a bit of
``u_registers.response_value``, timed by ``set_max_delay`` at one ``clk`` period, and it passes the read multiplexer
of the patch (``eco_patch_0633`` on the compact derivative, an AO221). Release 3.1's worst paths of that mode were not
compared here. The release 3.1 figures come from run record r48. The worst clock pin slew at TT rose from 22.2, 21.6 and
22.5 ps (r48) to the figures above, against the limit of 60 ps. In the default and the grade the worst pin is a new
flop, which hangs on the leaf net of its gating with no buffer added. In the compact derivative it is an old flop
on ``clknet_leaf_56_clk``, which gained no sink, and that was not traced further. ``make eco-xcheck`` passed on the patched sources, and
``make eco-sim`` passed 12 of 12 once it read the patched cases (run record r57).

Not checked here
----------------

The release 3.1 layouts were not signed off again in this round, since their databases equal r48's (the stage
starts from them, and ``make eco-baseline-paths`` read them). The record runs and the grade's and compact's
sign-offs ran side by side, so their times are not those of a run alone. The release run is run record r59.
