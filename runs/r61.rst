r61: the whole sign-off of the three release 3.3 ECOs
=====================================================

Each ECO of release 3.3 was built in a clean clone of its own with an empty build folder and HOME and signed off by
``make eco-signoff-layout SIGNOFF_FLAGS=--record``, the default and the grade side by side at ``-j 7`` (a6cc0c3),
then the compact derivative alone (c6e308a). The record check wrote 15 figures of each to ``runs/signoff.csv``
(d0280ce).

The default's and the grade's runs failed the frozen check and, through it, the three ECO goals that it measures::

    ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/pim_canceller/layout/final.def
    ERROR goals        4 of 7 items passed, 0 s
          error cells_moved: this run measured no figure cells_moved; ...

Started alone in a clean clone, ``make eco-signoff-layout`` had built the base layout's routed database but not the
final DEF that the frozen check compares with, which ``make signoff`` always builds first. The target now makes the
base layout's final stage too (c6e308a). In both clones ``make final`` then wrote the DEF from the routed database
without any other stage, and ``signoff run --only frozen`` passed 6 of 6 items on each. Every other check of the two
runs passed, so the two verdicts of this record are SIGNOFF FAIL on those items alone; the release run r62 judges
all checks, goals and records of the three ECOs again. The compact derivative's run, on c6e308a, had the DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check or figure, release 3.3 (release 3.2, r58)
     - Default ECO
     - Compact ECO
     - Grade ECO
   * - verdict
     - FAIL on frozen and goals alone, frozen then 6 of 6
     - SIGNOFF PASS, 30 passed
     - FAIL on frozen and goals alone, frozen then 6 of 6
   * - bench, coverage, mutants
     - 16 of 16, 3 of 3, 2 of 2
     - 16 of 16, 3 of 3, 2 of 2
     - 16 of 16, 3 of 3, 2 of 2 at 833 ps
   * - gate-level simulation, DRC
     - 24 of 24, 3 of 3
     - 24 of 24, 3 of 3
     - 24 of 24, 3 of 3
   * - faults (layout faults, RTL faults)
     - 47 of 47 (8, 39)
     - 8 of 8 (8, none)
     - 47 of 47 (8, 39)
   * - frozen: cells moved, added, nets rerouted
     - 0, 733, 974 (0, 704, 938)
     - 0, 819, 1,218 (0, 801, 1,306)
     - 0, 708, 970 (0, 726, 989)
   * - setup slack func SS/TT/FF (ps)
     - +25.5/+222.9/+265.4 (+25.7/+222.9/+264.8)
     - +22.5/+207.5/+245.5 (+22.7/+206.5/+245.9)
     - +17.3/+128.5/+181.5 (+17.8/+127.9/+180.5)
   * - hold slack func SS/TT/FF (ps)
     - +29.3/+16.0/+8.2 (+29.3/+16.0/+8.4)
     - +27.7/+16.3/+9.0 (+27.8/+16.2/+9.0)
     - +26.0/+16.1/+8.2 (+26.9/+15.7/+7.9)
   * - shift setup SS/FF (ps)
     - +78.7/+508.4 (+75.9/+506.6)
     - +32.3/+485.3 (+27.3/+485.9)
     - +81.2/+420.1 (+64.9/+412.2)
   * - power, logic power (mW)
     - 29.812, 18.715 (29.809, 18.711)
     - 29.568, 18.475 (29.557, 18.464)
     - 32.259, 21.098 (32.262, 21.101)
   * - clock pin slew at TT, worst pin
     - 43.1 ps, ``errpow_sum[12]`` (40.8 ps)
     - 40.7 ps, ``result_sum[11]`` (39.3 ps)
     - 51.1 ps, ``errpow_sum[5]`` (50.7 ps)
   * - IR drop, worse rail
     - 0.54% (0.54%)
     - 0.67% (0.67%)
     - 0.63% (0.63%)
   * - coverage of lines and branches, mutants
     - 98.6%, 97.4%, 90% and 95%
     - the same
     - the same
   * - own checks: scan shift
     - 8,857 flops in 9 chains, 0 mismatches
     - 8,857 flops in 9 chains, 0 mismatches
     - 8,857 flops in 9 chains, 0 mismatches
   * - own checks: insertion and skew at SS
     - 243.4 and 42.1 ps (243.7 and 42.4)
     - 253.4 and 36.6 ps (253.9 and 36.9)
     - 241.1 and 36.3 ps (241.1 and 36.3)
   * - own checks: SLVT, models
     - 9.5%, within 2.0 ps
     - 9.0%, within 2.0 ps
     - 19.0%, within 2.0 ps

The new RTL fault ``clear_taken_dropped`` was caught by the alignment run in both configurations that plant the RTL
faults ("BENCH FAIL alignment: too many errors (8 errors)"). The worst clock pin slew lies on a new register of the
error power monitor in all three layouts (in release 3.2 the compact derivative's lay on an old flop), and the new
flops hang on the leaf nets of their gating with no buffer added. The worst shift-mode path at SS is still ``rst_n``
to ``u_registers.response_value`` through the patch's read multiplexer, +32.3 ps on the compact derivative. The
grade's shift setup at SS gained 16.3 ps and its hold at SS lost 0.9 ps, which was not traced.
