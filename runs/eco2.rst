.. ===========================================================================
.. eco2.rst    Power and area recovery on the routed 1.1 database
.. ===========================================================================

==================================
Power and area recovery
==================================

ECO 2 recovers power and cell area on the routed database of release 1.1
and is released as 1.2. The function, constraints, limits, clock tree,
pins, ports and outline stay those of 1.1, and the testbench and its
reference vectors are locked. Cells take smaller drives of the same
function, and the hold chains of the fill and fe outputs take delay cells
of less slow-corner delay, each at its 1.1 origin. The stage is ``make
eco2`` (eco/eco2.mk) and its sign-off configuration is
signoff/iprx_eco2.toml.

The analysis of sections 1 to 3 ran first. The goals and bounds of
section 4 went into the configuration in commit 28c5511, while the first
routed ECO run was in its global route and before it had measured any
figure.
The analysis ran on the development build of 1.1, whose database and
sign-off power table are the same as those of the 1.1 release build.

1. Power and area of 1.1 by class
=================================

eco/eco2_power.py classes every instance of the 1.1 database and sums the
power table of the 1.1 sign-off run (power/instances.tsv, typical corner,
sign-off workload, extracted parasitics) by class. The clock network is
found by walking from the clock ports through buffers, inverters, muxes
and clock gates to the register and SRAM clock pins. Register clock pins
stay inside the registers' figure, since the table has one figure per
instance. The table sums to 73.619 mW; with the fixed 3.0 mW of each SRAM
that the limits add, it gives sign-off's power_mw of 97.619 mW exactly,
and its clock, sequential and combinational groups each match to the
microwatt. Cell area is sign-off's cell_area_um2 (standard cells and
diodes, without taps, fill, decap and macros). Report
build/iprx_eco2/reports/power_1.1.txt, condensed:

.. code-block:: text

   class                        count   area um2   total mW
   SRAM macros (table)              8  1525700.4     22.903
   SRAM fixed figure                8                24.000
   clock network                 1325    20191.9     15.737
   registers                     4492   131479.8     15.549
   logic u_deskew                7930    44990.6      4.923
   logic u_parser                2117    14447.6      1.573
   logic g_lane[0..3].u_lane    13757    79716.4      5.784
   logic u_writer                2777    16061.7      0.613
   logic, other units            3631    21183.8      0.170
   repeaters                     3995    55963.7      5.988
   hold, fe/fill outputs          868     8692.1      0.155
   hold, other and scan path      212     2124.5      0.005
   port buffers                   642     3060.4      0.221
   ties and diodes               1299     3303.2      0.000
   tap, fill, decap            236160          -      0.001
   total                                            97.619

Sign-off's figures of 1.1: power_mw 97.619, macro_power_mw 46.903,
clock_power_mw 15.682, sequential_power_mw 15.549, combinational_power_mw
19.485, leakage 0.077 mW, cell_area_um2 398,367. Outside the SRAMs the
block takes 50.72 mW, of which the clock network and the registers take
31.3 mW (62%).

2. What can be recovered
========================

* **Clock network and registers** are left out. The tree is frozen and
  balanced on its present cells and on the registers' clock pin loads; a
  smaller register would change the pin load of its leaf and the skew
  that the tree was balanced to. Clock gates stay for the same reason.
