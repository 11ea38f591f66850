.. ===========================================================================
.. speed_grade_release.rst    Speed grade 2.0: retimed RTL and layout
.. ===========================================================================

==================
Speed grade 2.0
==================

Release 2.0 is the 100 MHz speed grade with release 1.1's function. Its
RTL is release 1.1's with one module of its own, the deskew FIFO with a
registered head (specification, section 11.1). This record covers the
change, its checks and the first layout built from it with ``make
grade100-final`` at GRADE100_THREADS=8 in build/iprx_100, from commit
40b0c6b with the floorplan changes of commits ab2db0e and 37f47b3. The
first layout was not signed off: its detailed routing ended with violations
in one spot of the north strip (section 6). Sections 10 to 14 cover the
layout of record, built with the flow of commit 96ee7a1, which gives
``SIGNOFF PASS iprx-100`` (section 12), and the release run.

runs/speed_grade_release_paths.txt holds the slack by path class and the
twenty worst paths at placement, after the tree and on the global routes,
the worst paths into the CRC, the error counters and the FIFO heads, the
tree figures and hold at ff on the global routes (``make
grade100-release-excerpts``). runs/speed_grade_trial_paths.txt holds the
same reports of the trial on release 1.1's netlist.

1. FIFO read
============

In the trial, the twenty worst rxclk paths started at a deskew FIFO read
pointer and spent 3.1 to 3.3 ns in the read multiplexer. The grade's FIFO
loads an 18-bit head register from the entry at the next read pointer, or
from the write data when that cycle's write goes to the same entry, and
read_data is the register. The multiplexer now ends at a flop, and no
stage is added on the payload path.

