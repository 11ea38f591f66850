.. ===========================================================================
.. fixed_releases.rst    Releases 1.3 and 2.1: reader and ring node fixes
.. ===========================================================================

=======================
Releases 1.3 and 2.1
=======================

Releases 1.3 (rxclk 82.5 MHz) and 2.1 (100 MHz) take releases 1.1 and 2.0
and fix three faults of the ring node and the line reader, each in its
RTL and each with a new layout on the speed grade's flow. The RTL and
bench changes are the patches fix/fix_rtl.patch (commit e72c810) and
fix/fix_tb.patch (commits a4f3d3a and e0ea298). Both layouts were made
with ``make r13-final`` and ``make r21-final`` at 7 threads each, side by
side, in build/iprx_13 and build/iprx_100_21.

1. Faults and causes
====================

* Ring node, first cycle after cfg_rst_n. The node's reset comes through
  the two-flop synchroniser u_reset_cfg, so it leaves reset two cfg_clk
  edges after the pin. A frame that rose in the first cycle after the
  release had its bit 0 captured while the node was still in reset, and
  the node parsed the packet from bit 1. A read of LOOP sent there came
  back as 31 bits reading 0x0010c042 (a read of CONTROL), and a write was
  lost. A frame already high at the release was taken from its middle.
* Reader after an lclk stop (erratum E2 of releases 1.0 to 2.0). The
  reader ends a line only when the agreed index is three lines past it,
  and after a stop the agreed index needs four lclk rises to catch up.
  The reads issued in those rises, and the read issued before the stop,
  which the macro completes after it, all reached fill_data. A stop of
  4.6 line times just after the read of word 54 let a complete 57-word
  line leave with words 55 and 56 of line B+4.
* Reader idle at d = 2 (erratum E1). An idle reader that found the index
  two lines ahead counted both lines lost, although the writer refills a
  slot only when the index reaches three lines past it.

2. Fixes
========

The ring node registers ring_frame_in and ring_data_in without reset, as
the first of its eight stages, one edge ahead of the node's own release.
A frame is taken only if it rose after a low cycle, so a frame that is
high at the release is dropped whole.

The E2 fix needs every word to be judged against an index sampled after
its read. The macro reads at lclk's falling edge and the capture register
takes the data at the next rising edge, so a sample taken at that rising
edge leaves the synchroniser's second flop only one rise later, too late
for the fill register of release 1.1's pipeline. The macros therefore take
the next read address at the edge that issues it (one cycle earlier), and
a hold register follows each bank's capture register. The fill register
takes rd_data at the same edge as before, so every cycle count is kept.
A word whose sample is three or more lines past its line is dropped with
every read behind it, one overrun is counted, the base moves to the
sampled index, and the reader waits two cycles for the agreed index.

For E1 an idle reader at d = 1 or d = 2 reads the line at the base, and
3 <= d <= 127 counts the loss.

Synthesis at LANES = 4 (1_synth_summary.txt of each build):

=====================  ========  =======  ==================
Netlist                Cells     Flops    Cell area (um2)
=====================  ========  =======  ==================
Release 1.0            34,164    4,492    242,111
Release 1.3            34,612    4,767    248,349
Release 2.1            34,847    4,839    250,787
=====================  ========  =======  ==================

3. Tests
========

The bench patch adds three runs written from the required behaviour:
ring_first (a read, writes and a packet for another node sent in the first
cycle after the release, and frames already high at the release),
stop_tail (46 stops, lclk high and low, from the descriptor and words 0,
19, 35, 54, 55 and 56, for 3.5 to 8.9 line times, in both scan orders;
every strobed word is compared with its line) and idle_stop (17 stops from
idle over two index steps). lclkstop tests the new limit, found by a sweep
of 56 to 70 rises between the steps of lines B and B+2: 63 rises lose
nothing and 62 end line B after 56 words, in mid-line and from idle, at
82.5/66 and 100/66 MHz. That is 2T - 63 Pl, 4.597 us at 82.5 MHz and 3.625
us at 100 MHz (releases 1.0 to 2.0: 2T - 59 Pl in mid-line, T - 2 Pl from
idle).