* **Synthesis logic and repeaters** are the target: 10,449 cells of these
  classes have a smaller drive of the same function that fits at their
  origin. Many were sized up by timing and electrical repair and by the
  synthesis drive estimate, and most of them now have several nanoseconds
  of setup slack at ss (all but 310 of the 11,228 nand2 cells have more
  than 3 ns in func). A cell
  takes the smallest drive whose paths keep setup slack at or over a floor
  in func, capture, shift and against the partners' trees at ss, and whose
  output and load slews stay within 0.60 ns (the design's 0.75 ns less the
  repair's 20% margin). The drivers of SRAM pin nets and of ports, the port
  buffers and the tie cells keep their masters: the SRAM nets carry the
  route's tightest length and slew limits, and the port drivers set the
  interface timing against the partners.
* **Slack floor.** The plan times the swaps on 1.1's extracted wires,
  which stand in for the rerouted ones, since a swap moves a cell's pins by
  a few microns. The floor covers the drift from the flow's estimate to
  extraction, measured on 1.1 (``make eco2-drift``, endpoints under 6 ns in
  func, setup slack at placement estimates less extracted):

  .. code-block:: text

     clock      endpoints   median      p99      max
     lclk             579   +0.017   +0.123   +0.160
     rxclk           1343   -0.066   +0.128   +0.156

  cfg_clk has no endpoint under 6 ns (its largest drift over all
  endpoints is +0.047 ns). The floor is 0.20 ns for every clock, the
  larger of the rxclk and lclk maxima rounded up.
* **Hold chains of the fill and fe outputs.** The 1,074 dlygate4sd3_1 are
  three in series on most fill outputs, about 1.2 ns each at ss. The hold
  that each output needs is its slack at ff against the partners' trees
  with the check's 0.05 ns and the flow's 0.20 ns port hold margin, as
  the flow's constraints (flow/iprx_flow.sdc) set them. On 1.1 the spare
  over that runs from -0.036 to +0.354 ns, and no chain can lose a whole
  cell, since the smallest ff delay of a chain cell (0.350 ns) is above
  every spare. Each chain cell may instead take a master of less ss delay
  for the ff delay it gives up. ``make eco2-chain-masters`` measured each
  candidate in place of the middle cell of fill_data[108]'s chain:

  .. code-block:: text

     master               ss_ns     ff_ns   width    ss/ff
     buf_1              -1.0580   -0.3016    1.38     3.51
     clkdlybuf4s15_1    -0.8259   -0.2265    3.68     3.65
     clkdlybuf4s18_1    -0.8054   -0.2166    3.68     3.72
     clkdlybuf4s25_1    -0.6958   -0.1876    3.68     3.71
     clkdlybuf4s50_1    -0.4154   -0.0675    3.68     6.15
     dlygate4sd1_1      -0.7589   -0.2247    3.22     3.38
     dlymetal6s6s_1     -0.4595   -0.1678    4.60     2.74

  clkdlybuf4s50_1 gives back 6.15 ns at ss for each ns at ff, far more
  than any other, and has the width of dlygate4sd3_1. The chain step tries
  the masters in the order of that ratio on each chain cell and keeps a
  swap while the port's hold stays at or over zero with both margins. The
  chains' power (0.155 mW) and area barely change; the gain is setup on
  the fill outputs, which hold the design's worst path.
* **Hold elsewhere** is checked at ff in every mode: an endpoint under
  0.10 ns (the hold repair's margin) may not lose slack to a swap, and the
  swapped cells on its path and on that path's nets go back.
* **Repeaters that no limit needs** were not removed. Removing a buffer
  joins two routed nets and makes a placement change that the frozen
  placement check counts; downsizing takes most of the same power with
  every cell in place.
* **Scan-path hold cells** (two) and the other 210 hold cells, mostly in
  the bridges' held data, are left: together they take 0.005 mW.

3. The first plan and its estimate
===================================

``make eco2-plan`` runs the steps in sessions of one mode and one corner
each, on 1.1's extracted parasitics:

.. code-block:: text

   eco2: 10449 cells can be downsized, 245320 excluded
   eco2: 9866 of 10449 cells downsized                     (func, ss, largest first)
   eco2: 498 chain cells take new masters                   (ff, flow constraints)
   eco2: 5 cells back to their 1.1 masters                  (func, ss, fresh session)
   eco2: 0 cells back to their 1.1 masters                  (capture, ss)
   eco2: 0 cells back to their 1.1 masters                  (shift, ss)
   eco2: 0 cells back to their 1.1 masters                  (partners' trees, ss)
   eco2: pass 0, 0 endpoints under 0.10 ns lose hold slack  (func, capture, shift at ff)
   eco2: 9861 cells downsized, 498 chain cells swapped

The worst setup slack at ss goes to the floor, 0.200 ns in func and
capture (1.084 and 2.029 ns on 1.1); shift stays at 9.933 ns. The greedy
session's running worst slack from sta::worst_slack_cmd read as low as
-56 ns where report_checks found no negative path, so every limit is
checked again in a fresh session; the func check took back five cells.

``make eco2-estimate`` times the same lists at tt on 1.1's wires with the
pin activity of the 1.1 sign-off run. It reads 73.065 mW for 1.1, 0.75%
under sign-off's table, so it follows sign-off within the 2% asked.
By class (eco/eco2_plan_table.py; the power columns hold the instances
whose power changed):

.. code-block:: text

   class                       swapped   area um2  power before mW  after mW  change mW
   hold, fe/fill outputs           498       +0.0            0.129     0.149     +0.020
   logic g_lane[0..3].u_lane      3210   -14001.0            5.704     4.693     -1.011
   logic u_deskew                 1574    -9804.4            4.886     3.864     -1.022
   logic u_parser                  542    -2842.7            1.571     1.253     -0.319
   logic u_writer                  672    -3724.8            0.611     0.488     -0.123
   logic, other units              640    -3313.3            0.145     0.114     -0.031
   registers                         0       +0.0           12.545    12.508     -0.037
   repeaters                      3218   -29684.7            4.770     3.147     -1.623
   total                         10359   -63370.8           31.566    27.421     -4.145

The plan takes 4.14 mW (8.2% of the 50.72 mW outside the SRAMs) and
63,371 um2 (15.9% of the cell area).

4. Goals and bounds
===================

A tenth of 1.1's power outside the SRAMs is 5.07 mW and a twentieth of
its cell area is 19,918 um2. The area goal follows the estimate, which is
three times the aim. The power goal follows the analysis, which finds
4.14 mW: 62% of the power outside the SRAMs is in the clock network and
the registers, which the frozen tree keeps, and the plan already takes a
fifth of the rest. The goals leave the estimate a margin for the routed
wires of the swapped cells and for the estimate's own 0.75%:

.. code-block:: text

   goal                      max       derivation
   power_mw                  94.0      97.62 - 4.14, with 0.52 mW for the estimate's error
   core_power_mw             47.1      power_mw - macro_power_mw, 50.72 less 3.62
   combinational_power_mw    16.0      19.49 - 4.14 = 15.35, rounded up with margin
   clock_power_mw            15.75     15.68 on 1.1; the tree is not touched
   cell_area_um2             340000    334,996 estimated, with 5,004 for reverts and diodes
   cells_resized             10359     9,861 downsized and 498 chain cells
   cells_moved               0         every cell keeps its origin
   cells_removed             0         nothing is removed
   cells_added               30        diodes: the full route of 1.0 left 21 antenna
                                       nets of 42,051; 8.8 for 17,609 nets, 3 diodes each
   nets_rerouted             28176     17,609 nets whose pins change, and 1.02 per
                                       edited cell, ECO 1's (354 - 253) / 99

[frozen] keeps logic, placement, clock_tree, ports, pins, pin_order and
outline.

5. First routed run
===================

The first routed run took the plan above: 10,359 cells swapped in place,
17,609 nets without wires, and three mirrored cells (orientation MY or
R180) put back at their origins, since a swap keeps a mirrored cell's
right edge. The detailed router ended its 14 iterations with 201
markers, all at the SRAM macros' met4 pins, and the first repair round
found 253 antenna nets:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 201.      (194 NS Metal, 4 Short, 3 Recheck, met4)
   eco: round eco2_0 finds 253 antenna nets, 2 slew and 0 capacitance misses
   eco2: 276 diodes added

The markers lie on the SRAM data nets (u_store/g_bank[*].macro_data[*]),
which the plan rerouted because some of their loads were downsized. The
antenna misses are on the downsized cells' inputs: 339 of the failing
pins are the A input of a buffer. A smaller drive has a smaller gate, and
the metal area of a long net is judged against it, so a repeater chain
that met its ratios with buf_16 inputs misses them with buf_1 inputs.
276 diodes are far over the bound of 30 cells added, which had taken the
21 antenna nets that the full route of 1.0 left after its global-route
diodes as its basis, a basis that this first run shows to be wrong. The
run was stopped in its repair round, and nothing from it was kept.

Two changes went into the second plan:

* every cell on an SRAM pin net keeps its master, drivers and loads
  alike, so that no SRAM net is rerouted;
* after the chain step, eco/eco2_antenna.tcl makes the swaps in the 1.1
  database and writes check_antennas' ratios for every gate pin on 1.1's
  wires. eco/eco2_antenna.py takes back every swapped cell whose gate
  comes within the flow's 30% antenna margin of a requirement (ratio over
  0.769 of it).

The setup and hold checks run after the antenna step, so that they see
the cells that it takes back. The second plan took back 295 cells, the
worst at 14.3 times its requirement, and kept 9,283 downsized cells and
498 chain cells. Its estimate was -3.825 mW and 341,194 um2, over the
cell area goal of 340,000 um2, so its routed run was stopped in detailed
routing and not judged.

The third plan sizes a cell near its ratio up within its family first: the
smallest drive whose gate area, taken as inversely proportional to the
ratio, brings every gate under the margin. A second pass of the check on
the result takes back to 1.1 whatever is still near. ``make eco2-plan``:

.. code-block:: text

   eco2: 10166 cells can be downsized, 245615 excluded
   eco2: 9609 of 10166 cells downsized
   eco2: 498 chain cells take new masters
   eco2_antenna: 9314 kept, 191 sized up within the family, 104 back to their 1.1 masters
   eco2_antenna: 9487 kept, 0 sized up within the family, 18 back to their 1.1 masters
   eco2: 34 cells back to their 1.1 masters                 (func, ss)
   eco2: 1 cells back to their 1.1 masters                  (capture, ss)
   eco2: 0 cells back to their 1.1 masters                  (shift, ss; partners' trees, ss)
   eco2: pass 0, 0 endpoints under 0.10 ns lose hold slack  (func, capture, shift at ff)
   eco2: 9452 cells downsized, 498 chain cells swapped

   power_table_mw before 73.0653 after 69.1374 change -3.9278
   cell_area_um2 before 398367.1 after 339490.6 change -58876.5

The goals and bounds of section 4 stay as written. The third plan is
smaller than the first, so the bounds on cells resized and nets rerouted
hold it with more room, and the bound of 30 cells added stands. Its
estimate leaves 509 um2 under the area goal and 0.3 mW under the power
goal.

6. Third routed run
===================

The third plan swapped 9,950 cells in place (three mirrored ones put back
at their origins) and took the wires off 17,229 nets. The detailed router
ended with 5 markers, all at the SRAM macros' met4 pins on nets that it
rewired as neighbours (3 Recheck, 2 NS Metal), and the first repair round
still found 133 antenna nets:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5.
   eco: round eco2_0 finds 133 antenna nets, 2 slew and 0 capacitance misses
   eco2: 140 diodes added, on 1 nets that the ECO's edits did not touch
   eco: round eco2_1 finds 4 antenna nets, 20 slew and 1 capacitance misses

The antenna step of the plan judged each swap on 1.1's wires, but the
router lays the 17,229 nets anew, and most misses are on nets whose gates
did not change at all: 1.0's route met the ratios with the 1,257 diodes
that its global-route repair placed for that route, and the new route
needs its own. The bound of 30 cells added is missed by the first repair
round alone.

Three faults of the repair stage came out on the way and were fixed:
an antenna miss on a net that the router had rewired as a neighbour
(rx_config[4]) stopped the stage; a driver put back to its 1.1 master
overlapped the fill that the edit stage had placed in its freed sites
(DPL-0033); and ECO 1's free-site search took the gap between two row
segments beside bank 0 for free sites, so a diode fell outside every row
(DPL-0004). The diodes then loaded nets that the plan had kept, which
missed their slew in round 1. A driver at its 1.1 master is now sized up
within its family and placed at the nearest free sites, which moves it.

The repair rounds then converged on slew but not to zero within the
stage's four rounds. The make fails the stage:

.. code-block:: text

   eco: round eco2_0 finds 133 antenna nets, 2 slew and 0 capacitance misses
   eco: round eco2_1 finds 4 antenna nets, 20 slew and 1 capacitance misses
   eco: round eco2_2 finds 0 antenna nets, 7 slew and 0 capacitance misses
   eco: round eco2_3 finds 0 antenna nets, 2 slew and 0 capacitance misses
   eco: round eco2_4 finds 0 antenna nets, 2 slew and 0 capacitance misses
   eco2: antenna, slew and capacitance misses left after 4 rounds: 0 2 0

The last miss is wire3893/A and the diode beside it (0.76 ns against
0.75 ns), on a net whose driver wire3894 was sized up twice and moved
from its place. The moves place a sized-up driver at the nearest free
sites, which lay up to several hundred microns away beside the SRAM
channels (u_store/g_bank[0].u_sram/wire5748 went to x 907.6 um), and the
longer wire then needs a larger driver again.

7. Clean make
=============

``make signoff THREADS=8 SIGNOFF_THREADS=4`` ran in a clean clone beside
the locked limits. The clone was made at commit 67a6905, where ``make final
eco1`` built 1.0 and 1.1 from an empty build folder (1 h 22 min), and was
brought forward to commit c891cef before ``make signoff``, which found
both releases' stages up to date. The ECO 2 repair fixes of section 6 were
pulled into the clone while its 1.2 group ran, and each later step of that
group built the stage again with them; the group was stopped once the
repair had failed as above. The closing lines:

.. code-block:: text

   SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS iprx-eco1: 32 passed; not applicable: rebuilt, levels
   signoff: eco2-build FAILED   (and every step that needs the 1.2 layout)
   signoff: eco2-signoff-occ passed, eco2-signoff-reset passed, eco2-signoff-utilisation passed
   26 passed, 10 failed

Every own step of 1.0 and 1.1 passed, the new hand-off netlist check and
its test among them (1.0 and 1.1: 2494, 1344 and 1295 port rows in func,
shift and capture at ss and ff, largest difference under 0.0001 ns; the
rxclk period of 12.0 ns failed on 688 rows, the written SDC passed).

8. Sign-off of the third run's best database
============================================

The third run's database after its fourth repair round (routed_3.odb) was
finished with the stage's own finish and GDS rules (``make
ECO2_REPAIR_ODB=build/iprx_eco2/eco/routed_3.odb
build/iprx_eco2/7_final.gds`` on the development build, commit 79ec506)
and judged by ``signoff run signoff/iprx_eco2.toml -j 10 --out
build/signoff/iprx-eco2-best``. This database is not the product of
``make eco2``, whose repair stage fails, and 1.2 is not signed off:

.. code-block:: text

   SIGNOFF FAIL iprx-eco2 (not signed off): 26 passed; failed: frozen, routing, drc, electrical, goals, record
   fail placement: 1 changes: u_fill._1086_ (was 488.52 1107.04 MX, is 484.84 1112.48 MX)
   fail slew/func/ss_100C_1v60: 2 pins over; worst wire3893/A 0.7625 ns (at most 0.75)
   fail rules/NS_Metal/met4: 6 (SRAM met4 pins of nets rewired as neighbours)
   fail rule/m4.1: 12, rule/npc.2: 3
   fail cells_moved: 1 (at most 0)

Slack passes in every mode and corner (63 of 63), and so do equiv, rtl,
crossings, bench, gate simulation, mutants, LVS, antenna, power, IR drop,
clocks and the faults entry. The goals on power and cell area pass.
Sign-off's cells_added counts no diode, so the 144 repair diodes do not
reach that bound. Sign-off figures (runs/eco2_summary.txt, worst paths in
runs/eco2_paths.txt; power is an estimate, as it rests on the SRAM's
typical-only view):

.. code-block:: text

   figure                        1.1          1.2 (best database)   goal
   power_mw                      97.619       93.604                94.0
   core_power_mw                 50.717       46.701                47.1
   combinational_power_mw        19.485       15.498                16.0
   clock_power_mw                15.682       15.688                15.75
   sequential_power_mw           15.549       15.514
   cell_area_um2                 398,367      339,975               340,000
   cells resized / moved / added 0 / 0 / 99   9,947 / 1 / 0         10,359 / 0 / 30
   nets_rerouted                 354          17,877                28,176
   setup func / capture / shift  +1.084 / +2.029 / +9.946   +0.243 / +0.243 / +9.932
   hold func / capture / shift   +0.107 / +0.107 / +0.040   +0.107 / +0.107 / +0.064

The recovery is 4.016 mW, 7.9% of the 50.72 mW outside the SRAMs, almost
all in the synthesis logic (-2.46 mW) and the repeaters (-1.55 mW), and
58,392 um2 of cell area, 14.7%. By class, from eco/eco2_power.py on the
two sign-off power tables (runs/eco2_power.txt):

.. code-block:: text

   class                        area um2   before mW    after mW   change mW
   clock network                    +0.0      15.737      15.743      +0.006
   registers                        +0.0      15.549      15.514      -0.035
   logic g_lane[0..3].u_lane    -13981.0       5.784       4.789      -0.995
   logic u_deskew                -9769.4       4.923       3.920      -1.002
   logic u_parser                -2832.7       1.573       1.260      -0.313
   logic u_writer                -3699.8       0.613       0.493      -0.121
   hold, fe/fill outputs            +0.0       0.155       0.176      +0.020
   repeaters                    -25212.9       5.988       4.439      -1.549
   diodes                         +360.3       0.000       0.000      +0.000
   total with fixed figure                    97.619      93.604      -4.016

The worst setup path moved from the fill outputs (fill_data[108], now
+4.105 ns at tt against +3.866 ns) to the CRC_ERRORS counter path at the
0.20 ns floor plus its drift (+0.243 ns). The own checks on this database
(``make -k ECO2_REPAIR_ODB=... eco2-check eco2-signoff-clocks
eco2-signoff-ports eco2-signoff-sram-nets eco2-signoff-scan-hops
eco2-signoff-scan``):

.. code-block:: text

   eco2: antenna nets 0, slew misses 2, capacitance misses 0
   clock_report: pass rxclk     3451 sinks  insertion  2.899 ns (limit 3.0)  skew  0.411 ns (limit 0.6)
   clock_report: pass lclk       667 sinks  insertion  3.242 ns (limit 3.5)  skew  0.437 ns (limit 0.6)
   clock_report: pass cfg_clk    382 sinks  insertion  2.776 ns (limit none)  skew  0.194 ns (limit 0.6)
   slow  fill outputs setup   257 paths  worst   2.693 ns at fill_data[243]  0 violated
   fast  fe outputs   hold    120 paths  worst   0.098 ns at fe_thresh[44]  0 violated
   fast  fill outputs hold    257 paths  worst   0.169 ns at fill_data[38]  0 violated
   sram_nets: 0 nets over their limit
   scan_hops: 0 hops over their bound
   scan shift: 16 passed, 0 failed

The OCC, reset and utilisation steps passed in the clean make (they read
the RTL and the synthesis, which 1.2 shares with 1.1). The hand-off views
and the clock drift table of 1.2 were not made.

9. What the third run left open
===============================

* ``make eco2`` fails in its repair stage (two slew misses after four
  rounds), so ``make signoff`` ends with ``26 passed, 10 failed`` and
  1.2 has no hand-off views. The figures above come from a database that
  the stage's own rules finished from its last round.
* Open items, each a row of signoff/pending: one moved cell (frozen
  placement and cells_moved), one slew miss of 0.0125 ns, 6 router
  markers and 12 m4.1 markers at SRAM met4 pins on nets that the router
  rewired as neighbours, 3 npc.2 markers not analysed, and no record row.
* The bound of 30 cells added was derived from 1.0's routed antenna count
  after its global-route diodes, which the first run showed to be the
  wrong basis; sign-off does not count diodes under that figure.
* The antenna step judges swaps on 1.1's wires; the new route needs its
  own antenna repair (133 nets in the third run). Layer jumpers or a
  global-route antenna repair before the detailed route, and holding the
  SRAM nets' wires, were not tried.
* The chain cells and the downsized cells were chosen on 1.1's extracted
  wires; the picture runs/eco2_swaps.png shows the planned swaps (9,452
  downsized in red, 498 chain cells in blue), not the repair's changes.
* The bounds on cells resized and nets rerouted came from the first plan
  and were kept for the later, smaller ones.
* Power is an estimate, as it rests on the SRAM's typical-only view.

10. Second approach: causes and fixes
=====================================

The second approach keeps the goals, the plan's rules and the frozen
items of sections 2 and 4, and takes each failure of section 8 back to
where it arises. Each fix is a plain step of eco/eco2_* (commits f14e47f
and dcbfe5b).

10.1 Antenna misses on the rerouted nets
----------------------------------------

The plan's antenna step made the swaps in the 1.1 database and read
check_antennas on 1.1's wires. A smaller master's pins lie elsewhere in
the cell, so the wires no longer reached the swapped gates, and the
checker left them out: 4,836 nets were read with no pin at all. Of the
third run's 133 antenna nets after its detailed route, 101 had read under
0.2 of a requirement in the plan's check, most of them with no pin (net233,
whose gate wire4129 went from buf_16 to buf_2, read nothing in the plan
and 6.2 times its requirement after the route). 21 had read between 0.2
and 0.77, and 11 at 1.0 or more; why a ratio of 1.0 or more on wires that
pass sign-off was read there was not analysed.

The step now reads check_antennas on the unchanged 1.1 database, where
every gate is reached, and eco/eco2_antenna.py raises each net's ratios by
the largest gate-area shrink among its swapped gates. A gate whose net
then comes within the flow's 30% margin takes the cheapest in area of
three: the smallest larger drive of its family that meets the margin, a
diode at its gate, or its 1.1 master. A diode is allowed only on a net
without one, and only where the shrink stays within the diode's gain,
3.61, the least rise that the technology LEF's diffusion tables give any
required ratio for the diode's 0.4347 um2. The planned diodes join the
setup and hold checks through 1.1's parasitics with each diode hung on
its gate's node (eco/eco2_spef_diodes.py; 0.96 fF more at the driver in a
spot check), and the edit stage places them at the free sites nearest
their gates before the global route:

