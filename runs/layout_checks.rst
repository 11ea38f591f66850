.. ===========================================================================
.. layout_checks.rst    SRAM pin nets, scan hops and run excerpts
.. ===========================================================================

==============================================
Layout checks on closure run 2
==============================================

Two new checks read the databases of closure run 2 (make signoff in a
clean clone of 94bdf9c), and flow/run_excerpts.py now takes each worst
path from the sign-off run's timing reports by its end points. The flow
was not rerun. Every figure below is from closure run 2's build folder.
Neither new target is part of make signoff yet.

1. SRAM pin nets
================

flow/sram_nets.py (``make check-sram-nets``) reads 7_final.odb and takes
every signal and clock net with a pin on a sky130_sram_1kbyte_1rw1r_32x256_8
instance. Each net gets three lengths. The routed length is the dbWire
length, which agreed with OpenROAD's report_wire_length on the three nets
compared (net3161, net1096, net1478). The reach is the Manhattan distance
from the driver to the farthest SRAM input, or from an SRAM output to its
farthest load. The span is the half-perimeter of all pins, with the diodes
left out. A net fails when

   routed > 2 x max(reach, span) + 100 um

The allowance covers pin access and the via ladder at the macro edge.
The span is used because 13 nets also feed other cells. Twelve are
address nets that go on to a second bank, a buffer or a scan input, and
one is a clock leaf net. With the reach alone they would have failed
although their wires are direct (net1478: reach 21.5 um, span 189.7 um,
routed 403.6 um). A net without a routed wire fails the check. On
4_place.odb it stopped at the first such net.

The report (build/iprx/reports/7_final_sram_nets.txt, and the CSV
beside it) gave the following distribution. The ratio is routed over
reach, taken over nets that have a load.

========  =====  =========  ====  ==========  =========  ==========  ==========
Type      Nets   No load    Over  Max routed  Max ratio  Ratio 90%   Ratio 99%
========  =====  =========  ====  ==========  =========  ==========  ==========
signal    902    256        1     1,593.3 um  30.48      1.32        4.18
clock     13     0          0     300.7 um    3.56       3.02        3.39
========  =====  =========  ====  ==========  =========  ==========  ==========

The 256 nets without a load are the unused dout0 outputs (routed length
zero). The check fails on this build, as it should, on one net:

.. code-block:: text

   sram_nets: FAIL u_store/g_bank\[1\].u_sram/net3161 routed 1593.3 um, limit 857.6 um
   (u_store/g_bank\[1\].u_sram/wire3178/X -> u_store/g_bank\[1\].u_sram/u_macro/din0[1])

wire3178, a buf_12 at (750.7, 621.4) um, drives din0[1] of bank 1 at a
reach of 378.8 um. The route goes round the bank (met1 500.7, met2 556.9,
met3 116.1, met4 419.6 um). The next net is at 84 % of its limit (net1478,
403.6 of 479.5 um), and the highest clock net is at 74 %
(u_occ_rx_leaf_207_clock, 300.7 of 408.9 um).

2. Scan hops
============

flow/scan_hops.py (``make report-scan-hops``, bound SCAN_HOP_BOUND_UM =
300 um) follows each chain in scan_chains.order. It traces every SCD pin,
and every scan_out port, back through buffers and lockup latches. The
flop it reaches must be the previous one in the chain, or the scan_in
port for the first flop, and any other driver stops the script. A hop's
length is the Manhattan sum pin to pin along its nets. The direct distance
runs from the source pin straight to the sink pin. The target runs the
script on 4_place.odb and 7_final.odb, and 4_1_gplace.odb, written just
after stitching and repair, was run by hand. All three fail.

The run on each database gave the following counts over the bound. Port
hops start at scan_in or end at scan_out. Apart counts the flop pairs
over 300 um apart. Detour counts the nearer flop pairs whose path runs
through a buffer placed away.

=============  =====  ====  ====  =====  ======  ==========  =====================
Database       Hops   Over  Port  Apart  Detour  Longest     Through a buffer
=============  =====  ====  ====  =====  ======  ==========  =====================
4_1_gplace     4,500  199   30    39     130     2,322.7 um  1,397 hops
4_place        4,500  201   30    39     132     2,248.0 um  1,397 hops
7_final        4,500  202   30    39     133     2,253.9 um  1,399 hops
=============  =====  ====  ====  =====  ======  ==========  =====================

