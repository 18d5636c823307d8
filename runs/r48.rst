r48: the three layouts of release 3.0 signed off and recorded
=============================================================

The FFT output buffer changed the RTL of every layout, and the 1.2 GHz grade is new, so all three layouts were
signed off with ``--record`` (PIM canceller design review, finding 35). The default layout and the compact
derivative are those of run record r47 (commit 645df89, built in an empty folder). The port buffer hook and the
synthesis options of later commits leave both byte for byte as they were: the default's and the derivative's
final DEFs built at commit 297f380 have the sha256 of these (00c4a95c... and e2c9ecc9...). The grade is the layout of
run record r47 after its closure, synthesized at high effort (commit 8c76f0a), built in an empty folder at 4 threads.
Each sign-off ran in a checkout of its own beside the lock with ``--record`` at 6 or 7 threads, two at a time, and
wrote its rows of ``runs/signoff.csv``, which commit 7779a07 gathers. The own checks ran on each layout after its
sign-off (``make scan-shift final-checks model-compare``), and the path and hold cell tables with ``make
closure-reports``.

::

    default   SIGNOFF PASS pim_canceller: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
              faults 41 of 41; goals 4 of 4; 48 min 36 s
    compact   SIGNOFF PASS pim_canceller_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
              faults 8 of 8; goals 5 of 5; 39 min 54 s
    fast      SIGNOFF OPEN pim_canceller_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
              not applicable: frozen, antenna, rebuilt, levels, record
              faults 8 of 8; goals 6 of 6

The grade's open items are the pending rows of ``tb/pending``, all from the locked testbench's ahb run at 833 ps::

    OPEN  bench        15 of 16 items passed
            fail run/test=ahb: BENCH FAIL ahb: mismatches (6 errors) ... [open: at 833 ps the clip-race calibration
            of the locked testbench cannot settle ...]
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
            fail synth/test=ahb: fails from seed1, seed2, seed3, ones
            fail final/test=ahb: fails from seed1, seed2, seed3, ones

Every other run of the grade passes on the RTL and on both netlists at 833 ps, and ``bench_branch_msps`` is 75.03.
The default's configuration runs coverage and the mutants on the same RTL at 941 ps: lines 98.5%, branches 97.2%,
27 of 30 and 19 of 20 mutants caught, survivors 9, 15, 17 and 93 as in release 2.0, 6 and 19 set aside. The RTL
faults, among them the three of the new output buffer, fail the bench in the default's faults check (41 of 41).

The own checks passed on all three layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Own check
     - Default
     - Compact derivative
     - 1.2 GHz grade
   * - Scan shift through 9 chains
     - SCAN PASS
     - SCAN PASS
     - SCAN PASS
   * - Clock script at SS, insertion and skew
     - 243.4 and 41.0 ps
     - 253.4 and 37.8 ps
     - 241.1 and 36.3 ps
   * - SLVT share
     - 9.3%
     - 8.6%
     - 18.9%
   * - Floorplan check, utilization routed
     - 55.3% (target 54%)
     - 76.3% (target 75%)
     - 55.5% (target 54%)
   * - Slice registers outside their bands
     - 0 of 3,408
     - 0 of 3,408
     - 0 of 3,408
   * - Model comparison
     - within 2.0 ps or pessimistic
     - within 2.0 ps or pessimistic
     - within 2.0 ps or pessimistic

The grade against release 2.0
-----------------------------

