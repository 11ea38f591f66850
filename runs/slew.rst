.. ===========================================================================
.. slew.rst    Slew on the routed wires
.. ===========================================================================

=====
Slew
=====

1. Tool lines before
====================

Run record "Padded north strip", sign-off electrical check:

.. code-block:: text

   fail slew/func/ss_100C_1v60: up to 60 pins over; worst u_bridge_l_cfg/_152_/C
        and the antenna diode on its net at 1.224 ns (at most 0.75)

2. Cause
========

The long routed wires were not seen at placement. The worst nets crossed
the die: u_fill drives u_bridge_l_cfg from the north strip (y about
1,142 um) to the bridge at y about 431 um, 700 um of wire from one
sdfrtp_4, and the scan-enable nets run as far.

3. Fix
======

The routing stage (flow/6_route.tcl, commit be98194) repairs design rules
on global-route parasitics inside an incremental global route, before the
diodes and detailed routing, with a wire-length limit of 650 um: a buf_4
drives about 650 um of average met1 to met4 wire to 0.6 ns at ss, the
limit less the repair's 20% margin. On the trial global route this took
the slew misses from 162 to 34, those left being clock trunk nets and two
SRAM data inputs.

4. Closure run 1 (commit f3a5dab)
=================================

.. code-block:: text

   [INFO RSZ-0034] Found 371 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   [INFO RSZ-0037] Found 369 long wires.
   [INFO RSZ-0039] Resized 283 instances.
   [INFO RSZ-0038] Inserted 462 buffers in 447 nets.

At sign-off 6 pins remained over, in every mode at ss, all on one clock
net:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 6 pins over; worst u_cfg_clk_mux_hub_0_drive_0/A
        0.7993 ns (at most 0.75), u_cfg_clk_mux_hub_0_drive_1/A 0.7992 ns

The net is cfg_clk's trunk from its trunk buffer beside the clock mux (x
2,836, y 40 um) to its hub 0 at (200, 303) um: 2,900 um of wire and five
clkbuf_16 inputs on one clkbuf_16. Repair leaves clock nets alone. The
rxclk and lclk trunks, up to 2,100 um with up to eight drivers, stayed
within the limit.

Since commit 110a798 a trunk longer than 2,200 um gets clkbuf_16
repeaters spaced evenly between the trunk buffer and its hub (cfg_clk's
trunks 0 and 1, of 2,897 and 2,628 um, one each). A first version let the
balancing read the repeater as a leaf, and cfg_clk's estimated skew rose to
1.33 ns; commit 94bdf9c follows the repeaters, and the estimate came back
to 0.41 ns.

5. Closure run 2 (commit 94bdf9c)
=================================

No clock pin is over the limit: cfg_clk's trunks carry their repeaters.
8 pins at ss (1 at tt) remain, on two data nets:

.. code-block:: text

   u_store/g_bank[1].u_sram/u_macro/din0[1]   0.750   1.131   (VIOLATED)
   ANTENNA_215 to ANTENNA_219, sram_diode_56  0.750   0.848   (VIOLATED)
   u_bridge_l_cfg/_197_/C                     0.750   0.805   (VIOLATED)

The first net is driven by a buf_12 south of bank 1 at (746, 620) um, and
its pin is on bank 1's west edge at y = 738 um. The router took it east
along the macro's south edge, up the channel east of bank 1, west across
the north strip and down the channel west of it, about 1.5 mm, partly on
met1; the antenna repair put five diodes on it. The second is the old
crossing from the north strip to u_bridge_l_cfg. Both stay open in
signoff/pending.

6. Repair on the routed wires (tried, not in the flow)
======================================================

A slew round ahead of the antenna rounds was tried on a copy of closure
run 2's routed database, in a process of its own: extraction of the
routed wires at ss (max rules), a count of the pins over the limit, then
remove_fillers, global_route -start_incremental, repair_design with the
same wire-length limit and margins as the routing stage, detailed
placement, the wires of every net within 3 um of a new or moved cell taken
up, and global_route -end_incremental. It counted the same 8 pins as
sign-off, and the repair worked on them, but the incremental global route
stopped:

.. code-block:: text

   eco: slew round finds 8 pins over the limit at ss
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0036] Found 9 capacitance violations.
   [INFO RSZ-0037] Found 20 long wires.
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 23 buffers in 39 nets.
   eco: 134 cells added or moved
   eco: 849 nets rerouted in the slew round
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_occ_l_hub_2_drive_7_clock
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The 849 nets taken up were far more than the 39 that the repair touched,
since every net near a moved cell goes, clock nets with their double
spacing among them, and the incremental route had to fit them all at once
beside the macro channels. The round was not kept in the flow. Taking up
only the nets whose pins changed, leaving clock nets in place, and
reading the congestion map of that route are the next steps.

