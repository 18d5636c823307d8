r03 and r04: flop threshold voltage after repair
================================================

Run r03 met timing at placement (+22.0 ps), but the placed netlist held 2,060 scan flops in RVT or SLVT, against
the rule that every flop is LVT:

::

    6758  SDFHx1_ASAP7_75t_L      1657  SDFHx1_ASAP7_75t_R      230  SDFHx1_ASAP7_75t_SL
      57  SDFHx2_ASAP7_75t_L       103  SDFHx2_ASAP7_75t_R       40  SDFHx2_ASAP7_75t_SL

The flow applies the list of barred cells only in the stages whose own scripts call ``set_dont_use`` (global
placement, resizing, clock tree, global route). The timing repair at the end of placement, and the setup repair at the
end of the floorplan, start a new session without it, so they swapped flops between threshold voltages freely.
A hook that applies the list now runs before both, and the list bars the RVT and SLVT flops, scan flops and clock
gates.

=======================  ==========  ==========
Figure                   r03         r04
=======================  ==========  ==========
worst setup slack        +22.0 ps    +24.4 ps
flops not LVT            2,060       0
SLVT share of cells      11.2%       6.7%
cell area                7,642 um2   7,746 um2
=======================  ==========  ==========

The equivalence check of r04 failed, because the RTL had changed after its netlist was synthesized and the reference
was written from the newer RTL. The flow's targets now rebuild the netlist when the RTL is newer, and r06 and r07
passed.