The sign-off bench takes at most twelve runs (its design check failed on
fifteen), so in the design files the ring run ends with ring_first's cases
and the lclkstop run begins with those of idle_stop and stop_tail.

=====================================================  ==============================
Run (commit e0ea298)                                   Result
=====================================================  ==============================
``make fix-faults``: each new run on release 1.1's     6 of 6: every run fails on
RTL and on the fixed RTL, at 12.121/15.151 and         1.1's RTL with its expected
10.0/15.151 ns                                         message and passes when fixed
``make fix-bench`` (twelve runs, three new, restarts)  16 of 16 passed
``make fix-bench-periods`` (six period pairs)          90 of 90 passed
=====================================================  ==============================

What the runs on release 1.1's RTL showed: ring_first read 31 bits from
cycle 9 reading 0x10c042, and the cut frame wrote LOOP = 0x0059;
stop_tail saw a 57-word burst whose words differ from line B from word 53
on (lclk stopped high) or word 54 on (low); idle_stop saw neither line
leave and one overrun per stop.

Weaknesses found and left open:

* Under the bench's synchroniser jitter model (``--sync-jitter``, seeds 5
  and 7) stop_tail fails on the fixed RTL: one word of line B+4 leaves
  (line 132 at 152.767 us left 20 words, word 19 being line 136's), and
  one stop counts a second overrun. The model holds back, by one cycle, an
  index change that settled during the stop; a stopped flop samples such a
  value cleanly at its first edge. The fixed reader has no spare cycle
  after a restart, so a synchroniser that took a second cycle to resolve
  a value that changed during the stop would let one word through. Not run
  in CI.
* After a stop, the reader resynchronises to the newest index, so lines
  published during the stop are skipped even where their slots were not
  written again (B+2 to B+4 after 4.6 line times), and a stall just over
  the limit ends line B a line before its slot is refilled. This is the
  specification's overrun rule and is counted in OVERRUNS.
* The macro model reports a read of an address that is being written
  during some long stops. The word check drops such a word.
* stop_tail's stops are set in line times, so at 100 MHz the stop of 4.6
  line times lasts 10.5 us. The rxclk and lclk phase is the bench's and is
  not swept.

4. Layout runs
==============

Both releases run the speed grade's stages (README, section "Flow") at
their own period, release 1.3 with release 1.1's deskew FIFO. Three runs
stopped before the layouts of record:

* Release 1.3's first clock tree stopped: an lclk trunk of 2,218 um to a
  hub at 3404,593 got one repeater, whose even share of the line fell on
  bank 5 (``trunk: repeater 1 of u_occ_l_trunk_5 would lie on
  u_store/g_bank[5].u_sram/u_macro``). The clock tree stage now moves
  such a repeater to the middle of the channel beside the macro (commit
  d5aea9f); it went to 2657.2,880.3. Layouts without the case are
  unchanged.
* Both first global routes ran 70 rounds without clearing their overflow
  and were stopped. The 256 hold registers were not among the north
  strip's cells, so global placement left them south of the macro row
  (median y 609 um, against 1,148 um for the capture registers and 1,189
  um for the fill registers), and 512 read data nets crossed the channels
  twice. The releases' NORTH_STRIP_CELLS take them in (commit 1e733f7).
  The next global routes cleared their overflow in 9 (1.3) and 7 (2.1)
  extra rounds.
* Release 2.1's repair rounds left three gates at 1.02 ns slew at ss
  (limit 0.75 ns), all on net1559, driven by buf_16 gain1576 in the channel
  west of bank 1. The buffer fed three north-strip gates beside the flop
  that drives it (u_fill/overruns[10]_reg) and a bridge gate 550 um south.
  The routing fix stage now moves such gates to the buffer's input net
  (commit 52e80c9), and release 2.1's fix stage ran again from its repair
  rounds: ``route_fix: antenna nets, slew and capacitance misses after the
  fix: 0 0 0``. Release 1.3's fix stage found no slew miss before the fix
  and edited nothing (0 nets routed again), so the rule leaves it as it
  was built with the flow of commit 1e733f7.
* The sign-off of release 2.1's layout after that (``signoff run
  signoff/iprx_100_21.toml --record``) failed on slack alone: shift hold
  at ff on two index synchroniser inputs, -0.060 ns at
  u_fill/u_index_sync/stage1[2]_reg/D and -0.039 ns at stage1[6] (-0.005
  ns at tt), where scan_clk reaches the lclk flop through the lclk OCC's
  test branch 0.63 ns after the rxclk flop. The routing fix stage takes a
  list of such pins per release (FIX_HOLD_PINS, release 2.1's in
  fix/fix.mk) and puts two clkbuf_1 in series before each (commit
  c860e73); the functional path is a crossing with a bound of one
  lclk period and its hold is not timed in func.