The long hops were there before routing. Legalisation took 5 hops over
the bound (u_fill/overruns) and 3 under it, and routing and its repair
added one (u_store/write_addr[0][4]_reg to write_data[0][42]_reg). Each of
the 133 detours on 7_final passes a gain buffer that repair_design put in
the global placement stage, after stitching, on a flop's functional
output net. The 69 long port and flop-pair hops come from the stitching
order and the scan pin positions.

The known case is hop 4 of chain 4. dst_data[24]_reg's Q runs to gain1113
at (166.4, 283.1) um and back to u_bridge_cfg_rx/dst_data[10]_reg/SCD on
net1096, whose flops are 29.3 um apart. The same path is already present
on both placed databases.

===========  ==========  ==========  ===========
Database     Hop         Direct      net1096 wire
===========  ==========  ==========  ===========
4_1_gplace   334.8 um    31.0 um     not routed
4_place      342.9 um    27.4 um     not routed
7_final      341.6 um    29.3 um     468.9 um
===========  ==========  ==========  ===========

The routed length of net1096 on 7_final was 468.9 um (met2 204.6, met3
131.3 um). This is also the met3 antenna net that is still open in closure
run 2. Per chain on 7_final, the longest hop and the longest hop between
two flops were as follows (over counts: 4_place / 7_final).

=====  =======  ====  =======  ==========  =============
Chain  Domain   Hops  Over     Longest     Longest flops
=====  =======  ====  =======  ==========  =============
0      rxclk    288   5 / 5    489.3 um    489.3 um
1      rxclk    288   17 / 17  473.0 um    441.4 um
2      cfg_clk  192   3 / 3    741.6 um    318.0 um
3      rxclk    288   12 / 12  714.1 um    393.3 um
4      rxclk    288   10 / 10  830.8 um    433.7 um
5      cfg_clk  192   3 / 3    1,263.2 um  1,263.2 um
6      lclk     330   24 / 24  2,236.0 um  2,236.0 um
7      rxclk    288   2 / 2    1,284.2 um  221.2 um
8      rxclk    287   3 / 3    1,362.4 um  342.4 um
9      rxclk    288   2 / 2    1,479.9 um  197.2 um
10     rxclk    288   4 / 5    1,640.5 um  453.2 um
11     rxclk    288   4 / 4    1,770.8 um  379.2 um
12     rxclk    288   24 / 24  1,909.8 um  1,663.6 um
13     rxclk    288   43 / 43  2,110.2 um  1,544.3 um
14     rxclk    288   33 / 33  2,247.1 um  1,282.6 um
15     lclk     331   12 / 12  2,253.9 um  2,253.9 um
=====  =======  ====  =======  ==========  =============

The ten longest hops on 7_final were:

.. code-block:: text

   chain  length  direct  from -> sink
      15  2253.9  2258.8  u_fill/fill_data[89]_reg -> u_store/g_bank[7].read_data[31]_reg/SCD
      14  2247.1  2220.7  scan_in[14] -> u_deskew/g_lane[1].u_fifo/entry[9][12]_reg/SCD
       6  2236.0   359.9  u_fill/rd_addr[7]_reg -> u_store/g_bank[0].read_data[28]_reg/SCD (gain1582)
      13  2110.2  2068.3  scan_in[13] -> u_deskew/g_lane[1].u_fifo/entry[10][12]_reg/SCD
      13  2033.9  2056.7  u_deskew/g_lane[1].u_fifo/entry[10][9]_reg -> scan_out[13]
      12  1909.8  1879.7  scan_in[12] -> u_deskew/g_lane[0].u_fifo/entry[5][9]_reg/SCD
       6  1855.2    20.9  u_fill/rd_addr[6]_reg -> u_fill/distance[0]_reg/SCD (gain1583)
      12  1837.6  1853.9  u_deskew/g_lane[0].u_fifo/entry[4][7]_reg -> scan_out[12]
      15  1837.3  1804.3  scan_in[15] -> u_reset_l/stage1_reg/SCD
       6  1790.2    74.0  u_fill/rd_addr[1]_reg -> u_fill/rd_addr[3]_reg/SCD (gain1588)

