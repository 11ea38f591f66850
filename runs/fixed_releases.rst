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
