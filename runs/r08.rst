r08: placement with the slice regions
=====================================

The slice script now sizes each band for its own registers at half density and leaves the rows between the bands
to the rest of the logic. The netlist of r05 was placed in the outline of r07 with the 120 regions in place:

::

    bitslice: 3408 registers in 40 slices of 3 columns, between x = 18.90 and 93.04 um
    [INFO GPL-1019] Final overflow: 0.0967
    bitslice: 3408 slice registers checked, 0 misplaced

==================  ==========  ==========
Figure              r07         r08
==================  ==========  ==========
worst setup slack   +21.7 ps    +26.5 ps
worst hold slack    +15.1 ps    +15.1 ps
cells               50,801      51,727
cell area           7,825 um2   7,911 um2
utilization         54.9%       55.2%
SLVT share          6.2%        9.7%
==================  ==========  ==========

The bands cost 926 cells, most of them repair buffers on nets that now cross a band, and gave no loss of slack. The
floorplan check of the project passed on the placed DEF (outline, layers, macro sides and orientations, keep-outs,
the pilot channel of 18.93 um, pin edges and the scan swap). It skipped the scan chains, which are not stitched yet.
The placed netlist was proved equivalent to the RTL, and the same job with one XOR2 cell of the copy turned into an
XNOR2 ended without a proof (exit code 2), which the flow counts as a failure.

Unchecked: hold with a real clock tree, routing, and the scan chains.
