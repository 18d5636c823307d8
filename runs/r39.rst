r39: clock tree with the SRAM clock gates
=========================================

With a clock gate in each SRAM wrapper, the net on an SRAM clock pin is the gate's output. The tree hooks of
release 1.1 took each SRAM pin off the tree before it was built and hung it afterwards on the nearest ungated
register leaf net whose root matched the net recorded at the pin. That net now belongs to no leaf, so the hooks would
stop, and a relaxed match would have hung the SRAM pin past its gate (design review, finding 22).

The pre-tree hook now finds the gate that drives each SRAM clock pin, checks that it drives nothing else and that its
clock comes from a port, and takes the gate's clock pin off the tree. After the tree the post-tree hook hangs that pin
on the net into the nearest leaf buffer that drives only ungated registers of the same clock, so that the gate takes
the place of a leaf buffer and the SRAM pin stays at the depth of the registers. Both hooks stop with an error when a
pin, gate or leaf is not found.

The hooks were first built on the RTL with the SRAM gates alone (030cc05, branch build, 6 threads). The gates went
3.2 to 5.5 um from their leaf buffers, and at global route the SRAM clocks arrived 20 to 25 ps after the mean
register clock at SS (ICGx4, no derate), as the SRAM pins had on their leaf nets before. On the whole release 2.0
layout of run r41 the tree step logged::

    clock tree: 4 SRAM clock gates taken off
    clock tree: u_align_buffer.u_ram0.u_macro clock gate on clknet_5_2__f_clk, the input of leaf buffer clkbuf_leaf_43_clk, 33.2 um away
    clock tree: u_align_buffer.u_ram1.u_macro clock gate on clknet_5_12__f_clk, the input of leaf buffer clkbuf_leaf_98_clk, 13.1 um away
    clock tree: u_pilot_buffer.u_ram0.u_macro clock gate on clknet_5_6__f_clk, the input of leaf buffer clkbuf_leaf_68_clk, 8.7 um away
    clock tree: u_pilot_buffer.u_ram1.u_macro clock gate on clknet_5_6__f_clk, the input of leaf buffer clkbuf_leaf_63_clk, 12.9 um away

The clock report now also checks that every SRAM clock pin is driven through a gate of its own whose clock comes from
the ungated tree. Its planted fault ``sram_clock_ungated`` hangs the clock pin of pilot SRAM 1 on a plain leaf net of
the final DEF, and the report then fails::

    FAIL  u_pilot_buffer.u_ram1.u_macro/clk is on clknet_leaf_100_clk, driven by BUFx12_ASAP7_75t_L clkbuf_leaf_100_clk and not by a clock gate

Figures
-------

The branch build had the SRAM gates and the hooks but neither the register gates nor the restitch of run record r40.
Run r41 is the whole release 2.0 layout. The pilot read path is the worst path from either pilot SRAM to the DMRS
history at SS, read by the closure report's risk table (``make path-tables``) on each sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r32
     - branch build (030cc05 and 767104d)
     - r41
   * - Pilot read path slack at SS
     - 105.7 ps (93.8 ps in r19)
     - 101.5 ps (SRAM 0), 103.3 ps (SRAM 1)
     - 85.3 ps (SRAM 1)
   * - Clock script at SS, insertion and skew over registers and SRAM pins
     - 225.4 and 22.2 ps
     - 227.9 and 30.9 ps
     - 252.5 and 42.8 ps
   * - Sign-off ``clk`` latency and skew at SS, registers
     - 211.3 and 20.4 ps
     - 205.6 and 25.9 ps
     - 221.6 and 28.1 ps

The SRAM gates stay ICGx4, whose delay (about 57 ps at SS) is longer than a leaf buffer's (about 32 ps), so the
SRAM pins are the latest sinks of the tree, which raised the clock script's skew. On the branch build the pilot read
path kept about its slack of r32. On the whole layout of r41 the SRAM clocks arrive 22.9 to 30.9 ps after the
register mean at SS (244.5 to 252.5 ps against 221.6 ps), and the path lost 20.4 ps, to 85.3 ps. A faster gate would
bring the SRAM clocks toward the register mean and give the path back about 20 ps, at the cost of more hold cells on
the SRAM inputs; it was not tried.
