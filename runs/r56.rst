r56: the release 3.2 ECO stage on the three layouts of release 3.1
===================================================================

The error power monitor goes into the routed databases of release 3.1 as a netlist patch (PIM canceller
specification, sections "Error power monitor" and Releases). The release 3.1 layouts were first rebuilt in an empty
build folder at commit 8f1245e with ``make signoff-build`` at 5 threads each, and their final DEFs have the sha256 of
r48 (default 00c4a95c..., compact e2c9ecc9..., grade 23b37a73...). The stage then ran with ``make eco`` at 4 or 5
threads on each, at commits 24c1eaa (first build) and a9f4a6b (second build, after the fixes below).

Netlist patch
-------------

The patch is the monitor written at the register boundary (``eco/errpow_patch.v``), synthesized with the cells and
register handling of the frozen synthesis script. Its inputs are the QN nets of 41 release 3.1 flops, the old next
states of ``response_value[26:0]`` and ``irq``, the buffered ``ahb_haddr[15:3]`` and the nearest clk reset nets. Every
one of its 123 registers is a new register of the reference netlist (the patched RTL synthesized with the frozen
script and each layout's options), and every new register of the reference netlist is in the patch. The map check
takes a mapped ``haddr[4]`` at one gate (``u_ahb_slave._263_``), and ``word_addr`` keeps the real address. No gate of
the error adder or of another release 3.1 cone is copied.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Second build
     - Default
     - Compact
     - 1.2 GHz grade
   * - cells of the netlist patch (flops)
     - 617 (123)
     - 617 (123)
     - 641 (123)
   * - cells added by repair (hold)
     - 83 (3)
     - 186 (4)
     - 80 (0)
   * - cells added in all
     - 700
     - 803
     - 721
   * - nets routed again
     - 874
     - 999
     - 891
   * - old cells shifted by repair and put back
     - 10
     - 137
     - 17
   * - worst setup at SS, whole design, global route estimate
     - +9.1 ps
     - +9.7 ps
     - +8.6 ps
   * - worst hold at FF, same estimate
     - +10.4 ps
     - +10.2 ps
     - +8.7 ps
   * - worst path from an error flop, SS, release 3.1
     - +616.9 ps
     - +466.5 ps
     - +370.0 ps
   * - error flop to square register, SS
     - +128.4 ps
     - +70.9 ps
     - +161.4 ps
   * - worst path into an error flop, SS, release 3.1
     - +97.6 ps
     - +87.6 ps
     - +79.0 ps
   * - worst path into an error flop, SS
     - +96.5 ps
     - +79.8 ps
     - +77.1 ps
   * - host-side map check to the transfer state, SS
     - +485.7 ps
     - +519.2 ps
     - +491.7 ps
   * - equivalence of the final netlist with the patched RTL
     - equivalent
     - equivalent
     - equivalent

The path figures are those of the stage's own report on global-route parasitics
(``eco_paths_repaired.rpt``). The release 3.1 rows come from the same report procedure and estimate run on the
rebuilt release 3.1 databases (``make eco-baseline-paths``, commit dd69e0a, run record r58), where the error flops
feed only the update columns. The new cells sit between the canceller output and the register file, north
of the inner pilot SRAM (``doc/images/eco_default.png`` marks them on the default layout).

First build and its failures
----------------------------

A partial sign-off of the first default ECO (``signoff run signoff/pim_canceller_eco.toml --only`` every layout,
logic and timing group) failed two checks:

::

    FAIL  frozen       5 of 6 items passed
          fail placement: 8 changes: column[2].u_mac_column._05469_ (was 88.776 182.52 MY, is 88.722 182.52 MY), ...
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 62 pins over; worst u_output.square[4]$_DFFE_PP_/SE 0.3859 ns (at most 0.32)

The detailed placer and repair shifted old cells beside the new ones by a site although they were locked, and the
``scan_en`` leaf nets that the new flops joined were left unrepaired, because ``scan_en`` is held by case analysis
and its nets get no wire in the estimate. The stage now records every old cell's place, puts back any cell that
moved and legalizes the new cells again around it, and repairs the ``scan_en`` nets with the case analysis lifted,
as the flow does after the tree (commit a9f4a6b).

Second build, partial sign-off of the default ECO
-------------------------------------------------

The same partial run on the second default build gave 22 checks passed, ``frozen`` included (``cells_moved`` 0,
``cells_added`` 700, ``cells_removed`` 0, ``cells_resized`` 0, ``nets_rerouted`` 937). Setup slack was +25.7 ps and
hold slack +8.2 ps, ``power_mw`` 29.805 mW and ``logic_power_mw`` 18.707 mW (r48: +25.4 ps, +8.3 ps, 29.583 and
18.485 mW), so the monitor with branch 2 measured on the workload costs 0.22 mW of the 0.52 mW margin. The ``goals``
check failed only because the run left the bench out and so had no ``bench_branch_msps``. Not run in it: the bench,
coverage, mutants, gate-level simulation, DRC, faults and record.

The sign-off bench of the patched copy (``make eco-bench``) passed 16 of 16 items at commit 06373d9. The own checks
(scan shift, clock, SLVT, floorplan, slices) passed on the first default build: 8,856 flops in nine chains, insertion
243.5 ps and skew 41.8 ps at SS, SLVT 9.5%. They were not repeated on the second build, and the compact and grade
ECOs had neither a sign-off run nor their own checks in this run.
