r51: power report of release 3.0 and of the 1.2 GHz grade
=========================================================

``make power-report`` splits a sign-off's power by unit and kind, counts the workload's loads at every clock gate and
sets the result beside a baseline sign-off. On release 3.0 it stopped, because its gate list still named the output
head and spare gates of release 2.0, which release 3.0 replaced by the two entries of the FFT output buffer::

    power_breakdown: the counts hold no enable of u_output.u_head_gate, u_output.u_spare_gate

This record brings the report up to date (commit a25f138), runs it on the default layout of release 3.0 against
release 2.0 and on the 1.2 GHz grade against the default, and tries the flow's power recovery after global route on
the grade with one corner loaded (commits c190c02, 62adb1c and 0bc8c11). No layout was built. The sign-off and layout
folders were read as they are, and every output was written to the worktree's build folder.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Layout
     - Sign-off and layout
     - Identity
   * - Release 2.0
     - release run r42 of 97ba353
     - final DEF sha256 7f3747fb..., final netlist bee6b13d..., the files that r42 records as equal to those of r41;
       ``power_mw`` 29.498
   * - Release 3.0, default
     - release run r49 of 7779a07
     - final DEF 00c4a95c..., that of r48; ``power_mw`` 29.583
   * - Release 3.0, 1.2 GHz grade
     - release run r49 of 7779a07
     - final DEF 23b37a73..., that of r48; ``power_mw`` 32.005

The workload counts ran in the simulator on the RTL of this tree, at 941 ps for the default (45,943 ``clk`` edges)
and at 833 ps for the grade (46,790 edges). Both runs ended with BENCH PASS.

The gate list
-------------

The report compares each register gate of release 2.0 with the flops of its group in the baseline. The entry gates
of release 3.0 (``u_entry0_gate`` and ``u_entry1_gate``) are now compared with the head and spare gates that they
replace as one group of 262 flops, field by field (128 data bits, two TUSER bits and TLAST twice on each side).
The registers of the replaced gates are named in the script, because the counts name those of the current RTL
only. Where the baseline has a gate of its own, its power now counts on the baseline's side, so that two gated
layouts compare like with like. The report still fails when a group's flops differ from the baseline's, when a gate
clocks other flops than its group, or when the counts lack a gate, on either side. It also gives the standard cells
by threshold voltage and, where the two sign-offs run ``clk`` at different periods, the change against the pace of
``clk`` (below).

Release 2.0 against the baseline of run record r41, the layout of the release 1.1 sources rebuilt at b74e5d4
(``power_mw`` 44.442, the figure of r32), still gives its savings of 2.771 mW for the register gates, 10.878 mW for
the SRAM gates and 0.135 mW for the restitch, with counts of the release 2.0 RTL and counting top read from 97ba353.
The script before this change gives the same figures on the same inputs. Two bad inputs were each seen to fail: the counts with TLAST taken off the registers of ``u_entry1_gate``, and
the counts without that gate::

    power_breakdown: u_output.u_entry0_gate.u_icg and u_output.u_entry1_gate.u_icg of the layout clock 262 flops, of which 261 are among the 261 of their group
    power_breakdown: the counts hold no enable of u_output.u_head_gate nor of u_output.u_entry1_gate, which replace it

Release 3.0 against release 2.0
-------------------------------

.. list-table:: Power by kind on the workload, mW at TT
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - Release 2.0 (r41)
     - Default of 3.0
     - Change
     - Cells (3.0)
   * - SRAMs, stated power (estimate)
     - 10.000
     - 10.000
     - 0
     - 4
   * - combinational logic
     - 8.137
     - 8.314
     - +0.177
     - 40,705
   * - flops on ``clk`` without a gate
     - 3.966
     - 3.950
     - -0.016
     - 1,858
   * - clock buffers
     - 3.111
     - 3.026
     - -0.085
     - 717
   * - flops behind an RTL clock gate
     - 2.716
     - 2.694
     - -0.022
     - 6,433
   * - SRAMs, Liberty views (estimate)
     - 1.098
     - 1.098
     - 0
     - 4
   * - flops on ``hclk``
     - 0.230
     - 0.230
     - 0
     - 461
   * - clock gates
     - 0.137
     - 0.156
     - +0.018
     - 52
   * - hold cells
     - 0.103
     - 0.115
     - +0.012
     - 2,165
   * - total
     - 29.498
     - 29.583
     - +0.084
     -

