r02: slice regions fill the datapath
====================================

The first global placement of the real netlist stopped at once:

::

    bitslice: 3408 registers in 40 slices of 3 columns, between x = 18.88 and 91.75 um
    [INFO GPL-0019] Utilization:                   113.592 %
    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type: cells of no
    region, buffers of ports and clock trees among them, need rows outside.
    [ERROR GPL-0301] Utilization 113.592 % exceeds 100% in region top-level.

The slice regions covered the whole height of the core between the alignment SRAMs and the pilot SRAMs, about
73 x 209 um. The placer closes every region to cells that are not its members, so the other 42,000 cells were left
5,503 um2 of rows for 6,251 um2 of cells. The 3,408 slice registers need about 1,240 um2, so the regions must be sized
for them at a placement density, and the MAC and update logic placed around them.

The slice script was sent back for that change. Runs r03 to r07 place without the slice regions, so their slack says
nothing yet about the slices.
