r46: the release 2.1 RTL placed, globally routed and routed at 833 ps
=====================================================================

Release 3.0 adds a speed grade of the block with ``clk`` at 833 ps at SS (PIM canceller specification, section
"The 1.2 GHz speed grade"). This trial lays out the RTL of release 2.1 unchanged at the grade's period, to decide
which RTL changes the grade needs. It ran at commit 370d97e, whose RTL equals that of release 2.1 (72181ee), in an
empty build folder with ``make grt VARIANT=fast`` and ``make final VARIANT=fast`` at 8 threads (4 min 12 s to global
route, 1 min 37 s from there to the final database), in the default outline with the default flow settings and
``PIM_CLK_PERIOD`` at 833. The same commit places the default layout at 941 ps with the sha256 of r41's placement
(041e7d11...), so the period variable leaves the 1.0625 GHz layouts as they were.

Synthesis at 833 ps
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis
     - 941 ps (r41)
     - 833 ps (r46)
   * - Cells, of them registers
     - 45,182, 8,750
     - 47,081, 8,750
   * - Cell area
     - 16,040.5 um²
     - 16,208.5 um²
   * - SLVT share
     - 17.1%
     - 26.5%
   * - Worst path by the synthesis estimate of the layout
     - met
     - 17 ps short, on the register-to-port paths of ``rx_tready``, ``tx_tready`` and ``fft_tvalid``

The estimate times ports against an ideal clock at the registers' tree depth, so its port paths are pessimistic.
The sign-off's port budgets count from the mean register arrival, and these paths passed there (below).

Failing endpoints by class
--------------------------

Placement repair began with 769 failing endpoints (worst -105.6 ps, in ``u_basis``) and ended at +19.2 ps with 171
hold buffers. After the tree and global route, ``make endpoint-classes VARIANT=fast STAGE=5_1_grt`` read the
database at SS with wires estimated from placement and propagated clocks. It sorts each endpoint into the classes
of the plan by its start and end: the output head (from ``fft_tready``), the pilot read (from a pilot SRAM), the
output sums (into ``sum_*`` or ``beat_data``), the multiply stages (into the MAC or update columns), the basis
generator, the alignment buffer's ``write_room`` and other. Every failing endpoint is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - r41 at 941 ps, under 108 ps (sign-off)
     - r46, failing (global route)
     - r46, under 50 ps (global route)
   * - Multiply stages (MAC and update columns)
     - 576
     - 5
     - 553
   * - Basis generator products
     - 155
     - 0
     - 109
   * - Output head, from ``fft_tready``
     - 124
     - 0
     - 100
   * - Output sums and ``beat_data``
     - 26
     - 15
     - 89
   * - Pilot read
     - 5
     - 0
     - 13
   * - ``write_room``
     - 1
     - 0
     - 1
   * - Other
     - 0
     - 0
     - 5
   * - All
     - 887
     - 20
     - 870

The worst endpoint of each class at global route, with its path in cells::

    worst output_sums     -16.9 ps  u_output.sum_stage_branch[0]$_DFF_P_ -> u_output.beat_data[45]$_DFF_P_/D
        SDFHx4_L, INVx2_SL, AND2x4_SL, AO22x2_SL, AO221x2_SL, OR2x2_SL, AO32x1_SL, OA332x2_SL, AO332x1_SL,
        AO21x2_SL, OAI21x1_SL, FAx1_SL x2, AND2x2_SL, INVx2_SL, AO21x1_SL, INVx1_SL, AO221x1_SL, INVx4_SL x2,
        OAI21x1_L, BUFx2_R (a hold buffer on D)
    worst multiply        -16.6 ps  column[1].u_mac_column.acc_q[0]$_SDFFE_PP0P_ -> column[1].u_mac_column.acc_q[15]$_SDFFE_PP0P_/D
        SDFHx2_L, OR2x2_SL, MAJx2_SL, OA21x2_SL, FAx1 x9 (six of them LVT), BUFx3_SL, INVx1_SL, AO21x1_SL x3,
        INVx1_SL, XOR2x1_L, OAI22x1_SL
    worst pilot_read        3.2 ps  u_pilot_buffer.u_ram1.u_macro -> u_tap_history.ref_age[0].ref_i[15]$_SDFF_PP0_/D
    worst basis             6.6 ps  u_basis.s0_xi[11]$_DFF_P_ -> u_basis.s1_ii_high[22]$_DFF_P_/D
    worst output_head      14.7 ps  fft_tready -> u_output.fft_tdata[12]$_SDFFE_PP0P_/D
    worst other            24.5 ps  u_registers.command_addr[3]$_SDFF_PP0_ -> u_coefficient_bank.coef_rd_i[3]$_DFF_P_/D
    worst write_room       32.4 ps  u_sequencer.shadow_delay[0]$_SDFF_PP0_ -> u_align_buffer.write_room$_SDFF_PP1_/D

The stage report gave 53,638 cells, 2,015 hold buffers (171 from placement, 892 from the tree stage's repair and
952 from global route), a worst setup slack of -16.9 ps and a total of -152.0 ps. The pilot read paths have 11.4
ps (pilot SRAM 0) and 3.2 ps (pilot SRAM 1), against 74.0 and 69.9 ps on the default at 941 ps. SLVT is 14.9% of
the cells. Global route ends with no overflow (one edge short by a track before the last incremental pass).
The flow's own repair at global route, on global-route parasitics, ended at +9.5 ps before its hold repair.

Routed
------

Routed, the flow's final report gives setup +6.8 ps at SS and +164.8 ps at FF, hold +27.7 ps at SS and +10.1 ps at
FF, no routing violation, 53,638 cells, SLVT 14.9% and a utilization of 55.7%. The sign-off run ``signoff run
signoff/pim_canceller_fast.toml --only slack,electrical,clocks`` on this layout passed all three checks::

    PASS  electrical   13 of 13 items passed, 299 s
    PASS  slack        42 of 42 items passed, 300 s
    PASS  clocks       16 of 16 items passed, 1135 s
    figures: period_ns=0.833 setup_slack_ns=0.014185 hold_slack_ns=0.009935
    SIGNOFF PARTIAL pim_canceller_fast (not signed off): 3 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off slack of the trial (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +14.2
     - +125.7
     - +162.5
   * - hold, func
     - +29.9
     - +15.6
     - +9.9
   * - setup, shift
     - +79.6
     - +323.3
     - +456.0

The sign-off's clock insertion is 233.7 ps at SS with a skew of 22.9 ps, a port skew of 11.6 ps and a clock slew of
22.1 ps. The pictures are ``doc/images/fast/trial_place.png`` and ``doc/images/fast/trial_final.png``.

What the trial decides
----------------------

Synthesis, placement and repair at 833 ps closed the multiply stages, the output sums and the pilot read with cells
alone: the failing endpoints at global route are 20 in two classes, within 17 ps, and the routed layout met setup
at sign-off by 14.2 ps.
So no operand select or partial product is moved between stages, and the pilot read keeps its cycle with no
register ahead of the decoder. SLVT is at 14.9%, far under the 32% allowed, so the repair spent it without reaching
the cap.

The output head passed in this trial with 14.7 ps to spare at global route, but 100 endpoints from ``fft_tready``
lie within 50 ps of failing, and their margin depends on a port budget that the chip sets. The grade's target is
that no data bit's load enable depends on the port within the cycle, so the output head is the one RTL change of
release 3.0 (PIM canceller specification, section "The 1.2 GHz speed grade").

Unchecked here: power, IR drop, DRC, the bench and the rest of the sign-off, which the grade's own sign-off on the
release 3.0 RTL measures (run record r48).
