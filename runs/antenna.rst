.. ===========================================================================
.. antenna.rst    Antenna nets and the ECO router
.. ===========================================================================

=========================
Antenna and the ECO stage
=========================

1. Tool lines before
====================

Run record "Padded north strip", after one ECO round:

.. code-block:: text

   fail nets: 6 nets over the antenna ratio (worst 876 against 400,
        net1576 on met2 to u_bridge_l_cfg/_194_/C)

A second ECO round had stalled the router.

2. Causes
=========

* The repair after global routing sees only the guides. The router reaches
  the SRAM inputs on met4 along the channels, which the guides do not
  show, and half of the routed misses were on those pins.
* The SRAM LEF has no antenna gate area, so nothing protected the macro
  inputs until the run-time LEF gave each input 0.06 um2 (commit before
  this round).
* The ECO round's router stopped with DRT-1231 on a pin whose access was
  taken by wires left in place.

3. Fixes, in the order tried
============================

1. Repair on global route with a ratio margin of 30 and five iterations
   (flow/6_route.tcl). In closure run 1 it went from 409 violations to 0:

   .. code-block:: text

      [INFO GRT-0012] Found 409 antenna violations.
      [INFO GRT-0302] Inserted 190 jumpers for 180 nets.
      [INFO GRT-0015] Inserted 583 diodes.
      [INFO GRT-0012] Found 17 antenna violations.
      [INFO GRT-0015] Inserted 33 diodes.
      [INFO GRT-0015] Inserted 3 diodes.
      [INFO GRT-0012] Found 0 antenna violations.

2. A diode on every SRAM non-clock input net, 3 um outside the pin edge,
   before that repair (440 diodes, commit be98194). On the trial route of
   that commit the nets over the ratio after detailed routing fell from 96
   to 36. Closure run 1 had 41 (43 pins) after detailed routing.
3. ECO rounds on the routed database. In closure run 1 the first round put
   81 diodes, rerouted 920 nets, and its router stopped:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_bridge_rx_cfg/u_armed_sync/stage1_reg/RESET_B does not have access point
      eco: router stopped on 1 pins, 34 nets around them rerouted

   The stage then called the router again in the same session. The router
   keeps the design it read at its first call, and routed on that stale
   copy: its last iteration read 2,018 markers where routing had left 161,
   and sign-off found 22 antenna nets (worst 1,356 against 400, net280 on
   met3 at output280/A).

   A test of the next version on the same database, each router call in a
   fresh process, reached the router again and stopped on a second pin of
   the same reset net (u_bridge_rx_cfg/dst_data[31]_reg/RESET_B). Since
   commit 7ab98b1 the stage (flow/6_2_eco.sh) runs the repair, the router
   and the clean-up as separate processes, takes up the wires around every
   cell of a failing pin's net, and gives a round up after four attempts,
   keeping the database it started from. It runs two rounds at most.

   A test of that stage with one round on closure run 1's routed
   database: the router stopped once, on the same pin; the clean-up took up
   688 nets around the 38 cells of that pin's reset net; the second
   attempt read 5,640 markers at its first iteration, against 24,886 in
   the same-session retry, since the wires left in place were kept, and
   ended at 161 markers after 14 iterations, as routing had. The round
   took the antenna nets from 41 to 3 (u_fill/middle_last, net1085,
   net4678).

4. Closure run 2 (commit 94bdf9c)
=================================

.. code-block:: text

   [INFO GRT-0012] Found 432 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.      (after four repair iterations)
   [INFO ANT-0002] Found 39 net violations.          (after detailed routing)
   eco: round 0 finds 39 antenna nets
   eco: 73 cells added or moved
   eco: 1066 nets rerouted in round 0
   eco: round 1 finds 5 antenna nets
   eco: 10 cells added or moved
   eco: 142 nets rerouted in round 1
   eco: round 2 finds 2 antenna nets
   eco: 2 antenna rounds, 2 antenna nets left

The router did not stop on a pin in either round. Sign-off found the same
2 nets: net1096 on met3 at u_bridge_cfg_rx/dst_data[10]_reg/SCD (1,277
against 400) and u_fill/net4550 on met1 at u_fill/_1127_/B (513). The
class has had the three fixes above and stays open in signoff/pending
with that figure; a third ECO round (about 10 min) was left out of this
run to keep it within the session.

5. Causes of the two nets of closure run 2
==========================================

u_fill/net4550 was over the ratio in all three rounds (39, 5 and 2 nets).
It runs from wire4567 in channel 2 up to the north strip and then 178 um
west on met1 at y = 1,147 um to u_fill/_1127_/B. The global route put that
run on met1 and the router kept to the guide. The net already had four
diodes from the routing stage's repair, and the repair leaves such nets
alone:

.. code-block:: text

   [WARNING GRT-0243] Unable to repair antennas on net with diodes.

