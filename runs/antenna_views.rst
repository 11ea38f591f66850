.. ===========================================================================
.. antenna_views.rst    Antenna views from the layout, and the layouts they give
.. ===========================================================================

==================================================
Antenna views from the layout
==================================================

The layouts of releases 1.0, 2.0 and 2.1 that the flow built from a clean
checkout of commit f970e41 broke the antenna rule on the GDS on one or two
nets each, while the flow's own count and the sign-off command's antenna
check passed them; and `make signoff` failed on release 2.0's scan hops.
This record gives the cause found on the kit's views, the flow's new
antenna views and repair steps, the project's own antenna check on the
final GDS, and the four layouts that the flow now builds. Every layout
below was built in this record's session from an empty build folder on
the development checkout (stages of the flow at commits 283f495 to
25e298c; each stage is redone when its inputs' content changes, and no
stage of a layout below ran on inputs older than its own), at the pinned
thread counts: release 1.0 and 2.0 at 8, 1.3 and 2.1 at 7, side by side.
The layouts of commit f970e41 were not rebuilt here, so the four nets
named against them were not measured by the own check.

1. Cause
========

* The kit's LEF gives the antenna diode's pin (sky130_fd_sc_hd__diode_2,
  DIODE) an ANTENNAGATEAREA of 0.4347 um2 beside its ANTENNADIFFAREA of
  0.4347 um2. Its layout has diffusion and no gate: extracted from the
  kit's GDS with KLayout, the pin joins 0.4347 um2 of diffusion and
  0 um2 of gate (every other cell input checked, dfxtp_1, sdfrtp_1, buf_2,
  buf_8 and nand2_1, matches its LEF). check_antennas therefore counted
  each diode that the repair put on a net as gate area: a net with a
  0.126 um2 flop input and one diode had its ratio divided by 4.4, where
  on the layout the diode only raises the limit (ANTENNADIFFSIDEAREARATIO,
  400 per um2 of diffusion above 0.0225 um2). The repair's diodes thus
  ended misses in the flow's count that the GDS keeps.
* The SRAM's LEF gives no antenna data. The run-time copy gave each input
  0.06 um2 of gate and nothing else. Measured on the macro's GDS
  (flow/sram_antenna.py, table flow/sram_antenna.csv): the address, data,
  mask, select and write-enable inputs join 0.6 um2 of gate, the clocks
  0.222 um2, the outputs 0.554 um2 of driver diffusion; the metal of a
  pin's net inside the macro is up to 110 um2 of met3 side area (addr0[1]
  to addr0[7], addr1[1] to addr1[3]) and up to 97 um2 of met4.

2. Views and repair
===================

* flow/make_views.py writes run-time copies of the cell LEFs without the
  gate area of any pin of a CLASS CORE ANTENNACELL macro (the diode's
  only), and with 0.06 um2 on any input pin that has none (the kit's cell
  LEF has no such pin), and the copy of the SRAM's LEF with each pin's
  measured gate area and its partial metal areas per layer. Output pins
  get no ANTENNADIFFAREA, so the checker counts no diffusion at the
  macro's drivers. `make check-sram-antenna` compares the committed table
  with a fresh measurement and fails on a changed entry (seen failing on a
  copy with addr0[1]'s gate area set to 0.06).
* With these views the global route's first check found 434 to 469
  antenna violations in each layout, and the repair (repair_antennas,
  five iterations, 30% margin) inserted 937 to 1,039 diodes and 164 to
  199 jumpers (table in section 4).
* A failing cell input of a net that already carries diodes gets a buf_8
  before it in the repair rounds, instead of another diode; a gate on a
  clock net and an SRAM input get a diode. The routing fix stage of the
  grade's flow buffers any cell input that keeps a miss (it buffered scan
  inputs only), and leaves clock nets alone.
* In-place rounds (flow/6_2_size.sh, stage 6_2_size) follow the repair
  rounds in the base flow and the routing fix stage in the grade's. The
  repair rounds legalise the whole design after each edit and route again
  the nets of every cell that moves; in the north strip's dense index
  logic those reroutes took nets of two to four pins within 40 um over
  210 to 255 um of wire, and each round ended with other slew misses than
  it mended. An in-place round moves no other cell: a driver with a slew
  or capacitance miss takes at least twice its drive and at least drive 4
  in a free place of its row or the rows beside it (two sites clear on
  each side), a driver at its largest drive hands the failing loads to a
  buf_8 at their centre, and a gate with an antenna miss gets a diode
  (where no diffusion joins its island) or a buf_8 beside it; only the
  edited nets are routed again. Up to three rounds run.
