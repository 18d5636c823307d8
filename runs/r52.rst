r52: synthesis with the port paths timed from the mean register arrival
========================================================================

From release 3.0 the FFT output ports are driven through the multiplexer of the two output buffer entries under the
registered ``read_pointer``. The constraints give every ``clk`` port its budget against the clock itself before the
tree is built, and the synthesis estimate times the registers at its estimated tree depth of 153 ps but the ports at
the clock's source. It therefore reported the grade's ``read_pointer`` to ``fft_tdata`` paths about 105 ps short,
where placement and sign-off, which count the port budgets from the mean register arrival, found them met. This
record asks whether that miss drew synthesis effort away from the datapath of the 1.2 GHz grade.

The setting ``SYNTH_CLOCK_LATENCY`` (commit 4a14ce6, exported by the top Makefile from commit 471a6de) gives every
clock a latency after the constraints are read. Synthesis then ends its tree estimate, and ports and registers count
from the same clock arrival. Any value above 0 cancels on every path, and 50 ps and 153 ps gave the same netlist.
Unset, the setting leaves the default's netlist (MD5 aef397b4...) and the grade's (46283f43...) byte for byte as
they were. At the time of this record no layout's flow settings selected it.

Every build ran at commit 471a6de at 4 threads, from synthesis on:

* present grade: ``make grt VARIANT=fast BUILD_DIR=build/base_fast SYNTH_DIR=build/base_fast/synth NUM_CORES=4``
* with the setting: ``make grt VARIANT=fast SYNTH_CLOCK_LATENCY=153 NUM_CORES=4`` (``build/pim_canceller_fast``)

Each took ``make stage-timing STAGE=5_1_grt VARIANT=fast`` and ``make endpoint-classes STAGE=5_1_grt VARIANT=fast``
(also with ``SLACK_LIMIT_PS=50``) with its ``BUILD_DIR``. The present grade's netlist equals that of run records r48
and r49, its placement and global route databases equal byte for byte those of an earlier build of that netlist at 4
threads, and at global route it gives the figures of run record r48. Both layouts were built once more at 8 threads,
and their ``3_place.odb`` and ``5_1_grt.odb`` came out equal to those at 4 threads.
The synthesis notes and estimate paths quoted below are in ``tools/logs/port_reference.txt``.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Grade synthesis at 833 ps, high effort
     - Present (r48)
     - Ports from the registers' clock
   * - Netlist MD5
     - 46283f43...
     - ece438a6...
   * - Cells, of them registers
     - 45,507, 8,752
     - 45,841, 8,752
   * - Cell area
     - 16,094.4 um²
     - 16,156.4 um²
   * - SLVT share
     - 22.3%
     - 24.6%
   * - Estimate, worst register-to-register path
     - -67.9 ps, ``u_basis`` ``s4_xi[0]`` to ``s5_p5i_low[23]``
     - +3.5 ps, update column 2, ``sel_xi[3]`` to ``mul_ei_xi[22]``
   * - Estimate, worst register-to-port path
     - -104.7 ps, ``read_pointer`` to ``fft_tlast``
     - +24.4 ps, ``read_pointer`` to ``fft_tdata[36]``
   * - Estimate of the whole
     - missed by 105 ps
     - met with 3 ps to spare
   * - Total negative slack at ideal clocks, before the buffering left to placement
     - -86.4 ns
     - -28.0 ns

So the port miss did draw the effort away. With the clock missed by 105 ps at the ports, the present netlist left
its datapath 60 to 68 ps short by the estimate in the basis generator, the MAC columns and the update columns. With
the ports counted from the registers' clock the port paths are met by 24.4 ps, close to the 22.4 ps that global route
finds below, and the datapath is met as well, for 334 more cells and 2.3 points more SLVT.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Grade layout at SS, 4 threads
     - Present
     - Ports from the registers' clock
   * - Setup slack after the repair of placement
     - +22.3 ps
     - +16.3 ps
   * - Cells and SLVT share at placement
     - 49,868, 15.6%
     - 49,994, 11.9%
   * - Repair of placement: cells resized, buffers added and removed
     - 33,926, 868 and 1,467
     - 18,186, 649 and 1,251
   * - Repair of the tree stage: cells resized, buffers added and removed
     - 23,999, 658 and 644
     - 15,929, 359 and 546
   * - Setup repair at global route
     - 7,296 cells resized, 69 buffers added, 229 removed
     - none needed
   * - Worst setup slack at global route, total negative slack
     - -24.2 ps, -304.2 ps
     - -4.5 ps, -4.5 ps
   * - Failing endpoints at global route
     - 35
     - 1
   * - Endpoints under 50 ps
     - 736
     - 663
   * - Output ports, worst
     - -20.6 ps, ``fft_tdata[68]``
     - +22.4 ps, ``fft_tdata[113]``
   * - Pilot read paths (SRAM 0, SRAM 1)
     - 26.3 ps, 20.6 ps
     - 32.8 ps, 29.2 ps
   * - Cells, hold buffers at global route
     - 52,684, 2,316
     - 52,317, 1,958
   * - SLVT share at global route
     - 18.9%
     - 14.4%
   * - Utilization at placement, after global route
     - 54.4%, 55.9%
     - 54.5%, 56.0%
   * - Overflow at the end of global route
     - 0
     - 0
   * - Wire length of the first global route
     - 564,458 um
     - 567,901 um
   * - Worst hold slack at FF
     - +10.4 ps
     - +5.1 ps, ``u_basis.s4_p3i[32]``
   * - Power estimate at SS with every pin at an activity of 0.1, of it leakage
     - 39.6 mW, 1.22 mW
     - 39.5 mW, 1.16 mW

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Present, failing
     - Present, under 50 ps
     - New, failing
     - New, under 50 ps
   * - Multiply stages
     - 25
     - 486
     - 0
     - 437
   * - Basis generator
     - 0
     - 73
     - 0
     - 99
   * - Output head, from ``fft_tready``
     - 1
     - 2
     - 0
     - 1
   * - Output ports
     - 7
     - 89
     - 0
     - 93
   * - Output sums and ``beat_data``
     - 2
     - 64
     - 1
     - 21
   * - Pilot read
     - 0
     - 8
     - 0
     - 8
   * - ``write_room``
     - 0
     - 1
     - 0
     - 1
   * - Other
     - 0
     - 13
     - 0
     - 3
   * - All
     - 35
     - 736
     - 1
     - 663