Both scripts fail on this build, the scan hop check on 202 hops and the
SRAM net check on net3161. With ``--bound 2500`` the scan hop check
passed on 7_final and exited 0. The wire column of the scan hop report
gives the routed length of the net into the sink only. For a shared
functional net that figure includes the net's other branches. Hold and
setup timing of the scan paths was not looked at here.

3. Scan order and reattachment
==============================

The stitching in flow/scan_stitch.tcl now groups each domain's flops into
clusters whose members lie within SCAN_HOP_BOUND_UM (300 um) of each other.
A cluster gets chains of its own while its domain has chains enough, and
is then cut into slices of equal flop count from west to east. Port pairs
are assigned by the least sum of squared distances from scan_in to the
chain's nearest flop. Each chain starts at the flop nearest its scan_in,
ends at the one nearest its scan_out, and is ordered by nearest neighbour,
2-opt and reversals of hops over the bound. The domain split (12 rxclk,
2 lclk, 2 cfg_clk) and the synchroniser groups are unchanged, and the
chain list and order file keep their formats.

The flop spread sets two bounds. cfg_clk has its reset synchroniser 1,176
um from its other flops, so it becomes a chain of 2 flops and the other
cfg_clk chain holds 380 (MAX_CHAIN_FLOPS is 400), which lengthens the
longest chain from 331 to 380 flops. lclk has 659 flops in 2 chains, so
its reset synchroniser (848 um away) and its 48 flops south of the macro
row (675 um away) must join the north strip chains, and lclk is given a
flop hop bound of 900 um. Port hops are bounded at 1,800 um. The scan
ports lie on the south edge, the lclk strip 1,110 um north of it, and ten
rxclk chains share the west half of the die with both cfg_clk chains.

flow/scan_reattach.tcl (proc ``scan_reattach``, called after
repair_design in the global placement stage) moves every SCD pin fed
through buf or clkbuf cells only back onto its flop's Q net, and likewise
the input of each scan_out port buffer. Buffers left without a load are
removed, and every chain is then traced against scan_chains.order. Detailed
placement has no repair step, so it has no call. Run on closure run 2's
4_1_gplace.odb with the old order, it moved 1,381 inputs and the
detours over 300 um fell from 130 to 0.

``make THREADS=4 place`` was rerun in closure run 2's build folder on the
new order (scan_reattach moved 1,358 inputs). ``make check-scan-hops``
(scan_hops.py on 4_1_gplace and 4_place, with the bounds above) gave the
following counts. Before is closure run 2 against 300 um for every hop.

=============  =====  ====================  ===========  ==========  ==============
Database       Order  Over bound            Longest      Longest     Through a
                                            flop hop     port hop    buffer
=============  =====  ====================  ===========  ==========  ==============
4_1_gplace     old    199                   2,322.7 um   2,235.5 um  1,397 hops
4_place        old    201                   2,248.0 um   2,216.4 um  1,397 hops
4_1_gplace     new    1                     848.1 um     1,457.1 um  32 hops
4_place        new    1                     856.2 um     1,465.5 um  32 hops
=============  =====  ====================  ===========  ==========  ==============

Per port pair on 4_place, the longest hop and the longest flop hop were
as follows. The chains behind a port pair differ between the two orders.

=====  ==========================  ===================================
Chain  Old: domain, longest, flop  New: domain, flops, longest, flop
=====  ==========================  ===================================
0      rxclk, 489.3, 489.3 um      rxclk, 330, 265.9, 67.2 um
1      rxclk, 473.0, 441.4 um      rxclk, 329, 313.5, 81.7 um
2      cfg_clk, 724.7, 318.3 um    lclk, 329, 685.0, 685.0 um
3      rxclk, 708.9, 393.3 um      cfg_clk, 380, 609.3, 181.9 um
4      rxclk, 827.2, 419.3 um      rxclk, 330, 790.4, 127.5 um
5      cfg_clk, 1,263.2, 1,263.2   rxclk, 330, 848.7, 160.2 um
6      lclk, 2,220.3, 2,220.3 um   rxclk, 329, 939.4, 157.9 um
7      rxclk, 1,279.0, 218.0 um    rxclk, 330, 1,034.0, 184.0 um
8      rxclk, 1,351.3, 342.4 um    rxclk, 330, 1,157.6, 165.9 um
9      rxclk, 1,464.6, 185.2 um    rxclk, 330, 1,280.6, 142.3 um
10     rxclk, 1,615.5, 442.9 um    rxclk, 329, 1,465.5, 115.5 um
11     rxclk, 1,733.5, 368.9 um    rxclk, 330, 1,451.3, 400.4 um
12     rxclk, 1,874.7, 1,478.0 um  cfg_clk, 2, 1,227.5, 0.7 um
13     rxclk, 2,066.6, 1,376.7 um  rxclk, 73, 986.7, 123.0 um
14     rxclk, 2,216.4, 1,235.2 um  rxclk, 73, 448.4, 160.7 um
15     lclk, 2,248.0, 2,248.0 um   lclk, 330, 1,205.1, 856.2 um
=====  ==========================  ===================================