* Release 1.3 runs one repair round (ECO_ROUNDS=1): its rounds after the
  first counted 2, 0, 4 and 7 antenna nets with 4, 14, 68 and 218 slew
  misses in rounds 1 to 4.

3. Own antenna check on the GDS
===============================

flow/gds_antenna.py reads the final GDS, the cells' and the SRAMs' own
layout included, and for each metal layer N extracts the layout as it
stands when N is etched: diffusion, poly, contacts, li1 and the metals
and vias up to N. For every island that joins a gate it compares the side
area of N in the island (perimeter x THICKNESS) over the gate area in the
island (poly over diffusion) with ANTENNADIFFSIDEAREARATIO of N at the
island's diffusion area (drains of drivers and diodes), so a driver or a
diode counts only where the metals up to N join it. It names the net from
the DEF's routing and one gate by its instance and pin, fails on any
island over its limit and lists those within 10% below it. Islands with
less than 20 um2 of side area are not measured one by one (400 x 0.05
um2; the smallest cell gate is 0.126 um2). Via cut ratios and li1 are not
checked. `make test-gds-antenna` draws the kit's inv_1 with a met1 wire
on its input: the 600 um wire fails (ratio 1,698 against 400, naming
wire_in and u_inv/A) and the 20 um wire passes. A layout takes about 12
to 14 minutes (about 14,700 islands measured).

4. The layouts
==============

Counts are antenna nets, slew misses and capacitance misses, as the
flow's check (flow/6_2_check.tcl: check_antennas on the run-time views,
slew and capacitance on extracted wires at ss) prints them.

==========================================  ==================  ==================  ==================  ==================
Step                                        1.0                 2.0                 1.3                 2.1
==========================================  ==================  ==================  ==================  ==================
Global route: first check, violations       434                 469                 460                 437
Its repair: diodes / jumpers                979 / 188           937 / 199           1,039 / 195         1,002 / 164
Repair rounds, count after each             23 4 0, 1 17 0,     39 0 0, 4 0 0,      34 6 0, 2 4 0       30 9 0, 2 5 0,
                                            0 15 0, 0 17 0,     0 0 0               (one round)         0 3 0, 0 3 0,
                                            1 8 0                                                       0 3 0
Routing fix stage, count after it           (base flow)         0 0 0               2 7 0               0 16 0
In-place rounds, count before each          1 8 0, 0 0 0        0 0 0               2 7 0, 2 3 0,       0 16 0, 1 2 0,
                                                                                    0 2 0, running      0 4 0, 0 1 0
Own GDS check: over / within 10%            0 / 1               0 / 0               not measured        0 / 0
Sign-off command, --record                  PASS, 29 passed     PASS, 29 passed     not run             FAIL (electrical)
==========================================  ==================  ==================  ==================  ==================

* Release 1.0: the in-place round sized u_fill/_1330_ (nand3_1 to
  nand3_4), u_fill/_1153_ (o21ai_2 to o21ai_4) and u_fill/_1333_ (nand2_1
  to nand2_4) and put a diode beside u_fill/_1099_/A (met2 ratio 550
  against 400, no diffusion in its island). The one island within 10% of
  its limit on the GDS is met3 of u_fill/_0934_ at u_fill/_1258_/A, 377
  against 400. Sign-off: setup +1.072 ns (func, ss, fill_data[108]), hold
  +0.043 ns (shift, ff, u_bridge_cfg_l/bring_up_step[0] into its
  synchroniser), power 97.64 mW (estimate), cell area 397,979 um2
  (runs/antenna_views_1_0_summary.txt).
* Release 2.0: the routing fix stage moved an SRAM output net's buffer
  beside bank 5's dout1[22] (27.55 fF against 26.73 fF), moved
  u_deskew/g_lane[2].u_fifo/entry[3][13] behind chain 12's first flop and
  gave chain 2's crossing three buf_8 of its own at x 452.6 um (path
  805.7 um). Final hops: chain 2's longest flop hop 812.2 um (bound
  900 um), chain 12's 294.0 um (bound 300 um), 0 over. Sign-off: setup
  +0.899 ns (func, ss, fe_pi_code[9]), hold +0.0011 ns (shift, ff,
  u_bridge_l_cfg/acknowledge into its synchroniser), power 107.18 mW
  (estimate), cell area 402,631 um2 (runs/antenna_views_2_0_summary.txt).