The one failing endpoint left is ``u_output.beat_data[74]`` at -4.5 ps, from ``beat_data[5]`` through the output sum
with two hold buffers on its D pin. The present grade's figures are those of run record r48 (35 failing, worst
-24.2 ps), which its routed sign-off found met.

The hold slack at FF and the power were read in a session of the router on each ``5_1_grt.odb`` that reads the database as
the stage reports do (``scripts/read_stage.tcl``), with the FF libraries for hold and the library name taken off the
driving cells of the written constraints. The uniform activity was set with a global activity of 0.1. These sessions
are not committed scripts, and no stage report gives power. With the activities propagated from the default input
activity the same sessions give 116 mW for the present grade and 134 mW for the new one, but the identical SRAMs alone
draw 4.65 mW and 6.02 mW there, so that figure follows the structure of the logic rather than its load and is not
used. The hold repair of the tree stage and of global route stopped
short of its 10 ps margin on ``u_basis.s4_p3i[32]`` (4.6 ps at global route by the flow's own estimate), which is the
endpoint at +5.1 ps at FF above. Every other hold endpoint keeps 11 ps or more.

The placed netlist of the new grade is equivalent to the RTL (``make equivalence VARIANT=fast``, exit 0).

The default at 941 ps
---------------------

The default's synthesis missed its clock by 30 ps on the same port paths, so the setting changes its netlist too.
Both were laid out with ``make grt`` at 4 threads, in ``build/default_base`` and ``build/default_latency``, and the
present default came out with the figures of run record r47 (52,391 cells, 2,165 hold buffers, +10.9 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Default at 941 ps
     - Present
     - Ports from the registers' clock
   * - Cells and SLVT share synthesized
     - 45,671, 19.0%
     - 45,214, 16.7%
   * - Estimate, worst register-to-register and register-to-port path
     - -3.3 ps, -30.2 ps
     - +4.8 ps, +21.0 ps
   * - Worst setup slack at global route, total negative slack
     - +10.9 ps, 0
     - +7.8 ps, 0
   * - Endpoints under 50 ps
     - 245
     - 25
   * - Cells, hold buffers at global route
     - 52,391, 2,165
     - 51,600, 2,083
   * - SLVT share at global route
     - 9.3%
     - 17.2%
   * - Pilot read paths (SRAM 0, SRAM 1)
     - 73.6 ps, 66.0 ps
     - 84.8 ps, 70.4 ps
   * - Worst hold slack at FF
     - +10.3 ps
     - +10.8 ps
   * - Power estimate at SS with every pin at an activity of 0.1, of it leakage
     - 34.7 mW, 1.03 mW
     - 34.9 mW, 1.19 mW

The default has no failing endpoint to remove. The new netlist has far fewer near-critical endpoints and 791 fewer
cells, but the sizing pass of the repair at global route was kept this time (7,744 cells resized, most of them
threshold swaps) where on the present default it was taken back, and the layout ends with 17.2% SLVT and more leakage.

Verdict
-------

The grade gains. Timing its ports from the registers' clock took the synthesis estimate of the datapath from -67.9 ps
to +3.5 ps, and at global route the worst setup slack from -24.2 ps to -4.5 ps, the failing endpoints from 35 to 1
and the total negative slack from -304.2 ps to -4.5 ps, with 367 fewer cells, 358 fewer hold buffers, SLVT at 14.4%
instead of 18.9%, and a third to a half fewer cells resized by the repairs of placement and the tree stage. The
estimated power at a uniform activity is the same within 0.1 mW, with 0.06 mW less leakage. Adopting it for the grade
takes one line in ``flow/fast.mk`` (``export SYNTH_CLOCK_LATENCY = 153``).

The default does not need it, because its layout met setup at global route either way and the new one spends more
SLVT.

Not checked here: routing, the sign-off, the power of the workload (the sign-off's ``power_mw`` and
``logic_power_mw``, where the grade keeps 0.66 mW to its goal) and the hold of ``u_basis.s4_p3i[32]`` after routing.
Each of these needs the routed layout and its sign-off before the setting goes into a release. The comparison is one
layout of each netlist, since the flow repeats exactly and has no placement seed to vary.

Commit 0f4f4f8 set it for the grade, and run record r53 routed and signed off that layout. The gain did not reach
the signed-off layout (4.1 ps less setup slack at SS, 0.30 mW more logic power), so commit e81624d took it out again
and every layout keeps its netlist of release 3.0.