so no round could touch it. Those diodes sit where the first guides had
the long wires, not on the met1 piece that the gate sees.

net1096 first appeared in round 2. It is the scan hop into
u_bridge_cfg_rx/dst_data[10]_reg/SCD. The scan input hung on the net of
gain1113, a gain buffer that repair put 170 um away among the lane logic
that the same register output feeds, so the SCD pin, 29 um from its
source flop, was reached over 341 um of wire, 131 um of it on met3. The
layout check record (section "Scan hops") counts 133 such detours on
closure run 2.

6. Fixes at the causes
======================

* Each failing gate of a net that already carries diodes gets a diode of
  its own (eco_diode_ROUND_N, placed on the gate's cell and legalised
  beside it), and the net is routed again. The repair handles the other
  nets as before. Two versions were tried on copies of closure run 2's
  routed database before this one (section 7).
* The rounds go on until the check finds no antenna net, up to four
  (ECO_ROUNDS). Four rounds cost about 40 min at most; closure run 2
  needed three to reach 2 nets.
* Scan inputs are moved back onto their flop's Q net after each repair
  (flow/scan_reattach.tcl), and the chains are ordered after placement so
  that no hop is longer than its stated bound (layout check record).
* Only the nets whose pins were added, moved or resized lose their wires
  in a round, and clock nets keep theirs.

7. ECO trials on closure run 2's routed database
================================================

Each version of the stage was run on a copy of 6_route.odb from closure
run 2 at four threads.