.. code-block:: text

   eco2_antenna: swaps_size.txt: 8848 kept, 349 kept with a diode, 304 sized up within the family,
                 99 back to their 1.1 masters (ratio over 0.769 of a requirement)
   eco2_antenna: 41793 nets read, 13127 with swapped gates, 501 near a ratio, 350 gates with a diode (gain 3.61)
   eco2: 350 planned diodes placed, the farthest 4.00 um from its gate, 312 fill cells taken out

The flow's global-route antenna repair was not used as the plan's judge.
On 1.1 itself, check_antennas on the global-route guides finds 178 nets
over their ratios that the detailed route of 1.1 meets, and on the third
run's edit it flagged 362 nets, of which 94 were among the 133 that missed
after the detailed route. On the fourth run's edit it flagged 288 nets (224 of
them rerouted), against 36 antenna nets after the fourth run's detailed route
(section 10.3). The guides overstate the wires too much to place
diodes by them, and 1.1's own wires, with the gates' shrink applied, are
the closer forecast. A miss that remains after the detailed route takes a
diode in free sites in the repair rounds, as before.

10.2 Markers at the SRAM met4 pins
----------------------------------

The router rewires the SRAM pin nets near the ECO's nets, and its landings
on the macros' met4 pins then have the necks and notches that the flow's
patch stage (flow/macro_pin_patch.py, run record "Macro pin patch reader")
widens after 1.0's route. ECO 2 did not run that stage. On the third run's
best database, patched and finished by the stage's own rules, ``signoff
run signoff/iprx_eco2.toml --only routing,drc`` found none of the 6 NS
Metal and 12 m4.1 markers:

