r55: lock-step of the release 3.2 RTL against release 3.1
=========================================================

Release 3.2 must equal release 3.1 at every port while ``errpow_en`` has never acted, except in the accesses that the
PIM canceller specification, section "Monitor switched off", lists. ``make eco-lockstep`` checks that on the twelve
runs of the unpatched testbench (specification, section "Lock-step against release 3.1"). It ran on commit 989973b,
whose ``eco/rtl.patch`` is that of ef86d3d (blob 213b153a), in the worktree's build folder, and took 12 s.

Why the release 1.1 check could not be reused
---------------------------------------------

The ahb case reads and writes 0x030 and expects ERROR, and it reads CTRL and IRQ_EN back after writing all ones.
Against the patched RTL the testbench would fail these lines, and the release 1.1 wrapper would report the read data
as differences. The transfer to 0x030 also cannot run on both sides from one bus master. Release 3.1 ends it after
two ``hclk`` cycles and the testbench puts its next transfer on the bus in the third, while the patched RTL holds
the read for seven wait states.

How the check runs
------------------

The testbench sees release 3.1, and both sides take its inputs unchanged. While a transfer to 0x030 or 0x034 is open
it sees the patched side's wait states and then a two-cycle ERROR, so HREADY holds both sides until both are idle.
The wrapper checks the release 3.1 ERROR, the patched OKAY and its read data, and keeps the patched ``ahb_hrdata`` to
the value that the rule gives until the next read. It keeps CTRL[8:6] and IRQ_EN[10] as written for the read-back,
and fails a run if a receive beat is in flight while ``errpow_en`` is written set.

Result
------

::

    pass test=ahb: 40770 clk and 15316 hclk edges, 882 transfers, 310 bit-edges unknown on both sides, 8 accesses by the new rule
    eco-lockstep against rtl: 12 of 12 runs pass, 1799616 clk and 677349 hclk edges compared on 11 ports of 178 bits, 132304 transfers compared at every edge, 3720 bit-edges unknown on both sides
    new rule: 8 accesses, ahb_hreadyout and ahb_hresp on 22 hclk edges, ahb_hrdata on 164, errpow_en written set for 156 clk edges

The accesses compared by the rule all lie in the ahb run. The times are those of the address phase.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Case line
     - Access
     - Time (ns)
     - Compared
   * - 32
     - read of 0x030 (ERRPOW)
     - 380.313
     - release 3.1 ERROR, patched OKAY after 7 wait states with 0x00000000
   * - 33
     - write of 0x00000001 to 0x030
     - 405.313
     - release 3.1 ERROR, patched OKAY with no wait state
   * - 66
     - write of 0xFFFFFFFF to IRQ_EN
     - 682.813
     - every edge, IRQ_EN[10] written 1
   * - 68
     - write of 0xFFFFFFE7 to CTRL
     - 687.813
     - every edge, CTRL[8:6] written 7
   * - 74
     - read of IRQ_EN
     - 735.313
     - release 3.1 0x000003FF, patched 0x000007FF
   * - 76
     - read of CTRL
     - 772.813
     - release 3.1 0x00000027, patched 0x000001E7
   * - 80
     - write of 0x00000000 to IRQ_EN
     - 817.813
     - every edge, IRQ_EN[10] written 0
   * - 82
     - write of 0x0000001B to CTRL
     - 820.313
     - every edge, CTRL[8:6] written 0

``errpow_en`` stood written from line 68 to 16 ``clk`` edges after line 82, 156 edges in all, in the registers
phase, which has no stream traffic, so no symbol started while it was set and the monitor never ran. Of the 677,349
``hclk`` edges, 22 compared ``ahb_hreadyout`` and ``ahb_hresp`` by the rule and 164 compared ``ahb_hrdata`` by it.
The other ports at every edge, and these three at all other edges, were compared for equality.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``make lockstep`` against release 1.1
     - ``make eco-lockstep`` against release 3.1
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - ``clk`` and ``hclk`` edges
     - 1,799,574 and 677,333
     - 1,799,616 and 677,349
   * - stream transfers
     - 132,304, in order
     - 132,304, at every edge
   * - bit-edges unknown on both sides
     - 504
     - 3,720

The ahb run ends 42 ``clk`` and 16 ``hclk`` edges later, from the wait states of the read of 0x030. The unknown
bit-edges are those that the release 1.1 check counted before release 3.0, because the output payload is compared
at every edge, before the first beat too. ``make lockstep`` still gives the figures of run record r54 on this commit.

Bad inputs
----------

Each line below was changed in a copy of the patched RTL outside the repository, and ``make eco-lockstep`` ran with
``ECO_LOCKSTEP_CURRENT`` naming the copy.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Change
     - Verdict
     - First difference
   * - CTRL[8:6] also read back at GAIN
     - FAIL ahb
     - ``ahb_hrdata`` differs at 733.039 ns: reference 0x00000024, current 0x000001E4
   * - COEF index 12 accepted by the map check
     - FAIL ahb
     - ``ahb_hresp`` differs at 428.155 ns: reference 1, current 0
   * - ``narrow_reads_outside_valid`` applied
     - FAIL, 12 runs
     - ``fft_tdata`` differs in every run
   * - unpatched RTL (``eco-sources`` without ``rtl.patch``)
     - FAIL ahb
     - current answers 0x0030 with hresp 1 at 380.635 ns, the new rule gives OKAY
   * - map check not widened (0x030 gets ERROR)
     - FAIL ahb
     - the same
   * - ERRPOW reads with bit 0 set
     - FAIL ahb
     - ``ahb_hrdata`` differs at 398.043 ns: the new rule gives 0x00000000, current 0x00000001
   * - IRQ_EN[10] not written
     - FAIL ahb
     - ``ahb_hrdata`` differs at 753.271 ns: the new rule gives 0x000007FF, current 0x000003FF
   * - CTRL[8:7] not read back
     - FAIL ahb
     - ``ahb_hrdata`` differs at 790.440 ns: the new rule gives 0x000001E7, current 0x00000067
   * - map check accepting 0x038
     - pass
     - no run accesses 0x038
   * - ERRPOW reads CTRL[8:6] in bits 8 to 6
     - pass
     - the only read of 0x030 comes before CTRL[8:6] is written

The guard was tried on a copy of the cases with lines 82 and 84 of ``ahb.case`` writing 0x000001DB and 0x000001C3,
so that ``errpow_en`` stays set into the events phase. With the patched RTL the run failed first with "a receive
beat is in flight at 1216.243 ns while errpow_en is written set", and later on ``ahb_hrdata`` at 3240.334 ns with
bit 10 set (reference 0x00000094, current 0x00000494).

Not checked
-----------

No unpatched run accesses 0x034 or 0x038, so those answers and ERRPOW_COUNT's read data are not compared here, as
the two passing changes above show. The monitor never runs in these runs. A transfer to 0x030 or 0x034 while the
``clk`` domain is in reset would fail the check, although both releases answer ERROR there. No run makes one.
``make eco-lockstep`` is not yet a step of CI.