.. list-table::
   :header-rows: 1

   * - Version
     - Result
   * - Slew repair (repair_design) and antenna repair in one round, the
       diodes of failing nets removed
     - Crashed in the antenna repair (SIGSEGV in
       RepairAntennas::setDiodeLoc): the repair names new diodes from the
       count of those in place, and a name was still taken.
   * - The same with the remaining diodes renumbered, the check and the
       repair in processes of their own
     - Round 0 rerouted 158 nets; the router then read diagonal segments
       on 95 untouched nets (DRT-1010), since extraction had rewritten the
       wires of the database that the check step wrote.
   * - Database written before extraction
     - The resizer, working on wire-load estimates (EST-0027), buffered 20
       nets; its buffers drove up to 2.77 ns, and the slew misses rose
       from 8 to 21. The resizer was taken out of the stage.
   * - Antenna repair only, diodes removed and their nets' wires taken up
     - Rounds 39, 4, 3 antenna nets. Taking up the wires hid the routed
       violation from the repair, so net4189, u_fill/net4550 and net4681
       came back each round with the same ratios (446, 513, 433).
   * - Antenna repair, and a diode on each failing gate of a net that
       already carries diodes (the flow's version, commit d3241f5)
     - 39, 3, 1 and 0 antenna nets after three rounds, with 60, 4 and 1
       nets routed again. u_fill/net4550 kept its ratio (513) through the
       first two rounds although its new diodes stood beside the gate, and
       passed after the third. The extracted slew count stayed at 8 pins,
       as the stage does not repair slew. No incremental route of the
       rounds reported an overflow.

The long met1 run of u_fill/net4550 comes from the global route, which in
the north strip (above y = 1,105 um) of closure run 2 put 126.8 mm of
horizontal guide on met1 against 68.8 mm on met3, and 283 guides longer
than 100 um on met1 against 177 on met3. The router follows the guides.
A higher met1 adjustment in the strip, which would move such runs to met3,
was not tried.

8. Router stops on kept wires at a worker edge
==============================================

In closure run 4 (commit 62462a5) the router of ECO round 0 stopped twice,
and the clean-up took up 627 and then 797 nets before the third attempt
routed:

.. code-block:: text

   eco: 59 nets rerouted in round 0
   [ERROR DRT-1231] Pin u_bridge_rx_cfg/u_armed_sync/stage1_reg/RESET_B does not have access point
   eco: 38 cells on the nets of the pins without access, 627 nets around them rerouted
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane/u_adapt/sign_sum\[10\]_reg/RESET_B does not have access point
   eco: 38 cells on the nets of the pins without access, 797 nets around them rerouted

The two pins are on two reset nets of 38 pins each, net823
(u_bridge_rx_cfg) and net798 (g_lane[0].u_lane/u_adapt), and neither net
was among the 59 that the round routed again. The placement of the
round's repaired database was compared with 6_route.odb. The repair added
56 diodes, resized u_fill/_1086_ and moved 9 cells by at most 2.72 um.
Neither flop moved, the fill and decap cells around both are the same,
and the nearest changed cell is 37.8 um from stage1_reg (ANTENNA_700)
and 102 um from sign_sum[10]_reg (ANTENNA_704). The ECO's cells did not
take the access.

The cause is in the wires that 6_route left on the two pins. RESET_B of
sdfrtp is a met1 bar 3.73 um long, and on both flops its east end reaches
55 nm past a line of the global routing grid (6.9 um cells) that is also
the edge of the router's first-iteration workers, which are 7 cells wide.
The kept reset wire ends on the pin exactly on that line, where the
routing stage's workers met, while every access point of the pin lies
west of it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Worker edge
     - Kept wire ends at
     - Preferred access point
   * - u_bridge_rx_cfg/u_armed_sync/stage1_reg/RESET_B
     - x = 531.3 um (cell 77)
     - (531.300, 294.610) met1
     - (527.850, 294.610)
   * - g_lane[0].u_lane/u_adapt/sign_sum[10]_reg/RESET_B
     - x = 434.7 um (cell 63)
     - (434.700, 69.870) met1
     - (434.470, 69.530)

The worker east of the line finds the wire on the pin but none of the
pin's access points inside its box, and stops (DRT-1231). The net need
not be one that the round routes, as neither reset net was. The clean-up
only succeeded because the nets it took up included the two reset nets.

The fix is a check before the router (flow/6_2_access.py, called from
flow/6_2_eco.sh after the repair step). It runs the router's pin access on
the repaired database. Every standard-cell pin of a net without wires must
have a preferred access point, and where a kept wire ends or has a via on
a pin exactly on a grid line, the pin must have a preferred access point
on each side of the line. The kept nets that fail lose their wires
(flow/6_2_unblock.tcl with ECO_NETS), and the check runs again. Because
the check reads only the preferred access points, a pin that still fails
on the second check is reported and the router runs, with its retry after
a stop. A check that cannot run stops the stage.

The trial ran flow/6_2_eco.sh with ECO_ROUNDS = 1 at four threads on a
copy of closure run 4's 6_route.odb. The first check failed on the
repaired database, and the second passed after 11 nets were taken up:

.. code-block:: text

   access: FAIL wire_without_access net823 u_bridge_rx_cfg/u_armed_sync/stage1_reg/RESET_B 531.300 294.610 met1
   access: FAIL wire_without_access net798 g_lane\[0\].u_lane/u_adapt/sign_sum\[10\]_reg/RESET_B 434.700 69.870 met1
   access: 59 nets to route with 329 pins, 41154 kept with 151 wire points on grid lines, 11 failing, 11 kept nets to take up
   eco: 11 nets with wires on pins without access rerouted
   access: 70 nets to route with 522 pins, 41143 kept with 140 wire points on grid lines, 0 failing, 0 kept nets to take up
   eco: round 1 finds 2 antenna nets, 0 slew and 0 capacitance misses

The other nine nets are three more sdfrtp resets (net817, net848 and
net4459) and six li1 gate pins. The three resets end on grid lines that
are not first-iteration edges (cells 47, 61 and 149). The router's whole list of access points
cannot be read from Python, so the check compares against the preferred
points only, and some of these nine may have routed as they were. In the
routed result net823 lands at (531.070, 294.610) and net798 at its
preferred point.

The check was also run on the trial's routed database, the input of the
next round. It found 4 kept nets, among them net817 and net848 again at
the same points after the router had routed them afresh, and the next
round would take up those nets before routing:

.. code-block:: text

   access: 0 nets to route with 0 pins, 41213 kept with 145 wire points on grid lines, 4 failing, 4 kept nets to take up

The round is compared in the following table.

.. list-table::
   :header-rows: 1

   * - Round 0
     - Closure run 4 (eight threads)
     - Trial (four threads)
   * - Nets routed again by the repair
     - 59
     - 59
   * - Nets taken up before the router
     - 0
     - 11
   * - Router attempts
     - 3
     - 1
   * - Nets taken up after a router stop
     - 627 and 797
     - 0
   * - Markers after iteration 0
     - 3,017 (third attempt)
     - 749
   * - Markers at the end (met4)
     - 150
     - 150
   * - Antenna nets found by round 1
     - 3
     - 2
   * - Check end to routed database (the trial's with two access checks
       of 2.5 min each)
     - 12.3 min
     - 14.4 min

The log's retry path of flow/6_2_unblock.tcl, rewritten beside the new
mode, was run once on the trial's repaired database with stage1_reg's
pin. It took up 627 nets, as in closure run 4.

The trial covered round 0 and the counts of round 1 only. Rounds 1 to 3,
the macro pin patch and a clean make signoff with the change were not
run. Macro pins are not checked. Wire points away from grid lines are not
checked either, on the assumption that the router ends a wire inside a
cell only at an access point.

In closure run 5 (clean make signoff of commit e6f5869) the access check
took up 12 kept nets before the router of round 0 and 6 before that of
round 1. Both routers ran on their first attempt, with no DRT-1231. The
rounds went 21, 1 and 0 antenna nets.