The check still fails on one hop, on both databases:

.. code-block:: text

   scan_hops: FAIL chain 11 hop 400.4 um over 300 um (direct 400.4, wire -)
   u_reset_rx/stage2_reg -> u_deskew/g_lane\[1\].u_fifo/entry\[4\]\[9\]_reg/SCD

The first reading of this miss, that u_reset_rx/stage2_reg lies away from
its stage1, was wrong: the two flops stand 9 um apart at (1,391, 275) and
(1,400, 274) um. The group as a whole lies 400 um from the rest of chain
11, and the order had put it first, next to scan_in. Three changes to
flow/scan_stitch.tcl followed:

* A synchroniser group whose last flop has no unit of its chain within the
  bound moves to a chain of its domain that has units within the bound of
  both its flops and room for it (none was needed on this placement).
* The nearest-neighbour order steps on from each unit's last flop.
* A unit left with a hop over its bound after the reversals is moved to the
  place in its chain where the longest hop that the move makes is
  shortest, each hop taken as a share of its bound (port hops against the
  port bound).

No place in chain 11 keeps both hops of the reset synchroniser within
300 um, and the least share puts the group at the head of the chain, 1,694
um from scan_in[11]. The port bound was set to 1,800 um to hold it. The
trial of the final order (``make THREADS=3 place`` and ``make
check-scan-hops`` in the same build folder) gave 0 hops over their bounds
on both databases:

.. code-block:: text

   scan_hops: build/iprx/4_place.odb, 16 chains, 4500 hops, bound 300 um (lclk 900 um), port hops 1800 um
      11  rxclk     331     0      0    1693.8    1689.0         -     284.6  u_deskew/g_lane\[1\].u_fifo/entry\[4\]\[9\]_reg/SCD
   scan_hops: 0 hops over their bound: 0 at a scan port, 0 between flops further apart than the bound, 0 between nearer flops through a buffer placed away
   scan_hops: pass

The scan shift simulation of that trial (``make ci-scan``, on 4_1_gplace.odb) passed 16
of 16 chains. The same check runs on the routed database in make signoff
(step signoff-scan-hops).

On the first trial's 4_place.odb the scan shift simulation
(sim/scan_shift_sim.py, as ci-scan runs it) passed all 16 chains (1,222
shift cycles), and ``make check-floorplan`` and ``make
check-floorplan-placed`` passed every rule. The routing stage also calls
scan_reattach after each of its repairs. Timing of the scan paths after
the reattachment is judged by the closure run, not by these trials.

4. Run excerpts
===============

The sign-off run's setup.rpt and hold.rpt are grouped by path group, so
their first path is not the worst. In closure_run2_paths.txt the func ss
setup excerpt was the asynchronous group's recovery check
(u_reset_rx/stage2_reg to g_lane[0].u_lane/u_adapt/bound[6]_reg/RESET_B,
+7.481 ns) and not the output path that the summary names. The script now
reads every path of the report. It takes the one whose start pin, end pin
and slack (within the rounding of both figures) match the summary's worst
item of that mode and corner, and it stops with exit status 1 when there
is none. Both files were written again from build/signoff/iprx. The summary
is unchanged byte for byte, and every one of the 18 excerpts now names
the summary's end points.

The func ss setup excerpt changed as follows.

==========  ===========================================  ===========
Version     Excerpt                                      Slack
==========  ===========================================  ===========
before      u_reset_rx/stage2_reg to bound[6]_reg,       +7.481 ns
            recovery, first path of setup.rpt
after       u_fill/fill_data[107]_reg to fill_data[107]  +0.983 ns
            (output port), worst item output_setup