.. code-block:: text

   patch  u_store/g_bank\[1\].u_sram/u_macro/din0[19] (487.910 842.670) (488.360 843.050) net ...net4727
   FAIL  routing  6 of 7 items passed
         fail pending/rules/NS_Metal/met4: nothing fails under the pending row ...: remove the row
   FAIL  drc      3 of 5 items passed
         fail pending/rule/m4.1: nothing fails under the pending row ...: remove the row
         fail rule/npc.2: 3 ...

The stage now patches the repaired database (eco2_4_patch.odb) before the
finish. The router's own count still ends above zero, as 1.0's route did
(152 markers, 90 NS Metal and 62 Short, all on met4 at the macro pins,
before its patch stage), since its checker reads the pins' neck against
the wire alone.

10.3 Slew misses and the moved cell
-----------------------------------

The third run's repair sized up a driver already at its 1.1 master and
placed it at the nearest free sites, which moved u_fill/_1086_ and, in
other rounds, sent drivers up to several hundred microns away. The repair
now never moves a cell. A slew or capacitance miss first takes the swap
of its net's driver back to the 1.1 master, which fits at its origin. A
driver at its 1.1 master keeps it, and the missing loads move behind a
repeater (buf_4) at the free sites nearest them, a cell added within its
bound.

The fourth routed run (commit f14e47f) showed a second cause. Its first
repair round found 36 antenna nets, 40 slew and 3 capacitance misses; the
largest were on eight nets with a planned diode whose loads lie in the
north strip above the channel between banks 1 and 2, which the
incremental global route sent through another channel:

.. code-block:: text

   net3774   1.1 wire 184.7 um -> 1659.3 um   wire3791 buf_2, wire3790/A slew 2.33 ns
   net4053   1.1 wire 909.8 um -> 2328.4 um   u_fill/u_index_sync/stage*_reg/SCE 1.76 ns

No other rerouted net doubled. The edit stage now compares each rerouted
net's guides with its 1.1 guides after the global route. A net whose
guides grow to over twice their 1.1 length and 100 um more is detoured,
and where it carries a planned diode the diode goes and the gate takes
back its 1.1 master, which gives the net its 1.1 pins; the net is routed
again. In the fifth run all eight were detoured and none was after the
second route:

.. code-block:: text

   eco2: 8 rerouted nets detoured, 8 with a planned diode
   eco2: net3774 detoured, its diode goes and wire3790 takes sky130_fd_sc_hd__buf_6 again
   eco2: 0 of them still detoured after the second route

10.4 npc.2
----------

Each of the three markers is a 0.16 um npc gap at the left edge of a cell
that the plan had swapped to sky130_fd_sc_hd__and2_0, abutted by a 1.1
neighbour whose npc reaches its right edge (o21ai_0 twice, clkbuf_1 once).
and2_0 is on the flow's dont-use list for this reason (run record "npc.2
at an and2_0"), but the Liberty does not mark it, and the plan's sizing
rule read only the Liberty's flag, so 24 cells took it. A scan of all 427
masters with npc found and2_0 the only swap target whose npc stops short
of an edge (0.16 um). The sizing rule now applies the flow's
DONT_USE_CELLS, and the plan has no and2_0.