7. Cause of the two nets of closure run 2
========================================

Both nets were made by the routing stage's own repair: wire3178 (buf_12)
and wire4740 (buf_16) are long-wire buffers that repair_design put in on
the first global routes. Their nets were then routed only by the
incremental global route that closes the repair, and the guides that it
left in 6_route.odb already take the long way:

.. code-block:: text

   u_store/g_bank[1].u_sram/net3161   wire3178/X (748.4, 620.4) to din0[1] (488.1, 738.0)
     met1 745.2-897.0 at y 621, met2 up the channel east of bank 1 to y 1138,
     met1 897.0-614.1 and met3 579.6-503.7 across the north strip,
     met4 down x 462-469 to y 745                          guides 1,621 um
   u_bridge_l_cfg/net4723             wire4740/X (462.1, 846.2) to _197_/C (412.7, 401.2)
     met2 up channel 1 to y 1104, met1 469-28 along bank 0's top edge,
     met2 down the west edge to y 573, met1 28-255 east   guides about 1,500 um

So the detour starts at global route, not in detailed routing. Channel 1
(between banks 0 and 1, x 447.6 to 488.1 um) holds the write ports of both
banks. At its south mouth the first global route reported its only
overflows, one track short in four gcells:

.. code-block:: text

   violation type: Vertical congestion
     comment: capacity:14 usage:15 overflow:1
     bbox = (469.2000, 614.1000) - (476.1000, 621.0000)

The guides that cross y = 630 um in each channel (met2 and met4) show why
channel 1 is the one that is full:

.. list-table::
   :header-rows: 1

   * - Channel
     - SRAM nets
     - Other nets
     - Clock nets
   * - 1 (write, banks 0 and 1)
     - 51
     - 40 (36 of cells in the channel, 4 to the north strip)
     - 1
   * - 3, 5, 7 (write)
     - 44 to 52
     - 17 to 26
     - 0
   * - 2, 4, 6 (read)
     - 0 or 1
     - 1 to 11
     - 0 or 1

The 36 nets of cells in channel 1 are the inputs of the repair's buffers on
the SRAM inputs, placed in the face strips, and the nets of cells that
repair, the hold fix and the tree put in the channel for nets of their
own (wire2999 to wire3003, hold4446, hold4447, u_occ_rx_leaf_71,
wire4775, wire4833). Every SRAM input of the two banks must pass the mouth,
so the channel has no spare track, and a net that the incremental route
adds after the full route has filled the mouth goes round.

The same two nets also explain the slew that the global-route repair did
not see: its parasitics were those of the first routes, before the buffers
were put in, and nothing looked at the routes of the new nets. On the
final guides the estimate is above the extracted figure, so the margin
itself was not short:

.. list-table::
   :header-rows: 1

   * - Pin
     - Guide estimate at ss
     - Extracted at ss (ECO count)
     - Sign-off
   * - bank 1 din0[1]
     - 1.27 ns
     - 1.14 ns
     - 1.131 ns
   * - u_bridge_l_cfg/_197_/C
     - 1.04 ns
     - 0.81 ns
     - 0.805 ns

The repair's limit of 650 um and margin of 20% therefore stay, and the
fix is a second look at the new routes.

8. Fix at the cause
===================

Three changes, all in the routing stage, which is now split into global
route with repair (flow/6_1_groute.tcl, database 6_1_groute.odb) and
detailed route (flow/6_route.tcl):

1. After the incremental route that closes the repair, the stage estimates
   parasitics on the new guides, counts the slew and capacitance misses
   and, where there are any, repairs once more inside a second
   incremental route. The drift that matters is this one, from the
   repair's own estimate to the routes of the nets it made, so the limit
   and margins stay where section 3 put them.
2. Before each legalisation, cells that are neither on an SRAM net nor on
   a clock net are moved out of the channel mouths (20 um below and above
   the macro row) and out of the channel centres, leaving a 10 um face
   strip beside each pin edge (clear_channels in flow/common.tcl). Clock
   cells stay, as the tree is balanced with them in place.
3. The incremental routes and the antenna repair may end with a gcell
   over (-allow_congestion), which the detailed router resolves, in place
   of stopping the run.