==========  ===========================================  ===========

The script was also run on a copy of the sign-off folder with the
fill_data[107] path taken out of func ss setup.rpt, and again with its
slack line changed to 0.9837. It failed both times without writing
either file:

.. code-block:: text

   run_excerpts: no path of 0.98273 ns from u_fill/fill_data[107]_reg/Q to fill_data[107]
   in /tmp/iprxS_bad/timing/func/ss_100C_1v60/setup.rpt

5. Closure run 3
================

Both checks ran in the make signoff of closure run 3 (commit d0b03b8) on
its routed database, as steps signoff-sram-nets and signoff-scan-hops.

.. code-block:: text

   sram_nets: build/iprx/7_final.odb, 8 macros, 914 nets
   type     nets  no load  over  max routed  max ratio  ratio 50%     90%     99%
   signal    902      256     1       817.7      31.16       1.02    1.27    2.85
   clock      12        0     0       278.5       3.11       2.25    2.79    2.93
   sram_nets: FAIL net1481 routed 246.8 um, limit 171.4 um (gain1498/X -> u_store/g_bank\[1\].u_sram/u_macro/addr0[5])
   scan_hops: pass   (4_place.odb and 7_final.odb)

The SRAM pin net check failed on one short address net of bank 1 (reach
30.3 um, routed 246.8 um); the next nearest its limit is net1482 to
addr0[4] beside it (185.4 of 198.3 um). The longest SRAM pin net fell from
1,593 um in closure run 2 to 817.7 um. The scan hop check passed on both
databases with the stated bounds. net1481 stands in signoff/pending under
the check's own key.


6. SRAM input diodes on the south and north edges
=================================================

In closure run 4 (commit 62462a5) the SRAM pin net check failed on two
short address nets of bank 1.

.. code-block:: text

   sram_nets: FAIL net1481 routed 212.2 um, limit 171.4 um (gain1498/X -> u_store/g_bank\[1\].u_sram/u_macro/addr0[5])
   sram_nets: FAIL net1482 routed 232.2 um, limit 201.3 um (gain1499/X -> u_store/g_bank\[1\].u_sram/u_macro/addr0[4])

Neither wire goes round the bank. The gain buffers were put in by the
gain buffering of repair_design in 4_1_gplace.tcl. They are first found in
4_1_gplace.odb, and each splits a write address bit between bank 1's pin
and the load_slew buffer of bank 0's pin. gain1498 stands at (624.22,
612.00) um from 4_place.odb to 7_final.odb. gain1499 stands at (610.42,
603.84) um and one row lower, at (610.42, 601.12) um, after the
legalisation of the global route stage. Their reach is 30.3 and 49.5 um.
The pins are met3 stubs of 0.38 by 1.06 um on the south edge of bank 1,
and each route reaches its pin from below on met2 with a short met3 jog.
Nothing on that side blocks the direct path, which takes about 36 um of
net1481 and 51 um of net1482.

The rest of each wire runs to the net's SRAM input diode. The macros are
placed R90 and MXR90, so addr0[7:1], csb0 and web0 of every bank lie on
the south edge and addr1[3:1] and csb1 on the north edge. The diode step
in 6_1_groute.tcl chose only between the west and the east edge, by the
pin's x against the middle of the macro, and put the diode at the pin's
height. These 104 of the 440 diodes therefore stood at a corner of the
macro. sram_diode_92 of net1481 was placed at (482.54, 622.88) um, 162 um
from addr0[5], and sram_diode_91 of net1482 at (480.70, 625.60) um, 159 um
from addr0[4]. The detour is made by the global route. The guide of
net1481 carries a met1 box 145 um long at y 593.4 to 600.3 um towards the
diode, and its detailed wire on 6_route.odb and on 7_final.odb follows
that guide (met1 from x 489.67 to 627.21 um at y 599.6 and 600.3 um). The
guide of net1482 has a met3 box 138 um long, and its wire runs on met3
along y 591.26 um. Guide and wire lengths agree within 5 um on both nets.