10.5 Plan, estimate and bounds
------------------------------

``make eco2-plan`` and ``make eco2-estimate`` on the development build
(commit f14e47f):

.. code-block:: text

   eco2: 10157 cells can be downsized, 245615 excluded
   eco2: 9600 of 10157 cells downsized
   eco2: 15 cells back to their 1.1 masters                  (func, ss, with the planned diodes)
   eco2: 0 cells back to their 1.1 masters                   (capture, shift, partners' trees)
   eco2: pass 0, 0 endpoints under 0.10 ns lose hold slack   (func, capture, shift at ff)
   eco2: 9486 cells downsized, 498 chain cells swapped, 350 planned diodes

   power_table_mw before 73.0653 after 69.0684 change -3.9969
   cell_area_um2 before 398367.1 after 339338.0 change -59029.1

The estimate meets every goal before the route. It leaves 662 um2 under
the cell area goal, more than the third run's route and repair added to
its estimate (485 um2: 144 diodes and the sized-up drivers), and 0.38 mW
under the power goal, where the third run came out 0.09 mW better than
its estimate. The diodes' pin load is in the timing checks but not in the
power estimate (about 1 fF a net). The bounds of signoff/iprx_eco2.toml
were derived from this plan in commit f14e47f, before the fourth routed
run:

.. code-block:: text

   bound            max     basis
   cells_resized    9984    9,486 downsized and 498 chain cells; a cell taken back counts no more
   cells_added      20      repeaters only (sign-off counts no diode); at most one a net, and
                            the third run's worst round had 20 slew and capacitance misses
   nets_rerouted    18000   17,248 unwired after the edit, times 17,877 / 17,229 measured on
                            the third run (neighbours and repair rounds), rounded up
   cells_moved      0
   cells_removed    0

The planned diodes have their own count: 350 in the plan, of which the
edit takes back those on detoured nets, and the repair adds one for each
gate over its ratio after the detailed route (the fourth run's first
round: 39).

11. Fifth routed run
====================

The fifth run is ``make eco2`` on the development build at commit dcbfe5b,
with THREADS=8, from the plan of section 10.5. The edit swapped 9,984
cells in place, placed 350 diodes, took 17,248 nets' wires off, and took
back eight diodes and their gates' swaps on the detoured nets. The
detailed router converged as in the third run, and the repair reached
zero misses in two rounds, without a repeater and without moving a cell:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23902.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 6.        (last iteration: 3 NS Metal, 3 Recheck, met4)
   eco: round eco2_0 finds 44 antenna nets, 2 slew and 0 capacitance misses
   eco2: 47 diodes added, on 0 nets that the ECO's edits did not touch
   eco2: wire4830 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_16
   eco2: 1 drivers back to their 1.1 masters, 0 repeaters added
   eco: round eco2_1 finds 2 antenna nets, 0 slew and 0 capacitance misses
   eco2: 2 diodes added, on 0 nets that the ECO's edits did not touch
   eco: round eco2_2 finds 0 antenna nets, 0 slew and 0 capacitance misses
   eco2: 2 repair rounds; antenna nets, slew and capacitance misses left: 0 0 0
   macro_pin_patch: pins examined 608, patches added 6, pins skipped 0, unreached 0, ...
   eco2: antenna nets 0, slew misses 0, capacitance misses 0

The router's six markers lie at six SRAM met4 pins, and the patch stage
added its six patches at the same six landings. Of the 44 antenna nets of
the first round, 31 have a swapped gate whose ratio on 1.1's wires, with
its shrink, had stayed within the margin (at most 0.351 of a requirement
before the shrink), and 13 have no swapped gate. The new route of these
nets takes more of its length on the lower layers than 1.1's did, which
the plan cannot see. The edit to the end of the finish took 51 minutes.

The picture runs/eco2_repair.png shows the changes that the edit and the
repair made beyond the plan's swaps (eco/eco2_repair_image.py, ``make
eco2-repair-image``): the 342 planned diodes in orange, the 49 repair
diodes in magenta, the nine gates taken back in black (eight in the edit,
wire4830 in the repair), and the downsized cells in light red.
runs/eco2_sram_pins.png is a close view of bank 0's east pin edge (x 430
to 465 um, y 880 to 910 um), where two of the six patches landed: met3 in
blue, via3 in black, met4 hatched red, the macro's boundary in grey.