Figures are the sign-off's unless marked. r41 is the recorded run of release 2.0 at 941 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 (r41), 941 ps
     - Default of 3.0, 941 ps
     - 1.2 GHz grade, 833 ps
   * - Setup slack, func SS / TT / FF
     - +27.9 / +167.1 / +228.7 ps
     - +25.4 / +223.8 / +265.8 ps
     - +18.2 / +129.3 / +181.5 ps
   * - Hold slack, func SS / TT / FF
     - +29.8 / +17.2 / +8.3 ps
     - +29.5 / +16.2 / +8.3 ps
     - +27.0 / +15.9 / +7.9 ps
   * - Setup slack, shift SS / TT / FF
     - +112.4 / +371.6 / +506.5 ps
     - +150.9 / +404.1 / +537.1 ps
     - +84.4 / +313.3 / +437.0 ps
   * - Hold slack, shift SS / TT / FF
     - +29.8 / not recorded / +8.3 ps
     - +29.5 / +16.2 / +8.3 ps
     - +27.0 / +15.9 / +7.9 ps
   * - Failing ``clk`` endpoints by class
     - 887 under 108 ps: 576 multiply, 155 basis, 124 from ``fft_tready``, 26 output sums, 5 pilot read, 1
       ``write_room``
     - none
     - none at sign-off. At global route, by the placement estimate, 35: 25 multiply, 7 output ports, 2 output
       sums, 1 output head (worst -24.2 ps); the trial of r46 had 20 (15 output sums, 5 multiply)
   * - Pilot read path at SS (path tables)
     - +85.3 ps
     - +91.9 ps
     - +47.5 ps, pilot SRAM 1
   * - FFT output ports at SS (path tables, 470 ps budget)
     - not in the tables
     - +144.8 ps, ``read_pointer`` to ``fft_tdata[49]``
     - +72.9 ps, ``read_pointer`` to ``fft_tdata[58]``
   * - SLVT share (vt share script)
     - 8.9%
     - 9.3%
     - 18.9%
   * - Cells synthesized, routed
     - 45,178, 52,032
     - 45,667, 52,391
     - 45,503, 52,684
   * - Hold cells, of them on scan inputs (hold cell tables)
     - 2,144, 407
     - 2,165, 407
     - 2,316, 416
   * - Insertion and skew at SS, clock script
     - 252.5 and 42.8 ps
     - 243.4 and 41.0 ps
     - 241.1 and 36.3 ps
   * - Insertion and skew at SS, sign-off (mean ``clk`` arrival, skew)
     - not recorded
     - 218.2 and 31.4 ps
     - 214.9 and 25.3 ps
   * - Utilization placed, routed (floorplan check)
     - 54.6%, 55.2%
     - 54.3%, 55.3%
     - 54.4%, 55.5%
   * - Overflow at the end of global route
     - 0
     - 0
     - 0
   * - Wire length
     - 466,027 um
     - 454,450 um
     - 457,091 um
   * - IR drop from the M9 pins, VDD and VSS
     - 0.58% and 0.59%
     - 0.54% and 0.52%
     - 0.63% and 0.63%
   * - Power on the workload (TT), of it SRAMs (estimate)
     - 29.498 mW, 11.098 mW
     - 29.583 mW, 11.098 mW
     - 32.005 mW, 11.161 mW
   * - Logic power (goal)
     - 18.401 mW (19.0)
     - 18.485 mW (19.0)
     - 20.844 mW (21.5)

The grade's ``period_ns`` is 0.833 (goal at most 0.833), ``bench_branch_msps`` 75.03 (at least 75.0), ``power_mw``
32.005 (at most 35.0) and ``logic_power_mw`` 20.844 (at most 21.5), and the locked limits' goals hold (die
33,273.5 um², at least 66.4 Msample/s). Its worst setup path at SS runs through a MAC multiply stage, from ``sel_cq`` to
``mul_cq_xq_high`` of column 2 (+18.2 ps), and its sign-off insertion is lower than the default's. The placement
estimate at global route put 35 endpoints under 0 (worst -24.2 ps), and the routed sign-off found them met, so that
estimate ran about 40 ps pessimistic on this layout. The output ports through the entry multiplexer keep 72.9 ps at
833 ps, and the pilot read keeps 47.5 ps with no register ahead of the decoder.

The default of release 3.0 against release 2.0: setup at SS lost 2.5 ps and power rose by 0.085 mW, from the
output buffer's 262 entry flops with their multiplexer and the two pointers (45,667 cells synthesized against
45,178). The compact derivative (SIGNOFF PASS, die 24,260.5 um²): setup +22.6 / +207.7 / +245.5 ps, hold +27.8 /
+14.3 / +7.4 ps, shift setup +146.3 / +388.7 / +517.0 ps, power 29.302 mW and logic 18.209 mW against 29.150 and
18.057 mW in r44, IR drop 0.67% and 0.55%, 52,205 cells routed, hold cells 2,057 of them 437 on scan inputs, wire
406,876 um, pilot read +80.0 ps.