* The sign-off of release 2.1's layout with those buffers failed on its
  netlist (section 5): the stage gave each buffer and its output net one
  name. The stage names the nets route_fix_hold_net_* (commit 568c133).
  Its first rebuild was stopped in the fix stage's detailed route, as the
  scan rules below were written into the same stage.
* Scan hops (own bounds 300 um, lclk 900 um; measured pin to pin along
  the nets, buffers passed counting zero). The stitch orders each chain on
  straight distances, which cross the macro row as if it were not there.
  Over their bounds were, in 1.3, chain 2's hop from
  u_store/g_bank[0].held_data[30] (354, 1,113 um) to
  u_bridge_l_cfg/held[23] (344, 506 um), 1,241.5 um through three repair
  buffers (buf_12) that legalisation had put in the channel west of bank 0
  and that drive the hop alone; chain 2's hop from the bridge synchroniser
  u_bridge_cfg_l/u_up_sync/stage2 (595, 492 um) to u_fill/fill_data[41]
  (702, 1,189 um), 1,050.6 um, where no path through a channel is shorter
  than about 1,050 um; and chain 5's hop from the reset synchroniser
  u_reset_cfg/stage2 to a bridge flop 305.3 um away. In 2.1 chain 2's hop
  from u_bridge_l_cfg/held[26] to held_data[30] took 1,249.5 um through
  three such buffers. The routing fix stage now takes, per release, scan
  flops to move in their chain (FIX_SCAN_MOVES: three scan inputs are
  reconnected among existing flops) and crossing hops to detour
  (FIX_SCAN_DETOURS: the hop's buffers go into the face strip of the
  channel with the shortest path). It traces every chain on the database
  before and after its edits and writes the order that it finds to
  scan_chains_final.order, which the scan shift simulation and the final
  layout's hop check read. Release 1.3 moves u_fill/fill_data[32] behind
  the synchroniser (its hop then runs over the repair buffer already in
  the channel between banks 0 and 1) and u_bridge_cfg_rx/bring_up_step[0]
  behind the reset synchroniser (237 um from it by cell origin), and
  detours the first hop; release 2.1 detours its hop. Four attempts, each
  from the fix stage (6_2_fix) on, the counts being those that the stage
  prints for antenna nets, slew and capacitance misses after its route:

  =====================================================  ==========  ==========
  Attempt                                                1.3         2.1
  =====================================================  ==========  ==========
  1. buffers spread over the face strip, routed with     1 0 0       0 7 0
     the functional edits
  2. buffer nearest each end beside the channel's        1 24 1      1 18 1
     mouths, the middle one removed; a moved scan input
     over 300 um from its driver gets a buf_8
  3. as 1, each buffer in the free row nearest its       0 0 0       0 7 0
     share of the strip, and the buf_8 of attempt 2
  4. as 3, the scan edits globally routed after the      0 0 0       0 0 0
     functional ones (layout of record, commit b6aa9e2)
  =====================================================  ==========  ==========

  In attempt 1 the antenna net of 1.3 was the moved hop, 417 um from the
  repair buffer to u_fill/fill_data[32]/SCD (met1 side-area ratio 489
  against 400), which the buf_8 of attempt 2 ends. The slew misses of 2.1
  were the crossing net l_overruns[10], whose wire went from 229 um to
  468 um (0.85 ns at ss against 0.75 ns), and the input of an index
  synchroniser's hold buffer (1.01 ns): the detour's net took tracks in
  the channel between banks 0 and 1, through which both cross, as the
  incremental global route routed every touched net at once. In attempt 2
  the buffers beside the north mouth pushed the fill's index logic aside
  (73 nets routed again in 2.1, 45 in 1.3), and its nets missed slew by up
  to 4.7 ns. Attempt 3 found the face strip's rows closed by the row end
  caps at first (``no free row``); the search now moves a cell clear of a
  fixed cell in its row. The hops on the final layouts of attempt 4: 1.3
  chain 2, 839.5 um (stage2 to fill_data[32], through the channel buffer
  and the buf_8) and 810.3 um (the detour); chain 5's longest flop hop
  294.7 um; 2.1 chain 2, 820.6 um. 0 hops over their bound in either.