.. image:: eco2_repair.png
   :width: 100%

.. image:: eco2_sram_pins.png
   :width: 60%

12. Sign-off of release 1.2
===========================

``make signoff THREADS=8 SIGNOFF_THREADS=4`` ran in a clean clone beside
the locked limits. The clone was made at commit 7aa04f8, where ``make
final eco1`` started from an empty build folder. It was brought forward to
commit b0aca0d during 1.0's finish, which was stopped and started again so
that the finish ran with the new stream script, and to dcbfe5b before
``make signoff``. Its 1.2 group was held between the stage and its
sign-off step until the sign-off record and the emptied pending list of
commit 50e9926 were in the clone. The stage made exactly the fifth run of
section 11 (the same edit lines, detailed-route iterations and repair
rounds). Every step passed but the test of the hand-off netlist check: the
check failed on the bad SDC as it must, on 689 rows, but the test took the
first listed miss for a port, and on 1.2 the rxclk change moves the worst
path, so the worst slack's miss came first. The test now takes the first
listed miss that names a port, and the make ran again on the same build.
The closing lines:

.. code-block:: text

   make signoff (dcbfe5b, with the record and pending list of 50e9926):
   SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS iprx-eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS iprx-eco2: 32 passed; not applicable: rebuilt, levels
   signoff: eco2-handoff FAILED
   35 passed, 1 failed

   FAILED  rxclk at 12.0 ns: exit 1, expected a failure of the check naming a port
           ... func ss: worst setup -0.0069 ns (database 0.1141) ... 689 failed,
           largest: worst setup or hold slack off by more than 0.001 ns

   after the test's fix (commit 2c61a58), make handoff eco1-handoff eco2-handoff:
   passed  rxclk at 12.0 ns: check failed (exit 1) on port fe_data[83]     (1.2; 1.0 and 1.1 likewise)
   passed  iprx_func_ss.sdc as written: check passed

   make signoff again on the same build (2c61a58):
   SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS iprx-eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS iprx-eco2: 32 passed; not applicable: rebuilt, levels
   36 passed, 0 failed