The default of release 3.0 draws 0.084 mW more than release 2.0. The combinational logic gained 0.177 mW, of which
0.040 mW in the coefficient bank, 0.027 mW in the MAC columns and 0.017 mW in the top-level cells, 295 more, among
them the entry multiplexer in front of ``fft_tdata`` (119 of its 128 output drivers are top-level cells). The clock
tree fell by 0.085 mW. The output buffer draws 0.007 mW less than the head and spare did, 0.024 mW for its 262 flops
and two gates against 0.031 mW, because its two gates open on 5.3% of the edges together where the head and spare
gates each opened on 5.2%. The scan chains cross leaf nets 604 times against 546. The report counts 431 hold cells on
scan inputs against 407, since it counts the 24 behind a scan input port with them, which the hold cell tables of
r48 list apart.

The grade against the default
-----------------------------

The grade draws 32.005 mW against 29.583 mW, 2.422 mW more. ``clk`` runs 1.1297 times as fast (0.941 over 0.833 ns),
but the workload run is only 1.1092 times shorter (38,976.5 ns against 43,232.8 ns), because its ``hclk`` parts keep
their time. So the energy of a whole run fell from 1,278.9 to 1,247.4 nJ (``workload_energy_nj``): the stated SRAM
power is a fixed power and takes 42.6 nJ less in the shorter run, and the logic takes 13.3 nJ more (1.7%).

The report splits the change in two ways. At the same energy per ``clk`` edge the dynamic power on ``clk`` grows by
the rate, which holds for the clock pins of ungated flops and the trunk of the tree. At the same energy per run it
grows by the run's pace, which holds for data that toggles once per beat. The truth lies between them. The flops on
``hclk`` and the stated SRAM power are held constant, and leakage is taken apart.

.. list-table:: Change by kind, grade against default, mW at TT
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Kind
     - Default
     - Grade
     - Change
     - At the rate
     - At the pace
     - Rest (rate, pace)
   * - combinational logic
     - 8.314
     - 9.435
     - +1.121
     - +1.071
     - +0.902
     - +0.008, +0.177
   * - flops on ``clk`` without a gate
     - 3.950
     - 4.518
     - +0.568
     - +0.511
     - +0.431
     - +0.057, +0.138
   * - clock buffers
     - 3.026
     - 3.361
     - +0.335
     - +0.392
     - +0.330
     - -0.057, +0.004
   * - flops behind an RTL clock gate
     - 2.694
     - 3.014
     - +0.320
     - +0.347
     - +0.292
     - -0.027, +0.027
   * - SRAMs, Liberty views (estimate)
     - 1.098
     - 1.161
     - +0.063
     - +0.075
     - +0.064
     - -0.012, 0.000
   * - clock gates, hold cells, ``hclk`` flops
     - 0.501
     - 0.517
     - +0.016
     - +0.035
     - +0.030
     - -0.019, -0.014
   * - SRAMs, stated power (estimate)
     - 10.000
     - 10.000
     - 0
     - 0
     - 0
     - 0
   * - total
     - 29.583
     - 32.005
     - +2.422
     - +2.432
     - +2.048
     - -0.051, +0.332

The rest excludes leakage, which rose by 0.041 mW, all of it in combinational cells. The grade has 9,973 SLVT cells
against 4,875 (18.9% and 9.3% of the cells), and their leakage is 0.083 mW against 0.041 mW. By unit:

.. list-table:: Units with the largest change, grade against default, mW at TT
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Default
     - Grade
     - Change
     - Leakage
     - Rest at the rate
     - Rest at the pace
   * - MAC columns
     - 7.442
     - 8.455
     - +1.013
     - +0.017
     - +0.034
     - +0.185
   * - repair buffers (4,115 and 4,985 cells)
     - 1.921
     - 2.257
     - +0.336
     - +0.009
     - +0.080
     - +0.119
   * - clock tree buffers (717 and 710 cells)
     - 3.026
     - 3.361
     - +0.335
     - 0
     - -0.057
     - +0.004
   * - update columns
     - 2.391
     - 2.687
     - +0.296
     - +0.004
     - -0.017
     - +0.031
   * - hold cells (2,165 and 2,316 cells)
     - 0.115
     - 0.133
     - +0.018
     - 0
     - +0.003
     - +0.005