* The stamp of the fix stage named FIX_HOLD_PINS as a setting, which only
  release 2.1 set, so the stage stopped for 1.3 (and would have for 2.0):
  ``stamp: setting FIX_HOLD_PINS is not set``. The stage's three lists now
  default to empty.

5. Sign-off and own checks
==========================

Layouts of record: both releases built with the flow of commit b6aa9e2
(attempt 4 of section 4), signed off on the development build::

    signoff run signoff/iprx_13.toml --record -j 6:
    SIGNOFF PASS iprx-13: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/iprx_100_21.toml --record -j 7:
    SIGNOFF PASS iprx-100-21: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/iprx_100_21.toml --release -j 6 (same build):
    SIGNOFF PASS iprx-100-21: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/iprx_13.toml --release -j 7 (same build):
    SIGNOFF PASS iprx-13: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup at ss (func / capture / shift): 1.3 +1.151 / +1.818 / +9.953 ns,
2.1 +1.085 / +1.290 / +7.830 ns. Hold at ff: 1.3 +0.085 / +0.085 /
+0.027 ns, 2.1 +0.087 / +0.087 / +0.0008 ns; the shift hold of 2.1 is
u_bridge_cfg_l/held into dst_data, +0.001 ns before the scan edits. TNS 0
in every mode and corner. Power 98.78 mW (1.3) and 108.20 mW (2.1) on the
bench workload, estimates. runs/release_1_3_summary.txt and
runs/release_2_1_summary.txt (flow/run_excerpts.py) hold every check's
verdict and the worst setup and hold per mode and corner, and
runs/release_1_3_paths.txt and runs/release_2_1_paths.txt those paths.

Every own step passed on both builds (``make -k r13-signoff-*`` and ``make
-k r21-signoff-*`` at 4 threads each, both exiting 0;
runs/release_1_3_own_checks.txt and runs/release_2_1_own_checks.txt hold
their lines): clocks (1.3: rxclk 2.866 ns insertion and 0.423 ns skew,
lclk 3.216 and 0.391 ns, cfg_clk 0.245 ns skew; 2.1: 2.916 / 0.420,
3.254 / 0.433, 0.244 ns), port timing against the partners' trees (fe
outputs hold +0.116 and +0.094 ns, fill outputs +0.189 and +0.147 ns),
scan shift 16 of 16 chains on the final order, OCC 402 passed, four-state
reset 32 passed, utilisation 42.31% and 42.37%, SRAM pin nets 0 over,
scan hops 0 over on the final layouts, clock drift, the hand-off views
and their checks (20 passed) and the LEF compared with release 1.1's (die
and every pin equal; antenna areas of 22 and 23 input pins differ). When
the ECO stages of 1.1 and 1.2 left ``make signoff``, the comparison turned
to release 1.0's abstract, whose die and pins 1.1 keeps; ``make
r13-signoff-lef`` and ``make r21-signoff-lef`` pass against it (die and
every pin equal), and ``make r13-lef-test`` fails the moved pin.
Release 1.3's placement check on the stitch's order still reports the
305.3 um hop that its move mends, and is reported only (README, section
"Release notes"). The hop check was seen to fail on a bad input:
run on 1.3's final layout with the stitch's order in place of the final
one, it stops with ``scan_hops: FAIL u_fill/fill_data\[41\]_reg/SCD is fed
from u_fill/fill_data\[32\]_reg, chain order gives
u_bridge_cfg_l/u_up_sync/stage2_reg``. runs/release_1_3_layout.png and
runs/release_2_1_layout.png are the routed layouts.