A resistance-aware global route (global_route -resistance_aware) was tried
first on closure run 2's tree database and changed nothing: met1 demand
107,526 against 107,508. It is not in the flow.

9. Trials of the fix
====================

Both kinds of trial started from closure run 2's tree database or from a
clean clone, and were judged at global route.

* With the second repair and the channels cleared, but closure run 2's
  scan order, the second repair found 153 misses on the guides and left
  106. Most were flop outputs that now drove the old order's long scan hops
  themselves, after scan_reattach had taken the gain buffers out of those
  hops. At four threads the incremental route after the second repair
  stopped with GRT-0232, with the channels cleared or not, and so did the
  antenna repair after a full global route in place of the incremental
  one. Closure run 2 itself had needed 49 extra iterations and a clock net
  stripped of its double spacing in its first global route, so the
  routing is near its limit at every thread count; hence -allow_congestion
  on the incremental steps.
* A met2 adjustment of 0 in the channels and their mouths (0.1 elsewhere),
  on closure run 2's tree database at four threads, gave a channel 1 gcell
  near the mouth a capacity of 23 (the mouth gcells of closure run 2 had
  14), and the first global route filled it to 24; its other overflows
  moved to the north strip above bank 1, and it still needed 49 extra
  iterations. It is not in the flow.
* make signoff of commit 62f3756 in a clean clone (new scan order, seven
  threads) was stopped in detailed routing to take the ECO fix of the
  antenna record. Its global route left no SRAM pin net over the length
  bound of the layout check record on the guides (915 nets), where closure
  run 2 had one (net3161, 1,621 um of guide). The second repair found 68
  misses on the guides and left 71; on closure run 2's routed database the
  same estimate counts 33 against 8 on the extracted wires, mostly clock
  hubs, so the guide count overstates. The second repair is kept for the
  detour case it was written for, and the extracted count of the ECO
  stage is the one that is recorded.

10. Closure run 3 (commit d0b03b8)
==================================

Both nets of closure run 2 are closed: no SRAM pin net went round a bank
(the longest is 817.7 um), and the crossing into u_bridge_l_cfg passes.
The second look at the repair's routes counted 27 misses on the guides and
left 25, mostly clock hubs. Sign-off found 3 pins over the limit by half a
picosecond, on one net in the latch fill:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst u_fill/_1249_/B 0.7505 ns (at most 0.75), u_fill/_1052_/B 0.7505 ns (at most 0.75)

The driver is u_fill/_1051_, a nand2_1 at (497, 1,107) um, just above the
north end of channel 1, with two loads 16 and 62 um away. The extracted
count of the ECO stage had the same 3 pins.

11. Larger drivers in the ECO stage
===================================

Since commit 94ce496 the ECO rounds also repair the slew and capacitance
misses that they count on the extracted wires, by swapping each failing
net's driver for the next drive strength of its cell, with no buffers,
and go on until every count is zero. On a copy of closure run 3's routed
database (6_2_eco.odb, at four threads) one round did this:

.. code-block:: text

   eco: round 0 finds 0 antenna nets, 3 slew and 0 capacitance misses
   eco: u_fill/_1051_ sky130_fd_sc_hd__nand2_1 -> sky130_fd_sc_hd__nand2_2
   eco: 6 nets rerouted in round 0
   eco: round 1 finds 0 antenna nets, 0 slew and 0 capacitance misses

The stage has not run in a clean make signoff yet, and sign-off was not
run on the trial's database.

12. Clock slew at tt
====================

Closure run 3 is the first run whose clocks check failed on slew: 8
register clock pins at 152.04 ps against 150 ps at tt, the lane 2
adaptation counters, all on the net of the tree's clock gate
u_occ_rx_gate_77 (sdlclkp_4), which reaches 8 registers over 53 x 71 um.
In closure run 2 the same counters sat behind a gate that reached 5
registers over 43 x 11 um, at 82 ps. The leaf clusters follow placement,
which the new scan order changed. The largest clock gate of the library
is the _4, so since commit aa13393 a gate copy spans at most 50 um in
place of 80. On a copy of closure run 3's placed database the tree and
hold stages then gave the following, on placement parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - Span 80 um (closure run 3)
     - Span 50 um
   * - Copies of lane 2's adaptation gate
     - 16
     - 19
   * - Worst clock slew of lane 2's counters
     - 267.8 ps
     - 200.8 ps
   * - Worst register clock pin
     - 267.8 ps (lane 2 counters)
     - 229.3 ps (lane 3 counters)
   * - SRAM clock pins (148 ps at tt in sign-off)
     - 239.0 ps
     - 239.0 ps
   * - Latest leaf, rxclk / lclk
     - 3.051 / 3.428 ns
     - 3.061 / 3.337 ns
   * - Hold after repair
     - +0.102 ns
     - +0.100 ns

