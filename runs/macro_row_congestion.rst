.. ===========================================================================
.. macro_row_congestion.rst    Global-route overflow in the macro row
.. ===========================================================================

==========================
Macro row congestion
==========================

Each trial below was routed globally on met1 to met4 with the flow's
adjustments (0.45, 0.35, 0.1, 0.1), no clock tree, and 10 extra
iterations, so that the totals compare. The congestion report was binned
in tiles of 250 x 150 um.

1. Cause
========

The placed database of the CI flow (density 0.60) left a total overflow
of 5,422. None of it lay in the south-west corner, where the lanes,
deskew and framing sat packed at 0.60. All of it lay in the macro row,
between y = 600 and 1,085 um, and 4,142 of the 4,727 entries were gcells
with no capacity at all, that is, wires laid over the macros, where the
SRAM blocks met1 to met4.

.. code-block:: text

   met1     419550   104877   25.00%    2 /  2 / 1655
   met2     426548    84247   19.75%    1 /  4 / 3411
   met3     459977    69907   15.20%    2 /  1 /  110
   met4     289373    23984    8.29%    1 /  4 /  246
   Total   1595448   283015   17.74%    6 / 11 / 5422

The nets named in the report were the writer's (2,986 entries), the fill
logic's (1,271), the store's (1,236) and rd_data (770). The cause was
where the placer had put them, counted by channel:

* 44 of the writer's 64 output registers (out_data) sat in read channel
  2 or beside it in the row. They feed the write registers of all four
  write channels, so their nets ran across banks 1 to 3 inside the row.
* 441 of the 1,046 fill cells sat in the south band and about 100 more
  in the channels, away from the 428 in the north strip.
* Each channel then carried up to 398 nets in 34 um, against about 80
  vertical tracks on met2 and met4 after the adjustments.

Density was not the cause, so it stays at 0.60.

2. Fix and trials
=================

The first trial moved whole units into the plan's bands after global
placement: lanes to x = 240 to 940 um, deskew and framing to 940 to
1,700 um, the writer under the row, the ring and regfile east, the fill
logic and the bridges' lclk registers into the north strip. Each unit
was scaled from its own outline onto its band. Fences were tried first,
but the global placer reported 1.57 mm2 of fixed cells inside the
0.40 mm2 lanes fence (utilisation -9.8%) and diverged (GPL-0305).

Scaling the units broke their links to everything left free: repair
added 5,584 buffers instead of 2,821, the wire length grew from 2.59 to
4.57 m, and the overflow doubled, mostly on the writer's and the write
data nets that still crossed under bank 2.

The second trial moved only the cells that lay in the wrong place:
writer cells in the macro row down below the channel mouths, and fill
cells and the bridges' lclk registers up into the north strip above the
macros. Repair was back to 2,899 buffers and the wire length to 2.78 m,
but the overflow still rose, to 7,227. The writer cells taken out of the
channels piled up under the write-channel mouths, where every write
net enters, and legalisation pushed 36 fill cells from the strip into
the top of channel 1, which then held 396 nets.

=====================================  ==========  ==========  ==========
Placement                              Overflow    Wire        Route time
=====================================  ==========  ==========  ==========
CI flow, density 0.60                  5,422       2.59 m      2.0 min
Units scaled into bands, 0.50          10,096      4.57 m      4.7 min
Stray writer and fill cells moved      7,227       2.78 m      2.2 min
=====================================  ==========  ==========  ==========

Neither trial is kept. 4_1_gplace.tcl and the placement density are as
before, and the picture (runs/placement.png) is unchanged.

3. Open points
==============

Global route still overflows in the macro row, and the three trials
were stopped after 10 extra iterations, so no trial reached zero. What
the counts point to, in order:

* The writer has to sit under the row in four groups, one below each
  write channel, so that each group's nets go straight up its own
  channel. Moving cells after placement does not do this. It needs the
  placer's help, through fences that the global placer accepts next to
  fixed macros, or a placement of the write pipeline registers
  beside their channel's mouth before global placement.
* The fill logic belongs in the north strip as a whole, and the strip
  above the channels must stay free for the read nets that leave them.
* The channel width (34 um) is at the floor of the plan. At about 80
  vertical tracks a channel after the adjustments, channels 1 to 7
  have no room to spare even with the stray cells gone.
* Lower met2 adjustment inside the channels, which would add tracks
  there, was not tried.

``make ci-flow`` was run from an empty build folder on 8 threads, once
with the second trial's code (8 min 27 s) and once as committed here
(8 min 28 s). Both passed the timing, utilisation and floorplan checks.
Placed timing at ss after detailed placement is as before:

=========  ==========  ==========  ==========
Mode       Group       Setup WNS   Hold WNS
=========  ==========  ==========  ==========
func       rxclk       +3.009 ns   +0.610 ns
func       lclk        +4.255 ns   +0.280 ns
func       cfg_clk     +45.80 ns   +0.714 ns
shift      scan_clk    +15.80 ns   +0.617 ns
capture    lclk        +4.796 ns   +0.606 ns
capture    scan_clk    +13.80 ns   +0.714 ns
=========  ==========  ==========  ==========

4. Channels cleared
===================

The trials above left the channels open to cells. In the next runs every
channel was cut out of the rows and covered by a hard placement blockage,
so that it carries routing only, and the read side was moved into the north
strip after global placement. Each run was routed globally as before (10
extra iterations, no clock tree).

With the channels blocked, only 52 of the store's cells, so at most 52 of
the 256 read capture registers, sat north of the row, and the read data
crossed the row twice (221 nets with pins both south and north of it). Moving the latch
fill and the capture registers north still left the capture registers'
output buffers, which synthesis puts on the store's read data port, in the
south. Once those went north too, the nets that cross the row were down to
the line index, the bridge and the reset flags.

Each channel then carried only its own macros' nets, and the 34 um channels
overflowed in every gcell of their width (capacity 15 to 16 a gcell on met2
and met4 together, usage 16 to 18). A write channel has about 94 nets (64
data, two copies of the address after repair, masks tied per pin, selects
and clocks). The channels were widened to 40 um, the width of the 3,540 um
row that the design review assumed, and the met2 and met4 adjustments were
lowered to 0.1 and 0.0, which leaves about 117 tracks of capacity a channel.

=============================================================  ==========
Placement                                                      Overflow
=============================================================  ==========
34 um channels, cells in them (CI flow, as in section 1)       5,422
34 um, channels blocked                                        10,041
34 um, blocked, fill and capture registers north               13,678
40 um, blocked, same, met2 0.25                                6,722
40 um, blocked, capture output buffers north, met2 0.1         35
=============================================================  ==========

The last run leaves 35 gcells of overflow, all in the gcell row just below
the macros' top edge (y = 1,097 to 1,104 um), on read address nets that
reach the macros' read pins from the north strip. The routing stage runs
the full set of iterations on the database with the clock tree.