Earlier layouts
---------------

Release 1.3 (layout of the flow of commit 1e733f7)::

    signoff run signoff/iprx_13.toml --record -j 4:
    SIGNOFF PASS iprx-13: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/iprx_13.toml --release -j 3 (same build):
    SIGNOFF PASS iprx-13: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own steps (``make r13-signoff-*``) passed but the scan hop check: clocks
(rxclk 2.866 ns insertion and 0.423 ns skew, lclk 3.216 and 0.392 ns,
cfg_clk 0.245 ns skew), port hold against the partners' trees (fe outputs
+0.116 ns, fill outputs +0.188 ns), scan shift 16 of 16 chains, OCC 402
passed, four-state reset 32 passed, utilisation 42.31%, SRAM pin nets 0
over, clock drift, the hand-off views and their checks (20 passed), and
the LEF compared with release 1.1's (die and every pin equal, antenna
areas of input pins differ). The layout of record above replaces it; its
scan hops are those of section 4 (three over), and its summary and
picture were those files' contents at commit 568c133.

Release 2.1, layout of the flow of commit c860e73 (the fix stage with
the slew rule and the two hold pins)::

    signoff run signoff/iprx_100_21.toml --record -j 10:
    SIGNOFF FAIL iprx-100-21 (not signed off): 21 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, parasitics; not applicable: frozen, rebuilt, levels,
    faults, record
    error run: yosys exited with 1: .../layout/final.v:99139: ERROR: Cannot add cell
    `\route_fix_hold_0_0' because a signal with the same name was already created
    fail ss_100C_1v60: 2 of 42411 loaded nets have no or partial parasitics
    (unrouted or open?): route_fix_hold_0_0, route_fix_hold_0_1

The fix stage named each hold buffer and its output net alike, which
Yosys refuses on the written netlist and which cost two nets their
parasitics; LVS passed, so the nets are connected. Routing, DRC, LVS,
antenna, electrical, slack (setup +1.085 ns, hold at ff +0.087 / +0.087
/ +0.001 ns in func / capture / shift), clocks, bench, coverage and
mutants (29 of 30, 18 of 20) passed. The stage now names the nets
route_fix_hold_net_*, and its record row was taken out of
runs/signoff.csv; the layout of record above is the rebuild. The run
before it (flow of 52e80c9) failed on slack alone, the shift hold of
section 4.

Its own steps (``make r21-signoff-*``) on that layout passed but the scan hop
check: clocks (rxclk 2.916 / 0.420 ns, lclk 3.254 / 0.433 ns, cfg_clk
skew 0.244 ns), port hold (fe outputs +0.094 ns, fill outputs +0.147
ns), scan shift 16 of 16, OCC 402 passed, reset 32 passed, utilisation
42.37%, SRAM pin nets 0 over, clock drift, hand-off views and their
checks, and the LEF compared with release 1.1's (die and every pin
equal). Its one scan hop over the bound is that of section 4.

Clean-clone CI (``.ci/run`` in a fresh clone with an empty HOME, side by
side, about 44 minutes each): 12 of 12 steps passed at commit f11b994,
ci-eco1 and ci-eco2 among them, and 10 of 10 at commit ac45d68, from which
those two steps are outside CI.

6. Open items
=============

* Shift hold at ff is +0.027 ns in 1.3 and +0.0008 ns in 2.1 (a bridge's
  held data into its destination register, and dst_armed into its
  synchroniser): positive, with almost no margin.
* No clean-clone ``make signoff`` was run for the fixed releases; the
  clean-clone CI run builds each through placement. Release 2.0 was not
  built again with the present routing fix stage, which lists nothing
  for it.
* The weaknesses of section 3.