The faster clock itself therefore gives 2.05 to 2.43 mW of the 2.42 mW, and the grade's own netlist between -0.05
and +0.33 mW beside 0.04 mW of SLVT leakage. The clock tree costs no more than the rate gives, and the hold cells
0.02 mW. The largest share that a later power job could take is in the repair buffers, 870 more than in the
default, which draw 0.08 to 0.12 mW beyond the clock. The MAC columns' rest is larger only at the run's pace, which undercounts
their ungated clock pins. Everything that a layout of the grade can win back is thus about 0.1 to 0.2 mW, under a
tenth of the difference, and the grade's power is set by its clock. The register gate table shows the gated groups
of the grade 0.092 mW above the default's, within what the rate gives them.

Power recovery after global route
---------------------------------

The flow's global route step can recover power after its repairs, where ``RECOVER_POWER`` is above 0. Its helper
reports power with no corner named before it repairs, and with the two corners of the flow settings loaded (slow and
fast) that report fails with STA-0103, so the step stops before any cell is changed. The recorded grade's global
route log holds no recovery, since the flow settings leave ``RECOVER_POWER`` at 0, so the call was run again.
``make power-recovery`` loads a copy of a global route database with the chosen corners, makes the helper's report
with no corner named, then the repair's recovery on 100% of the paths with slack, and reports slack and power at
each loaded corner before and after and every cell that changed. With both corners the report failed as in the flow.
The log excerpts are in ``tools/logs/power_recovery.txt``.

The database is the grade's ``5_1_grt.odb`` of the build folder r3fbuild, whose synthesized netlist equals that of
r49 (sha256 ee1e55a6...), whose final DEF is that of r48 and r49 (23b37a73...), and which equals r49's own
``5_1_grt.odb`` byte for byte (e5cfff6d...). The copy has the same sha256.

.. list-table:: Recovery on the grade at global route (power at each corner with the flow's default activity)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slow corner alone, before
     - After
     - Slow and fast corners, after
   * - worst setup slack at SS
     - +10.1 ps
     - +10.1 ps
     - +10.1 ps
   * - total negative slack
     - 0
     - 0
     - 0
   * - worst hold slack
     - +33.6 ps (SS)
     - +33.6 ps (SS)
     - +10.8 ps (FF)
   * - power at SS (internal, switching, leakage)
     - 117 mW (67.5, 47.9, 1.37)
     - 117 mW (67.5, 47.9, 1.37)
     - 117 mW, and 177 mW at FF
   * - cells changed
     -
     - none
     - none

The recovery changed no cell with the slow corner alone, and none with both. Its table shows each of its sizing,
buffering, rebuilding and finishing steps taken back. So the corner of the report is not what keeps the grade's power
up, since the recovery finds nothing to take with the worst path at +10.1 ps of 833 ps. Why each step was taken back
was not traced.

Commands
--------

At commit a25f138, in the worktree, with the sign-off folders given by the make variables::

    make power-report LAYOUT=<r49 default layout> SIGNOFF_RUN=<r49 default sign-off> \
      POWER_BASELINE=<r42 sign-off> POWER_BASELINE_LAYOUT=<r42 layout> \
      POWER_DIR=build/r51/power_default REPORTS_DIR=build/r51/reports_default
    make power-report VARIANT=fast LAYOUT=<r49 grade layout> SIGNOFF_RUN=<r49 grade sign-off> \
      POWER_BASELINE=<r49 default sign-off> POWER_BASELINE_LAYOUT=<r49 default layout> POWER_PERIOD_NS=0.833 \
      POWER_DIR=build/r51/power_fast REPORTS_DIR=build/r51/reports_fast

Each took 5 min 16 s, most of it in the hold cell tables. At commit 0bc8c11, at 4 threads::

    make power-recovery VARIANT=fast NUM_CORES=4 RECOVERY_ODB=<r3fbuild grade>/5_1_grt.odb RECOVERY_CORNERS='slow fast'
    make power-recovery VARIANT=fast NUM_CORES=4 RECOVERY_ODB=<r3fbuild grade>/5_1_grt.odb

They took 20 s and 14 s.

Not checked here
----------------

The split by the pace of ``clk`` is a model: it scales the ``hclk`` tree buffers and the ``hclk`` side's
combinational cells with ``clk``, which is under 0.03 mW here, and it does not separate the clock pin energy of a flop
from its data energy. The power of the recovery runs is the router's estimate at SS with its default activity, not
the workload at TT, and with no cell changed no sign-off was run on it. ``make power-report VARIANT=fast`` still needs
``POWER_PERIOD_NS=0.833`` on the command line, since the counts do not take the grade's period from its flow
settings. Every SRAM figure rests on the abstract views and is an estimate.
