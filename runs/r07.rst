r07: placement in the final outline
===================================

The netlist of r05 was placed in the outline derived there, with the scan flops swapped in, the clock gates kept,
5% derates and 28 ps of setup uncertainty, under ideal clocks. The slice regions were left out (r02).

::

    setup_wns_ps 21.7
    setup_tns_ps 0.0
    hold_wns_ps 15.1
    cells 50801
    slvt_pct 6.2
    utilization_pct 54.9

The worst setup path of each unit, at the slow corner:

==========================  =========  ==========================================  =====
Unit                        Slack      Path                                        Gates
==========================  =========  ==========================================  =====
column[2].u_mac_column      +21.7 ps   mul_cq_xq_low to prod_re_low                23
column[1].u_mac_column      +22.5 ps   prod_re_high to acc_i                       25
u_basis                     +24.7 ps   s0_xi to s1_ii_low                          26
column[2].u_update_column   +26.8 ps   sel_eq to mul_eq_xi                         26
u_output                    +35.9 ps   column[1] acc_i to sum_estimate_i           26
u_pilot_buffer              +122.6 ps  SRAM rd_out to ev_ecc_uncorrectable         12
u_tap_history               +144.9 ps  SRAM rd_out to ref_age[0].ref_q             12
==========================  =========  ==========================================  =====

Every stage of the datapath ends within 40 ps of the clock, and the logic takes 750 to 770 ps of each. The pilot
read path, with its 10% derate on the SRAM, keeps about 140 ps. Synthesis met the clock by 3 ps by its estimate, so
the clock tree and routing will have to come out of that margin. The placed netlist was proved equivalent to the
RTL.

Unchecked: the slice regions, hold with a real clock tree, and routing.