Closure run 4's congestion report names two overflowed gcells, both in
the mouth of the channel between bank 0 and bank 1 (x 469.2 to 476.1 um,
y 621.0 to 634.8 um, vertical capacity 14, usage 15). The diodes of bank
0's and bank 1's south pins stood in that mouth. No gcell of bank 1's
south pin band is named. Counted on the guides, the gcell row of the band
(y 621.0 to 627.9 um, x 614 to 662 um) holds 1 to 5 met3 and 1 to 3 met2
wires. Its tracks less the obstructions and the layer adjustments come to
about 6 on met3 and 8 to 9 on met2 (an estimate, not the router's own
figure), and met4 is unused, so the band has room.

Each diode is now placed 3 um outside the edge that its pin lies on, below
a south pin or above a north pin at the pin's x, and as before beside an
east or west pin at its height. The step prints the count of south and
north diodes. flow/sram_nets.py and its bound are unchanged.

The change was tried on a copy of closure run 4's 5_cts.odb through
6_1_groute.tcl at four threads. The unchanged flow was run the same way
and gave the repair, antenna and congestion figures and the guide lengths
of closure run 4. Guide lengths below are summed over each net's routing
guides on met1 to met4, gcell centre to centre, and taken against the
check's bound with the reach and span of flow/sram_nets.py. They were
measured with a script outside the repository.

=======================================  ================  ================
Figure (6_1_groute.odb)                  Unchanged flow    Trial
=======================================  ================  ================
SRAM pin nets over the bound, guides     2 of 915          0 of 915
net1481 guide length / limit             213.9 / 171.4 um  34.5 / 172.7 um
net1482 guide length / limit             227.7 / 201.3 um  48.3 / 201.3 um
net1463 (bank 5 addr0[7]) guide / limit  338.1 / 375.8 um  138.0 / 375.8 um
Guide length of all SRAM pin nets        125,731.8 um      123,896.4 um
South pin diodes (72), median / max      149.7 / 180.9 um  4.5 / 7.3 um
North pin diodes (32), median / max      81.3 / 90.8 um    4.5 / 7.9 um
East and west pin diodes (336), max      15.7 um           15.7 um
Overflowed gcells in the report          2                 1
Slew misses after the second repair      22                22
Antenna violations after the repair      0                 0
=======================================  ================  ================

The guides of bank 1's south and north input nets changed as follows
(guide length against the bound, um). Nets that also reach bank 0 keep
their long span.

=========  ======================  ===============  ===============
Pin        Net                     Unchanged flow   Trial
=========  ======================  ===============  ===============
addr0[1]   u_store/net2938         407.1 / 931.2    407.1 / 931.2
addr0[2]   u_store/net2939         510.6 / 951.5    427.8 / 951.5
addr0[3]   u_store/net2940         420.9 / 933.5    414.0 / 933.5
addr0[4]   net1482                 227.7 / 201.3    48.3 / 201.3
addr0[5]   net1481                 213.9 / 171.4    34.5 / 172.7
addr0[6]   u_store/net2943         441.6 / 963.5    434.7 / 963.5
addr0[7]   u_store/net2944         434.7 / 975.4    434.7 / 975.4
addr1[1]   net4486                 641.7 / 1,175.9  627.9 / 1,175.9
addr1[2]   net4485                 745.2 / 1,209.2  683.1 / 1,209.2
addr1[3]   net5754, trial net4484  627.9 / 1,072.5  724.5 / 1,349.4
csb0 web0  g_bank[1] _0_           117.3 / 275.5    89.7 / 275.5
csb1       g_bank[1] _1_           89.7 / 267.1     89.7 / 267.1
=========  ======================  ===============  ===============

The trial's one overflowed gcell is at bank 1's north edge (x 510.6 to
517.5 um, y 1104.0 to 1110.9 um, capacity 0, usage 1, net u_fill/_0764_),
away from the new diodes. The channel mouth gcells of bank 0 and bank 1 are
no longer named. The second repair put in 52 buffers against 53, and the
antenna repair 694 diodes against 696.

Detailed routing, the ECO rounds and the SRAM pin net check on a routed
database were not run on the change, so the routed lengths are not yet
shown. Timing after the diode step, the router's DRC and the pin access
of the new diodes were not checked either. The row of the SRAM pin net
check in signoff/pending is left as it is until a routed run shows the
two nets within their bound.

In closure run 5 (clean make signoff of commit e6f5869) the SRAM pin net
check passed on the final database: no net over its bound among 903
signal nets, the longest 720.8 um. net1481 and net1482 of closure run 4
are no longer over it.