* Release 2.1: the routing fix stage's hold pins and scan detour left 16
  slew misses, among them the scan enable net of the fill's index flops
  (1.03 ns at the SCE pins, driven by a buf_16) and the hold buffers of
  the index synchronisers' inputs (1.46 ns). The in-place rounds sized
  the hold buffers and split both nets; one miss is left:
  size_split_buf_size_2_0/A, 0.85 ns against 0.75 ns, at the end of the
  long net from the hold buffer hold4392 (buf_16) to the split buffer.
* Release 1.3: after its one repair round and the routing fix stage
  (2 7 0) the in-place rounds counted 2 7 0, 2 3 0 and 0 2 0 before
  their last round; the stage was still running when this record was
  written, so the layout was not finished, measured or signed off.

The sign-off command's records of releases 1.0 and 2.0 were renewed by
these --record runs (runs/signoff.csv). Their builds were made again
after the in-place stage's later commits (edcd230 and 6e7c23f, which
touch only the split and a moved antenna pin, neither of which these two
layouts meet): the final DEF and netlist came out byte-identical, and the
GDS differs only in the time stamps of its library and structure records.
The own steps of release 1.0 ran with make's -o on the in-place stage's
database and stamp, so that its later commit did not start it again.

Own steps. Release 1.0: ``make -k -o build/iprx/6_2_size.inputs.sha -o
build/iprx/6_2_size.odb THREADS=8 SIGNOFF_THREADS=4 signoff-clocks
signoff-ports signoff-scan signoff-occ signoff-reset signoff-utilisation
signoff-sram-nets signoff-scan-hops signoff-clock-drift
signoff-gds-antenna handoff``. Release 2.0: ``make -k SIGNOFF_THREADS=4``
with the grade100- steps of the same names and grade100-handoff. Results:

===================================  ===============================  ===============================
Own step                             1.0                              2.0
===================================  ===============================  ===============================
Trees at ss, insertion / skew        rxclk 2.894 / 0.410 ns,          rxclk 2.950 / 0.452 ns,
                                     lclk 3.242 / 0.443 ns,           lclk 3.218 / 0.397 ns,
                                     cfg_clk 2.773 / 0.195 ns         cfg_clk 2.834 / 0.224 ns
Port hold at ff, fe / fill outputs   +0.096 / +0.165 ns               +0.119 / +0.150 ns
Scan shift, final netlist            16 of 16 chains                  16 of 16 chains
OCC / four-state reset               402 passed / 32 passed           402 passed / 32 passed
Utilisation (own)                    pass                             42.23%, pass
SRAM pin nets                        0 over                           0 of 915 over
Scan hops, placement and final       0 over                           0 over
GDS antenna                          0 over, 1 within 10%             0 over, 0 within 10%
Hand-off views and their checks      pass                             pass, and LEF equal to 1.0's
===================================  ===============================  ===============================

5. Open items
=============

* Release 2.1 keeps one slew miss after the in-place rounds:
  size_split_buf_size_2_0/A, 0.85 ns against 0.75 ns at ss, at the end of
  the long net from the hold buffer hold4392 (buf_16, x 473 um, y 811 um)
  to the split buffer in the north strip (x 524 um, y 1,129 um). A
  repeater on that net's crossing, or a fourth in-place round, was not
  tried in this session.
* Release 1.3's layout was not finished in the session (in-place rounds
  at 0 2 0 before their last round); it has no sign-off run and no own
  check.
* The sign-off command's antenna check reads the kit's cell LEF, in which
  the antenna diode has a gate area, and sees inside a macro only what its
  LEF states; the own GDS check stands in for it. No pending row could
  say so: the command takes a pending row only under a check that fails,
  and its antenna check passes these layouts.
* The own check counts neither via cut ratios nor li1, and leaves out
  islands under 20 um2 of side area.
* Release 2.0's shift hold at ff is +0.0011 ns (it was +0.002 ns on its
  layout of record).
* No clean-clone `make signoff` was run on these layouts; each own step
  ran by its make target on the development build, as listed above.
