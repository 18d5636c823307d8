r05: first synthesis of the complete RTL
========================================

The complete RTL, with the MAC and update columns split into their final stages, was synthesized at TAPS = 4 with the
project's synthesis script at the SS corner. It decides the number of taps and the outline. Run r01 had synthesized
the RTL before the stage split, at 45,514 cells.

::

    Note: [FLOW-040] 47516 cells, 9014 of them registers, area 16349.0; the clock of 941 ps is met with 3 ps
    to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Cells by unit
-------------

==========================  ======  =====
Unit                        Cells   Flops
==========================  ======  =====
column[0].u_mac_column       4,870    476
column[1].u_mac_column       4,812    476
column[2].u_mac_column       4,630    476
column[0].u_update_column    2,301    239
column[1].u_update_column    2,328    239
column[2].u_update_column    2,137    239
u_basis                      6,021    953
u_coefficient_bank           6,733  1,765
u_tap_history                3,382  1,460
u_output                     2,494    613
u_sequencer                    837    319
u_rx_input                     798    265
u_tx_input                     751    261
u_align_buffer                 853    184
u_pilot_buffer                 305     59
u_registers                    894    227
u_command_fifo               1,252    411
u_response_fifo                909    290
u_ahb_slave                    290     54
synchronizers                   14      8
top-level logic                905      0
total                       47,516  9,014
==========================  ======  =====

The count includes the four SRAMs and the 20 clock gates. Of the cells, 19.0% are LVT (the flops and clock gates),
63.4% RVT and 17.5% SLVT.

Taps
----

The count lies 3% under the planned 49,000 cells, well within 20%. A fourth MAC and update column would add about
10,000 cells, which the count leaves no 20% headroom for, so TAPS stays at 4.

Outline
-------

The core is sized for 54% utilization of the synthesized cells after the scan swap, and of the SRAMs, at an aspect
ratio of 1.4.

================================================  =====================
Quantity                                          Value
================================================  =====================
standard cells, synthesized                       6,889.4 um2
scan swap, 8,991 flops at 0.0729 um2 each         655.4 um2
SRAMs, two 16.72 x 84.0 and two 20.33 x 166.6 um  9,582.9 um2
sum                                               17,127.8 um2
core at 54%                                       31,718 um2
core, 2,787 sites by 780 rows                     150.498 x 210.600 um
utilization of the snapped core                   54.0%
die, 2.16 um margin on each side                  154.818 x 214.920 um
================================================  =====================

The margin is eight rows, which keeps the core origin on a multiple of 2.16 um. There the cell rows (0.27 um) and the
M4 tracks that the SRAM pins use (0.048 um) meet, so every SRAM placed on that grid has its pins on track. The flop
areas grow by one site each (DFFHQNx1 to SDFHx1, 1.08 to 1.35 um wide). The 19 first stages of the synchronizers and
the four asynchronous reset flops are not swapped.