The change has not run in a clean make signoff, and the row stands in
signoff/pending.

13. Closure run 4 (commit 62462a5)
==================================

Both fixes ran in a clean make signoff. The first ECO round found 3 slew
pins on the extracted wires (a different net, u_fill/_1086_) and gave its
driver a nor2_2 for its nor2_1; the later rounds found none, and sign-off
found no slew pin over the limit in any mode or corner. The worst clock
slew at tt is 142.67 ps against 150 ps. lclk's skew on the project's own
measurement rose to 0.619 ns against 0.6 ns, with the changed gate copies
(run record "Closure run 4").

14. Detours after the antenna repair
====================================

The first clean make signoff of commit 0882372 stopped in its first ECO
round. The round counted 8 slew and 2 capacitance misses on the extracted
wires, among them 2.33 ns at u_store/g_bank[0].u_sram/wire3159/A and
2.17 ns at the Q pin of u_store/write_data[0][26]_reg, and the slew repair
then stopped on the pin name:

.. code-block:: text

   eco: round 0 finds 25 antenna nets, 8 slew and 2 capacitance misses
   Error: 6_2_repair.tcl, 42 eco: no pin u_store/g_bank[0].u_sram/wire3159/A in the design

The timer prints generate indices bare, while the database keeps them
escaped, so the repair now looks the pin up under both forms. Closure runs
3 and 4 had had no such pin among their misses.

The net u_store/write_data[0][26] joins a flop at (520, 613) um, a scan
input at (514, 605) um and wire3159, the buffer of bank 0's din0[26] in
the write channel of banks 0 and 1 at (481, 703) um, 136 um of pin extent
in all. Its guides in 6_1_groute.odb ran 2,091 um, west round bank 0 to
x = 28 um, across the north strip and down the channel from its north
mouth, and its routed wire 1,854 um. No driver meets the slew limit over
that, and the resizer buffers along the placement's Steiner tree and does
not see the route. The first global route was the same as closure run 4's
(same congestion report, no overflow, 274,931 of 1,907,233 in use). The
net still ran straight up the channel after the second repair. The detour
was made by the incremental routes of the antenna repair, which inserted
727 and then 39 diodes and routed their nets again through the channel's
south mouth. That mouth was full in the first global route as well
(capacity 21, usage 22 at x 476.1 to 483.0 um, y 627.9 to 634.8 um).
Counted on the guides, 92 nets cross the mouth at y = 630 um, 47 of them
SRAM pin nets and 43 other nets, of which about 30 pass the macro row from
south to north.

Across closure runs 3 and 4 and this run, the nets of up to four pins whose
guides ran more than twice their pin extent plus 300 um were few: 2, 0 and
2 nets, among them u_fill/_0768_ and u_fill/_0730_, whose drivers the ECO
stage had to resize.

After the antenna repair the routing stage now writes the session's
guides, finds every net of up to four pins whose guides exceed twice its
pin extent plus 300 um, and follows the guides from the driver to each
load. Loads whose path runs more than twice their distance plus 300 um
are taken round by the guides. Buffers (buf_4) go at even steps of at
most 400 um along the longest such path, the far loads hang on the last
of them, and the nets are routed again incrementally. The step runs up to
three times and prints the nets that are left. A net whose guides are
long only as a tree, with no load taken round, is left to the ECO stage.

On a copy of this run's 5_cts.odb (eight threads), through the routing
stage:

.. code-block:: text

   route: u_store/write_data\[0\]\[26\] takes 2091 um of guides for 136 um between its pins, 4 repeaters
   route: 3 detoured nets, 4 repeaters in pass 0
   route: 2 detoured nets, 0 repeaters in pass 1
   route: 2 detoured nets left, 4 repeaters, 27 slew misses

The net itself now has 435 um of guides along the south side of bank 1,
and the four repeater nets 366 to 580 um. Of the nets of up to four pins,
u_fill/_0768_ alone is left with guides of 535 um for 64 um of extent. The
SRAM pin net guides stay within the bound of the layout check record (0
of 903 signal nets over). Detailed routing of the change was not run
before the clean run that follows.
