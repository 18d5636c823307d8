r43: the datapath fill of release 2.0, and the floorplans tried for the compact derivative
=========================================================================================

Release 2.1 adds a compact derivative of the release 2.0 layout (PIM canceller specification, section "The compact
derivative"). This record measures the budget that decides its outline on the layout of r41, then places and
globally routes seven outlines and routes two of them. All runs used the scripts of commit 99734ac and the
synthesized netlist of r41 (``pim_canceller.v``, md5 e80c13c3..., synthesized again here with the same result).

The default layout is unchanged
-------------------------------

Commit a80bf13 turned the pilot channel and the slice band fill into flow settings. ``make place`` of the default
in an empty build folder gave a ``3_place.odb`` with the sha256 of r41's (041e7d11...), and its ``place.def`` equals
the DEF written from r41's placement byte for byte. The later stages read no changed script, so the default layout
is r41's.

Datapath fill of r41
--------------------

``make datapath-fill`` runs ``scripts/datapath_fill.tcl`` on a placed or routed DEF. The datapath is the full core
height between the row halo of the alignment SRAMs and that of the inner pilot SRAM, as the bit-slice script finds
it; the bands are its slice regions; cells count by their centre, without tap, fill and decap cells. On r41:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part (r41)
     - Area (um²)
     - Cells, placed (um²)
     - Fill, placed
     - Fill, routed
   * - slice bands
     - 2,486.6
     - 1,244.7
     - 50.1%
     - 50.7%
   * - datapath rows outside the bands (70.16 um wide)
     - 12,289.5
     - 5,259.7
     - 42.8%
     - 44.4%
   * - pilot channel
     - 2,487.0
     - 207.5
     - 8.3%
     - 9.2%
   * - rows above the pilot SRAMs
     - 2,587.9
     - 639.5
     - 24.7%
     - 25.8%
   * - rows between the alignment SRAMs
     - 697.9
     - 268.0
     - 38.4%
     - 40.5%

The plan's figures (about 6,200 um² of datapath cells in rows about 48% full beside bands of 2,480 um² at 50%) were
estimates; the measured datapath holds 5,260 um² at placement (5,453 um² routed) in rows 42.8% full. The channel is
nearly empty: it holds 208 um² of the output stream and the sequencer.

The check was seen to fail: with ``DATAPATH_FILL_MAX=0.65`` it failed on trials C (70.5%) and D (65.0%, over 65%)
below.

Floorplan check on wrong settings
---------------------------------

The floorplan check now reads a derivative's settings through its include and checks the aspect ratio, the
utilization target and the macro places. Each new item was seen to fail on a wrong input, with the scripts of
99734ac, on the placed DEF of outline E below and on r41's routed DEF:

::

    settings with FLOORPLAN_ASPECT = 1.0 1.2 and PILOT_CHANNEL = 18.9:
    FAIL  core 185.760 um tall and 132.786 um wide, aspect ratio 1.399 (allowed 1.0 to 1.2)
    FAIL  pilot SRAMs at x = 80.190 and 114.588 um, channel 14.068 um, expected flush with the south and east edges of the core and a channel of 18.9 um
    the upper alignment SRAM of outline E moved 6.48 um south in the DEF, from y = 103.68 um:
    FAIL  308 cells inside macro keep-outs of 2.000 by 2.000 um
    FAIL  alignment SRAMs at x = 2.160 um, y = 2.160 and 97.200 um, not flush with the west corners of the core
    r41's routed DEF read with the derivative's settings:
    FAIL  die area 0.000 0.000 154.818 214.920, flow settings 0 0 142.344 196.56
    FAIL  core area 2.160 2.160 152.658 212.760, flow settings 2.16 2.16 140.184 194.4
    FAIL  utilization 55.2% against a target of 65% (allowed 60 to 70%)

The first two ran with outline E's settings changed as shown, and the last with outline A's settings, which
``flow/compact.mk`` held at that point; the default's settings pass on r41's DEF with every item.

Derivation
----------

With the present macro arrangement the datapath is W - 61.38 - c um wide for a core W um wide and a channel of
c um (the alignment SRAM and its halo take 18.72 um, the inner halo 2 um, the pilot SRAMs 40.66 um). Bands at 75% need
1,245 / 0.75 = 1,660 um², and the rows outside them at 65% need 5,260 / 0.65 = 8,092 um², about 9,750 um² in all. At a
height of 1.4 W and c = 18.9 um that gives W = 132.8 um (trial B), and the plan's 6,200 um² gives the plan's
138 x 193 um (trial A). The placer does not keep r41's distribution: in a smaller core it moves datapath logic into the
channel and the rows above the pilot SRAMs, so each outline was judged on its own placement.

Trials
------

Each trial ran ``make grt OUTLINE=compact BUILD_DIR=build/trial_X NUM_CORES=4`` with the outline given on the command
line (``DIE_AREA``, ``CORE_AREA``, ``PILOT_CHANNEL``, ``PLACE_DENSITY``; bands at 75% from ``flow/compact.mk``), then
``make datapath-fill`` on its placed DEF and ``make stage-timing STAGE=5_1_grt``, whose setup slack and pilot read
paths are estimated from placement at SS (the same method gives r41 18.4 ps and 74.0/69.9 ps, against 27.9 ps and
85.3 ps at sign-off). Every core is 2.16 um inside its die, on the site grid in x and on the 2.16 um grid in y.
Overflow is that of the router's final congestion report (horizontal / vertical / total edges).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Figure
     - A
     - B
     - C
     - D
     - E
     - F
     - G
   * - core (um)
     - 138.024 x 192.240
     - 132.786 x 185.760
     - 125.496 x 174.960
     - 127.818 x 179.280
     - 132.786 x 185.760
     - 127.818 x 179.280
     - 132.786 x 185.760
   * - die (um²)
     - 27,979
     - 26,061
     - 23,273
     - 24,261
     - 26,061
     - 24,261
     - 26,061
   * - channel (um)
     - 18.9
     - 18.9
     - 8.64
     - 18.9
     - 14.04
     - 14.04
     - 10.8
   * - placement density
     - 0.60
     - 0.65
     - 0.75
     - 0.70
     - 0.65
     - 0.70
     - 0.65
   * - utilization at placement
     - 65.1%
     - 69.9%
     - 78.6%
     - 75.2%
     - 70.0%
     - 75.3%
     - 70.1%
   * - datapath fill outside the bands
     - 51.4%
     - 56.8%
     - 70.5%
     - 65.0%
     - 57.0%
     - 64.2%
     - 56.2%
   * - channel fill
     - 34.6%
     - 46.3%
     - 56.6%
     - 56.8%
     - 39.5%
     - 56.0%
     - 34.5%
   * - fill above the pilot SRAMs
     - 37.9%
     - 47.2%
     - 65.6%
     - 57.2%
     - 45.3%
     - 57.9%
     - 48.4%
   * - overflow at global route
     - 0 / 1 / 1
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 1 / 1
     - 0 / 1 / 2
   * - tightest area
     - 100%
     - 100%
     - 100%
     - 102%
     - 98%
     - 100%
     - 103%
   * - global route wire (um)
     - 552,106
     - 547,832
     - 516,448
     - 524,605
     - 542,097
     - 513,943
     - 539,795
   * - worst setup slack, estimated (ps)
     - 15.2
     - 5.1
     - 6.2
     - 9.9
     - 14.4
     - 18.6
     - -4.5
   * - pilot read paths, estimated (ps)
     - 70.0 / 70.8
     - 59.3 / 59.2
     - 71.0 / 77.0
     - 77.4 / 82.9
     - 53.2 / 49.6
     - 81.9 / 87.2
     - 53.1 / 50.8
   * - hold buffers at global route
     - 2,227
     - 2,183
     - 2,093
     - 2,069
     - 2,093
     - 2,047
     - 2,168
   * - cells at global route
     - 52,301
     - 52,190
     - 51,882
     - 51,685
     - 51,695
     - 51,647
     - 52,071

r41 for comparison: utilization 54.6% at placement, datapath fill 42.8%, overflow 0 / 1 / 1 with the tightest area at
102%, 573,690 um of global route wire, 18.4 ps, 74.0 / 69.9 ps, 2,144 hold buffers and 52,032 cells.

The placement pictures are in ``doc/images/compact/trial_X_place.png`` (macros, slice bands and pins, 0.32 um a
pixel).

Diagnosis
~~~~~~~~~

- A (the plan's outline) and B (the outline derived from the measured fill) meet the budget easily, at 51.4% and
  56.8%: the placer puts 861 and 1,153 um² into the 18.9 um channel, which r41 left nearly empty. B's worst paths are
  the output sums (``u_output.sum_estimate_q[39]``, 5.1 ps), whose cells are spread between the datapath and the
  east pins across a wide channel.
- C narrows the channel to 8.64 um in a still smaller core: the datapath rows reach 70.5%, over the budget, at a
  placed utilization of 78.6%. Rejected.
- D keeps the 18.9 um channel in a core 127.8 x 179.3 um: 65.0%, just over the budget, and the output sums are again
  the worst paths (9.9 ps).
- E is B with a 14.04 um channel: the datapath widens by 4.86 um, the fill stays at 57.0%, the output sums leave the
  worst paths and the slack rises to 14.4 ps; the pilot read paths fall to about 50 ps, because the DMRS history
  is pulled west.
- F is D with the 14.04 um channel: 64.2%, within the budget, 18.6 ps, pilot read paths 81.9 / 87.2 ps, the least wire
  and the fewest hold buffers of all trials.
- G is B with a 10.8 um channel: the congestion rises at the channel's west edge (103%, two overflowing edges) and
  the update column misses by 4.5 ps. A channel narrower than about 14 um trades the channel's rows for congestion
  at the inner pilot SRAM's pins.

So the channel is made 14.04 um wide, rows of about 10 um beside the halos, which take tap cells at both ends and
hold 660 to 940 um² of output and pilot buffer logic in E and F.

Routed trials
~~~~~~~~~~~~~

E (in ``build/pim_canceller_compact``, then the derivative's settings) and F (``make final`` in
``build/trial_f``) were routed. The flow's final reports (flow extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r41
     - E
     - F
   * - setup slack at SS (ps)
     - 18.5
     - 17.2
     - 14.7
   * - hold slack at FF (ps)
     - 5.8
     - 10.1
     - 10.1
   * - router violations
     - 0
     - 0
     - 0
   * - cells
     - 52,032
     - 51,695
     - 51,647
   * - utilization after routing
     - 55.2%
     - 70.8%
     - 76.1%
   * - SLVT share
     - 8.9%
     - 8.3%
     - 8.9%

Both routed layouts then ran a partial sign-off side by side, ``signoff run signoff/pim_canceller_compact.toml --only
logic,layout,decks,timing,goals -j 7`` (for F with ``-D build=build/trial_f``):

- E failed two items and was stopped: ``electrical`` found ``rx_tvalid`` meeting logic with no buffer between
  (``port_buffers``), and ``slack`` found shift-mode setup at SS missed by 11.2 ps from ``rst_n`` to
  ``u_registers.command_data[26]``.
- F passed ``size``, ``structure``, ``lvs``, ``parasitics``, ``equiv``, ``electrical``, ``slack``, ``corners`` and
  ``crossings``; the rest of it was overtaken by the record run of r44 on the same layout.

Choice
------

F is the derivative's outline: a die of 132.138 x 183.600 um (24,260.5 um², 72.9% of the default's 33,273.5 um² and
85.8% of the goal of 28,280 um²) with a core of 127.818 x 179.280 um (2,367 sites by 664 rows), aspect ratio 1.403,
a 14.04 um channel and a placement density of 0.70. Its datapath fill of 64.2% is within the budget of 65% with
little to spare, so a netlist that grows would need the outline derived again. Commit a85c006 sets it in
``flow/compact.mk``. Built at 8 threads in ``build/pim_canceller_compact``, it gives the databases of trial F built at 4
threads (E showed the same: its ``3_place``, ``4_cts`` and ``5_1_grt`` databases were equal at 4 and 8 threads).