``signoff run signoff/iprx_eco2.toml --release`` on the same build
(``--out build/signoff/iprx-eco2-release``, commit 50e9926):

.. code-block:: text

   SIGNOFF PASS iprx-eco2: 32 passed; not applicable: rebuilt, levels

Sign-off figures (runs/eco2_summary.txt, worst paths in
runs/eco2_paths.txt; power is an estimate, as it rests on the SRAM's
typical-only view):

.. code-block:: text

   figure                        1.1          1.2          goal
   power_mw                      97.619       93.531       94.0
   core_power_mw                 50.717       46.628       47.1
   combinational_power_mw        19.485       15.424       16.0
   clock_power_mw                15.682       15.691       15.75
   sequential_power_mw           15.549       15.514
   cell_area_um2                 398,367      339,581      340,000
   cells resized / moved / added 0 / 0 / 99   9,975 / 0 / 0    9,984 / 0 / 20
   nets_rerouted                 354          17,983       18,000
   setup func / capture / shift  +1.084 / +2.029 / +9.946   +0.114 / +0.114 / +9.935
   hold func / capture / shift   +0.107 / +0.107 / +0.040   +0.108 / +0.108 / +0.073

The recovery is 4.088 mW, 8.1% of the 50.72 mW outside the SRAMs, and
58,786 um2 of cell area, 14.8%. The worst setup path is the HEADER_ERRORS
counter path from lane 0's FIFO read pointer at ss, 0.146 ns under the
plan's 0.260 ns on 1.1's wires, within the floor's allowance for the
drift of 0.20 ns. By class, from eco/eco2_power.py on the two sign-off
power tables (runs/eco2_power.txt):

.. code-block:: text

   class                        area um2   before mW    after mW   change mW
   clock network                    +0.0      15.737      15.745      +0.008
   registers                        +0.0      15.549      15.514      -0.035
   logic g_lane[0..3].u_lane    -13894.5       5.784       4.796      -0.989
   logic u_deskew                -9616.7       4.923       3.932      -0.991
   logic u_parser                -2812.7       1.573       1.260      -0.313
   logic u_writer                -3684.8       0.613       0.492      -0.122
   logic, other units            -3246.9       0.169       0.140      -0.029
   hold, fe/fill outputs            +0.0       0.155       0.176      +0.021
   repeaters                    -26509.2       5.988       4.346      -1.642
   diodes                         +978.4       0.000       0.000      +0.000
   total with fixed figure                    97.619      93.531      -4.089

The own checks of the 1.2 group of the same make, on the release
database:

.. code-block:: text

   eco2: antenna nets 0, slew misses 0, capacitance misses 0
   clock_report: pass rxclk     3451 sinks  insertion  2.898 ns (limit 3.0)  skew  0.413 ns (limit 0.6)
   clock_report: pass lclk       667 sinks  insertion  3.247 ns (limit 3.5)  skew  0.437 ns (limit 0.6)
   clock_report: pass cfg_clk    382 sinks  insertion  2.774 ns (limit none)  skew  0.193 ns (limit 0.6)
   slow  fill outputs setup   257 paths  worst   2.682 ns at fill_data[243]  0 violated
   fast  fe outputs   hold    120 paths  worst   0.097 ns at fe_thresh[44]  0 violated
   fast  fill outputs hold    257 paths  worst   0.167 ns at fill_data[38]  0 violated
   scan shift: 16 passed, 0 failed
   occ: 402 passed, 0 failed            reset: 32 passed, 0 failed
   utilisation: 42.19% (the macro row sets the core width)
   sram_nets: 0 nets over their limit (915 nets)
   scan_hops: 0 hops over their bound
   clock_drift: rxclk 337 leaves, drift -0.397 to -0.167 ns; lclk 145 leaves, -0.352 to -0.059 ns

13. What failed or went unchecked
=================================

* The plan's antenna forecast on 1.1's wires missed 44 nets after the
  detailed route, 31 of them with a swapped gate within the margin on
  1.1's wires, since the new route takes more length on the lower layers.
  The repair's 49 diodes closed them in two rounds. A forecast from the
  global route's guides was measured and not used (section 10.1).
* The router's own count ends at six markers at SRAM met4 pins, which the
  patch stage mends and sign-off's routing and DRC checks pass, as after
  1.0's route.
* The bound on nets rerouted (18,000) was met with 17 nets to spare; it
  rests on the third run's neighbour term alone.
* The slack floor of 0.20 ns left 0.114 ns after the route on the worst
  path; the floor's basis, the largest drift measured on 1.1 (0.160 ns),
  held for this path (0.146 ns).
* The planned diodes' pin load is in the plan's timing checks but not in
  its power estimate (about 1 fF a net).
* The repeater fallback of the repair did not act in the run of record;
  it was tried once on the third run's last round (one repeater on
  net3877), not on a routed release.
* The test of the hand-off netlist check failed in the first clean make
  (section 12) on its own reading of the check's output, not on the
  check; it was corrected and passed for 1.0, 1.1 and 1.2 on the same
  build.
* The GDS stream script's own checks could not fail before commit
  b0aca0d (klayout returns 0 for sys.exit with a message); 1.0's and
  1.1's GDS were judged by sign-off's LVS and DRC, which passed.
* Power is an estimate, as it rests on the SRAM's typical-only view.