The first form, ``head <= entry[read_pointer_next]``, was undone by
synthesis: Yosys folded the head into a registered read address of four
flops and put the multiplexer back behind them (a FIFO alone gave 6.24 ns
from the clock to read_data, against 5.46 ns for release 1.1's). The read
is therefore written as a case on the next pointer, and the netlist holds
the 72 head flops (4,564 flops against 4,492).

========================  =============  ============
Figure (synthesis)        Release 1.1    Grade
========================  =============  ============
Cells                     34,226         34,354
Flops                     4,492          4,564
Cell area                 243,232 um2    244,872 um2
One FIFO, clock to data   5.46 ns        0.67 ns
========================  =============  ============

``make grade100-fifo-proof`` proves by k-induction that read_data equals
release 1.1's in every cycle but the first of a reset, with equal initial
pointers and entries and read low in reset (PASS, basecase and induction).
``make grade100-fifo-proof-faults`` runs the proof on a copy without the
bypass and on one that loads the head at the present pointer, and both
fail.

2. Function
===========

The locked bench runs on the grade's sources (build/iprx_100/src, release
1.1's copy with the grade's FIFO, its design file at the grade's period).
The following table gives the results against release 1.1's.

===========================================  =================  ==================
Run                                          Release 1.1        Grade
===========================================  =================  ==================
signoff --only lock,design,bench (10.0 ns)   all pass           lock 3, design 14,
                                                                bench 18 of 18
Period matrix, 6 pairs x 12 runs             72 of 72           72 of 72
Restarts, 12 rounds                          pass               pass
Mutants, all / control                       28 of 30, 18 of 20 29 of 30, 18 of 20
Coverage, lines / branches                   98.46% / 96.90%    98.51% / 97.08%
===========================================  =================  ==================

The surviving mutants are at iprx_adapt.sv line 102 (a stuck sign bit) and
iprx_cfg_bridge.sv lines 72 and 113 (an inverted transfer), which also
survived in release 1.1. The bench is locked for this release, so they
stay as listed misses. The independent review of the change compared both
designs in every bench run and in directed and random cases and found no
difference outside the first cycle of a reset (design review, section 6,
G10 to G17).

3. Paths before and after
=========================

The following table gives the worst setup slack at ss in func, from
grade/grade_paths.tcl, for the trial (release 1.1's netlist) and the
grade.

=====================================  ============  ============
Path                                   Trial         Grade
=====================================  ============  ============
Worst rxclk path, placement            +0.681 ns     +1.212 ns
Worst rxclk path, after the tree       +0.546 ns     +1.285 ns
Worst path into the CRC, placement     +0.681 ns     +2.992 ns
Worst path into the error counters,    +0.976 ns     +3.453 ns
placement
Worst rxclk path, global routes        -0.045 ns     +0.057 ns
=====================================  ============  ============

The trial's worst path ran from ``u_deskew/g_lane[2].u_fifo/read_pointer[0]``
to ``u_parser/u_crc/crc[7]``. The grade's worst path is inside the lane's
adaptation unit (``g_lane[1].u_lane/data_q[1]`` to ``u_adapt/sign_sum[4]``
at placement, ``sign_sum[14]`` on the global routes), and the next ones run
from the configuration bridge into the phase loop's step registers. The
counter path has +3.453 ns at placement, so no register before CRC_ERRORS
is added (design review, G8).

4. Floorplan and trees
======================

Three faults of the trial were fixed in the grade's own stages.

* Channels. A nand3_4 of the fill had been legalised into the north
  mouth of the channel between banks 0 and 1. The base flow's channel
  step keeps every cell on a net that touches an SRAM, and the SRAMs'
  supply pins put VDD and VSS among those nets, so once the spare step
  connects the supplies it moves nothing (listed as a weakness of the base
  flow, which releases 1.0 to 1.2 keep). grade/channel_clear.tcl moves
  every cell but buffers, inverters and ties out of the channels and the
  rows within 8.16 um of their ends before detailed placement. The channel
  rule of flow/check_floorplan.py passes.
* Macro edges. The first global routes of the retimed netlist overflowed
  (26, then 35 gcells) in the gcell row that holds the macros' north edge,
  which keeps few tracks. The channel mouths' soft blockages push their
  cells sideways into the rows just above the macros, and their pins fall
  into that row. grade/macro_edge.tcl fills the two rows above each macro
  with 1,397 fixed decaps before global placement (a placement blockage
  took the taps out of their rows for the placement check). Global
  routing then had no overflow.
* lclk tree. The base tree adds root delay stages while the latest sink
  plus 1.25 stages stays under its placement target of 3.58 ns. The
  trial's lclk was 0.055 ns earlier than release 1.0's before that loop,
  so it took a third stage and ended 0.13 to 0.18 ns later (3.527 ns). The
  spare flops and spare cells were ruled out by rerunning the tree without
  them. grade/tree_trim.tcl takes stages off next to the root while the
  latest sink, spare flops counted, is past the insertion cap. In the
  grade's layout lclk came to 3.500 ns and no stage was taken off.

Tree figures at ss on placement estimates (flow/clock_report.tcl, spare
flops counted; the extracted figures of release 1.0 were about 0.2 ns
lower):

========  =====  =========  ========
Clock     Sinks  Insertion  Skew
========  =====  =========  ========
rxclk     3,555  3.059 ns   0.222 ns
lclk      673    3.500 ns   0.239 ns
cfg_clk   385    3.244 ns   0.204 ns
========  =====  =========  ========

5. Global route
===============

The global route had no overflow. Its repair met setup, and hold at ff on
the global routes is met in every mode (+0.112 ns worst, lclk in func and
scan_clk in shift). The fill outputs, which missed hold by 0.622 ns at ff after the
tree, were padded by the stage's hold repair as in the base flow.

6. Detailed route and ECO rounds
================================

Detailed routing (14 iterations, 35 min at 8 threads) ended with 324 violations
against 155 for release 1.0's own run, and 93% of its shorts and spacing
violations lay in one spot of the north strip, at x 480 to 600 um and
y 1,100 to 1,200 um. The nets there are the fill's index logic
(u_fill/_0722_, _0721_, _0833_, index_binary[7] and their neighbours).
The ECO stage's two repair rounds left no antenna, slew or capacitance
miss and rerouted the touched nets, but the violations stayed at about
200, and 64 remain in the final database (flow/7_finish.tcl's check):

================  =====  ==========================================
Type              Count  Where
================  =====  ==========================================
Short             33     met1 to met3, x 500 to 600, y 1,150 to 1,200
Metal spacing     23     mostly the same spot; 12 on li1 elsewhere
NS metal          8      li1, beside repeaters in the south half
================  =====  ==========================================

The spot is where the fill's index logic packs: cell area is 48% of the
box x 470 to 540, y 1,145 to 1,170 um, against 38% in release 1.0's
layout, and 30% against 25% over the wider box x 440 to 640, y 1,110 to
1,200 um. The decap rows of section 4 take the two rows just below this
spot, and the channel mouth west of it is a soft blockage, so the placer
packs the logic into the rows above. The fix belongs to placement (the
cluster spread, for example by padding the fill's index cells in global
placement or a density limit over the spot), followed by a new route.
It was not run in this session. The li1 markers elsewhere are single
pin-access cases beside buffers and flops, which release 1.0's ECO rounds
had cleared.

7. Sign-off command
===================

``signoff run signoff/iprx_100.toml -j 6`` on this layout, without
``--record`` and with its own --out folder, took 21 minutes and gave
``SIGNOFF FAIL iprx-100 (not signed off): 26 passed; failed: routing,
drc, lvs, record``. Every routing, DRC and LVS item that failed lies in
the spot of section 6 (40 router markers on met1 to met3, 12 of them
shorts, 11 DRC markers and 6 LVS shorts between u_fill nets). The record
check fails because signoff.csv has no row of the level yet, which only a
``--record`` run of a layout that passes can give.
runs/speed_grade_release_summary.txt holds the slack table, the verdict of
every check and the figures, and runs/speed_grade_release_routed_paths.txt
the worst setup and hold path of each mode and corner
(flow/run_excerpts.py). runs/speed_grade_layout.png is the picture of this
layout's GDS.

The following table gives the worst slack by mode and corner, with OCV
and uncertainty, from the sign-off command's timing on its own
extraction.

=======  ======  ===========  ==========
Mode     Corner  Setup        Hold
=======  ======  ===========  ==========
func     ss      +1.189 ns    +0.487 ns
func     tt      +2.648 ns    +0.185 ns
func     ff      +3.196 ns    +0.085 ns
capture  ss      +1.394 ns    +0.487 ns
capture  ff      +5.801 ns    +0.085 ns
shift    ss      +7.829 ns    +0.406 ns
shift    ff      +9.151 ns    +0.065 ns
=======  ======  ===========  ==========

TNS is 0 in every mode and corner. The worst setup path in func is the
fe_thresh output budget (thresh_code[11] to fe_thresh[47]), and in capture
the adaptation unit's sign sum. Other figures of the run: 43,083 placed
cells, 403,153 um2 of cell area, 47.05% utilisation as the command counts
it, 1,887,860 um of wire, power 107.10 mW in the bench workload at
10.000 ns (release 1.1: 97.62 mW at 12.121 ns), static IR drop 0.23%
(4.19 mV), payload 6.4 Gb/s. Power and IR drop take each SRAM at 3 mW
and every SRAM timing figure rests on the typical-only view, so they are
estimates.

8. Own checks
=============

The grade's own steps ran on this layout (grade/grade_signoff.mk, with the
flow's extraction build/iprx_100/spef):

========================  =======  =====================================================
Step                      Result   Figures
========================  =======  =====================================================
clocks (routed, ss)       pass     rxclk 2.859 ns / skew 0.389 ns (3,555 sinks), lclk
                                   3.383 / 0.420 ns (673), cfg_clk 2.815 / 0.256 ns (385);
                                   41 of 41 spare flops counted under their own clocks
ports (partners' trees)   pass     hold at ff: fe outputs +0.113 ns, fill outputs
                                   +0.158 ns; setup at ss: fe outputs +1.517 ns, fill
                                   outputs +1.631 ns
scan shift                pass     16 of 16 chains of the final netlist
OCC                       pass     rxclk 10,000 ps and lclk 15,151 ps, 200 of 200
                                   trigger phases each, 402 passed
reset (four-state)        pass     32 passed
utilisation               pass     42.23%, the macro row sets the core width
SRAM nets                 pass     0 of 915 nets over their bound
scan hops                 FAILED   3 hops over their bounds in chain 12, among them
                                   scan_in[12] to u_bridge_cfg_l/u_armed_sync/stage1
                                   (2,359 um against 1,800 um)
========================  =======  =====================================================

The clock drift report, the hand-off views with their checks and the LEF
comparison were not run on this layout, since it is not signed off.

9. Open items after the first layout
====================================

* The routing spot of section 6. Its fix is in placement: a second run
  with the fill's index cells between x 470 and 610 um spread over 440 to
  720 um ahead of detailed placement (grade/channel_clear.tcl,
  STRIP_SPREAD_UM="470 610 440 720", build/iprx_100_spread, same thread
  count) was started after this layout. Its global route had no overflow
  and +0.111 ns of setup at ss, and its detailed route ended with 155
  markers, all on met4 at the SRAM pin landings (y 700 to 1,000 um), as
  in release 1.0's own run before its ECO rounds and pin patch. The
  north-strip spot is clear there. Its ECO rounds, finish and sign-off
  had not run when this record was written.
* The scan hops of chain 12, whose stitching follows the new placement.
* The sign-off with ``--record``, the release run and the hand-off views,
  which wait for a clean routed layout.
* Test patterns of the grade (design review, G14).

10. Second layout
=================

The build folders of the earlier sessions were lost with the machine, so
every layout of this section was built anew. The second layout is built
with the flow of commit a4a26ff by ``make grade100-final`` at
GRADE100_THREADS=8 (now the grade's default, pinned since a run repeats
only at the same count) in a clean clone, the one of the release run
(section 13). It differs from the first in three steps:

* North strip spread. The fill's index cells between x 470 and 610 um are
  spread over 440 to 720 um before detailed placement
  (STRIP_SPREAD_UM="470 610 440 720", now the grade's default, commit
  d74570c).
* Reset synchronisers. The scan hops of chain 12 in the first layout had
  one cause: the grade's 72 head flops raise rxclk's share of the 16
  chains (flow/scan_stitch.tcl gives chains in proportion to the flops,
  largest remainder first), so rxclk took 13 chains and cfg_clk one,
  where release 1.0 had 12 and 2. cfg_clk's reset synchroniser lay
  1,132 um from the nearest cfg_clk flop and had had a chain of its own;
  in one chain it crossed the 300 um bound, and the chain's port hop went
  to a bridge synchroniser 2,359 um away. The lclk reset synchroniser lay
  907 um from the nearest lclk flop, across the macro row, over the lclk
  bound of 900 um. grade/sync_place.tcl (stage 3_2_syncs) places the
  cfg_clk pair beside the ring node's flops south of bank 1 and the lclk
  pair in the north strip above bank 3, FIRM, before global placement
  (SYNC_PLACES). The base stitch is unchanged, since releases 1.0 to 1.2
  rebuild with it. On the placed database every hop is then within its
  bound (longest flop hop 297.6 um, the lclk crossing 662 um).
* The tree trim, channel clearing and macro edge rows as in the first
  layout.

================  ========  ========  =======  ========  ==================================
Stage             WNS (ns)  TNS (ns)  Hold     Overflow  Markers
================  ========  ========  =======  ========  ==================================
Placement (ideal  +1.857    0         -        -         -
clocks)
Global route      -         -         -        0         -
Detailed route    -         -         -        -         153, all met4 at the SRAM pin
                                                         landings (91 spacing, 62 shorts)
ECO, 4 rounds     -         -         -        -         153; antenna nets 34, 4, 1, 1, 1
Macro pin patch   -         -         -        -         91 patches on 608 pins
Final             +0.965    0         +0.002   0         19 li1 markers in the flow's own
                                                         check (release 1.0: 30)
================  ========  ========  =======  ========  ==================================

The slack figures of the final row are the sign-off command's (worst over
the modes and corners at ss, tt and ff with OCV and uncertainty). The
north-strip spot of the first layout is gone. ``signoff run
signoff/iprx_100.toml`` on this layout (in the clone, ``--out
build/signoff-grade/iprx-100-record``) gave ``SIGNOFF FAIL`` on two items
only, routing, DRC and LVS passing:

* antenna: l_last_line[5] breaks the met1 side-area rule at the scan input
  of u_store/g_bank[0].read_data[11]_reg (ratio 811 against 400). The ECO
  rounds had found this net in rounds 2 to 4 and put seven diodes beside
  the gate without clearing it.
* electrical: the SRAM output u_store/g_bank[5].u_sram/u_macro/dout1[22]
  carries 27.92 fF at ss against the macro's limit of 27.56 fF. Its net
  runs 116 um, 90 um of it on met4 along the macro's east edge, to a buffer
  110 um north of the pin, and a diode that global routing's antenna repair
  put beside the buffer adds 0.98 fF. The flow's round check counted no
  capacitance miss on the same extraction (27.74 to 27.92 fF), which is
  listed as a weakness of flow/6_2_check.tcl.

11. Routing fix on the routed database
======================================

grade/route_fix.sh is a scripted stage (6_2_fix) between the repair rounds
and the macro pin patch. It checks the database as the rounds do
(flow/6_2_check.tcl), then:

* each scan input that still breaks the antenna rule gets a buf_8 of its
  own beside its flop. The long net then ends on a gate of 0.7425 um2
  against the scan input's 0.159 um2, and only the buffer's short net
  reaches the scan input. The buffer sits on a scan hop only.
* each SRAM output net over the macro's limit less 3% on the check's own
  extraction has its buffer moved beside the pin, where legalisation puts
  it in the channel's face strip, and its diodes taken off.

The touched nets (13, with the neighbours that legalisation moved) are
routed again after the router's pin access check, and the check runs once
more. On this layout: one scan input buffered, one buffer moved and one
diode taken off; the check after the fix counts 0 antenna nets, 0 slew and
0 capacitance misses. The stage takes about 10 minutes at eight threads.

12. Sign-off of the layout of record
====================================

``signoff run signoff/iprx_100.toml --record -j 4`` on the development
build (build/iprx_100, the second layout with the fix stage, flow of
commit 96ee7a1, own --out folder) took 20 minutes and gave:

.. code-block:: text

   SIGNOFF PASS iprx-100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its record row is in runs/signoff.csv (commit 96ee7a1).
runs/speed_grade_release_summary.txt holds the slack table, the verdict of
every check and the figures, runs/speed_grade_release_routed_paths.txt the
worst setup and hold path of each mode and corner, and
runs/speed_grade_layout.png the picture of the GDS (flow/gds_image.py).

=======  ======  ===========  ==========
Mode     Corner  Setup        Hold
=======  ======  ===========  ==========
func     ss      +0.965 ns    +0.452 ns
func     tt      +2.581 ns    +0.204 ns
func     ff      +3.148 ns    +0.098 ns
capture  ss      +1.580 ns    +0.452 ns
capture  tt      +5.221 ns    +0.204 ns
capture  ff      +5.815 ns    +0.098 ns
shift    ss      +7.830 ns    +0.032 ns
shift    tt      +8.805 ns    +0.046 ns
shift    ff      +9.150 ns    +0.002 ns
=======  ======  ===========  ==========

TNS is 0 in every mode and corner. The worst setup path is the fe_pi_code
output budget (g_lane[1] pi_code[2] to fe_pi_code[9], func at ss), and in
capture the configuration bridge into the phase loop's step register. The
worst hold is in shift at ff, +0.002 ns, from u_bridge_l_cfg/acknowledge
into the first stage of its synchroniser, a margin far thinner than the
first layout's +0.065 ns; it is listed. Other figures: 42,783 placed
cells, 402,118 um2 of cell area, 47.02% utilisation as the command counts
it, 1,887,126 um of wire, power 107.14 mW in the bench workload at
10.000 ns (release 1.1: 97.62 mW at 12.121 ns), static IR drop 0.23%
(4.19 mV), clock slew 124.8 ps at tt, payload 6.4 Gb/s. Power, IR drop
and every SRAM timing figure rest on the SRAM's typical-only view and are
estimates.

13. Release run
===============

The machine of this session started with empty build folders. One clean
clone beside the locked limits (build folder outside it) was made at
commit d74570c. Its releases 1.0 to 1.2 were built there from nothing
(1.0 to its final database, extraction and hand-off abstract, 1.1 and
1.2 by their ECO stages), at THREADS=8, while the grade was built beside
them. The clone was brought forward to a4a26ff before the grade's
layout, and to 96ee7a1 for the grade's fix stage; none of the inputs of
1.0 to 1.2 changed on the way, and the content stamps rebuilt nothing of
them.

``make signoff THREADS=8 SIGNOFF_THREADS=4`` at a4a26ff took 80 minutes:

.. code-block:: text

   SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS iprx-eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS iprx-eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL iprx-100 (not signed off): 28 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, levels, faults
   47 passed, 2 failed      (grade100-signoff-command, grade100-signoff-scan-hops)

Every step of releases 1.0, 1.1 and 1.2 passed. The grade's layout of
that commit is the second layout of section 10, without the fix stage.
At 96ee7a1 the grade's group of steps ran again in the same clone
(``make -k`` of the grade100-* steps with their own steps folder), which
built the fix stage, the patch and the finish, and then:

.. code-block:: text

   grade100-signoff-command:  SIGNOFF PASS iprx-100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   grade100-signoff-clocks:   rxclk 2.949 / 0.452 ns (3,555 sinks), lclk 3.217 / 0.395 ns (673),
                              cfg_clk 2.834 / 0.221 ns (385), every register and spare flop a sink of its clock
   grade100-signoff-ports:    hold at ff fe outputs +0.116 ns, fill outputs +0.148 ns;
                              setup at ss fe outputs +1.260 ns, fill outputs +1.614 ns
   grade100-signoff-scan:     16 passed, 0 failed
   grade100-signoff-occ:      402 passed, 0 failed
   grade100-signoff-reset:    32 passed, 0 failed
   grade100-signoff-utilisation: 42.23%, the macro row sets the core width
   grade100-signoff-sram-nets: 0 of 915 nets over their bound
   grade100-signoff-scan-hops: FAIL, 2 hops (section 14)
   grade100-signoff-clock-drift: rxclk drift -0.399 to -0.149 ns (spread 0.251), lclk -0.309 to
                              -0.074 ns (0.235), cfg_clk -0.514 to -0.468 ns (0.047)

``signoff run signoff/iprx_100.toml --release`` on the same build at
96ee7a1 (own --out folder, 20 minutes):

.. code-block:: text

   SIGNOFF PASS iprx-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record row was written by ``--record`` on the development build of
the same stage code (commit 96ee7a1, GRADE100_THREADS=8), whose routed
layout is the clone's: the clone's own sign-off step compared its figures
with that row and passed.

14. Open items
==============

* Scan hops, two over the project's own bounds on the routed layout:

  - chain 2 (lclk): u_fill/overruns[4] to u_bridge_l_cfg/held[25], 1,330 um
    through the repeaters of the functional net l_overruns[4], which
    global routing took round bank 0 through the west gap (662 um direct,
    bound 900 um);
  - chain 12 (rxclk): u_store/write_data[1][63] to
    u_deskew/g_lane[2].u_fifo/entry[3][8], 297.6 um at placement and
    300.5 um after the hold repair's legalisations (bound 300 um).

  Three approaches were tried: the base stitch (three hops over in the
  first layout); the reset synchronisers placed by their domains (section
  10; every hop within its bound at placement, these two on the routed
  layout); and an order step after stitching that keeps each chain's
  flops and ends, takes a margin of 20 um off each bound and measures a
  hop across the macro row through the row's nearest gap. The third was
  run on the placed database only: it shortened chain 12's hop to 290 um
  but took chain 2's crossing as 852 um, within bound, since the router's
  choice of the west gap is not known at placement, so it was not
  carried to routing. A fix needs the crossing placed where its net can
  take a channel, or chains split so that the bridge's lclk flops need no
  crossing, which the base stitch's shares do not give the grade. Scan
  shift passes in simulation on every chain, and shift timing is met.
* Shift hold at ff is +0.002 ns (u_bridge_l_cfg/acknowledge to its
  synchroniser's first stage), far thinner than the first layout's
  +0.065 ns.
* flow/6_2_check.tcl counted no capacitance miss on the SRAM pin that the
  sign-off found over its limit on the same extraction; the grade's fix
  stage checks the SRAM outputs itself. The base flow is kept for 1.0 to
  1.2.
* Test patterns of the grade (design review, G14).
