.. ===========================================================================
.. bench_periods.rst    Testbench at any rxclk and lclk period
.. ===========================================================================

======================================
Testbench at any rxclk and lclk period
======================================

The testbench now takes lclk's period from ``+lclk_period_ns`` (15.151 ns
by default) as well as rxclk's from ``+period_ns``. Every time that
depends on either clock is derived from the periods the simulator applies,
which it rounds to 1 ps per half period (12.122 ns and 15.152 ns at the
base grade). The lclkstop run now tests each of the reader's three stall
limits with one stop just inside and one just outside the limit, and
predicts which lines are lost and how many overruns are counted.

1. Failures of the unchanged bench
==================================

The unchanged bench was run at eight rxclk periods with lclk at 15.151 ns.
Besides the lclkstop and map failures, the config run failed at 11.111 ns and
10.526 ns. Every failure is listed below with its cause.

=========================  ==========  ===================================  ======
Period (ns)                Run         Cause                                Wrong
=========================  ==========  ===================================  ======
11.111, 10.8               lclkstop    9,000 ns stall is 3.54 line times,   bench,
                                       so words of line B+4 reach the bus   see E2
10.526, 10.3, 10.0, 9.5    lclkstop    4.0 us stall is over 2T - 59 Pl      bench
10.0, 9.5                  map         lines 4.29 us apart, a ring write    bench
                                       takes 4.2 us, so the wait went
                                       negative
11.111, 10.526             config      tracking judged after Ki is set to   bench
                                       0, the integral holds at +36
=========================  ==========  ===================================  ======

At 10.526 ns the mid-line limit is 3.927 us, so the 4.0 us stop ended the
line being read after 51 words and lost the next two lines. That is the
design's limit, not an error. The old run also waited a fixed 9,000 ns for
its "more than three line times" stop. At 11.111 ns that is 3.54 line
times, and a probe run showed that words 44 and 45 of the 46-word burst of
line 107 were words 44 and 45 of line 10B. The same stop of 3.54 line times
at 12.121 ns gives the same two words, so this effect is independent of the
period. It is listed as E2 in section 3. The run now stops for 3.24 line
times at every period, as it did at 12.121 ns.

In config a probe showed that lane 1's integral was 36 when the LOOP write
set Ki to 0. The specification keeps the integral when Ki is 0
(*IPRX receiver core: specification*, section 4.2), so the code drifts by
0.56 codes a cycle, which Kp 8 cannot correct on random data. Tracking is
now judged only up to that write.

The adapt run did not fail, but its sweep of adapt_enable over the
adaptation word depended on the period. The pairs of writes were 66
cfg_clk cycles apart, meant as 544.5 rxclk cycles. At the applied 12.122 ns
that is 544.46 cycles, which left a gap of 1.60 cycles in the word. At
10.0 ns it is 660 cycles, so only 4 of the 16 cycles were reached. The
spacing is now the first from 66 cycles up that leaves no gap of a cycle
(68 at 12.121 ns, 67 at 11.111 and 9.0 ns). At 10.0 ns, 100 ns is exactly
10 rxclk cycles and no spacing reaches the odd cycles. The second half of
the pairs therefore follows an rxclk reset released on another cycle. The
run fails if the recorded falls leave a gap.

2. Stall limits
===============

The limits follow from the reader in the latch fill (iprx_latch_fill.sv).

* Lines 87 to 116. The Gray index passes two flops and is accepted when
  two samples agree, so a step is agreed at the 4th lclk rise.
* Lines 125 to 136 and 169 to 182. A line read from idle issues its
  descriptor at the 5th rise and its last read at the 62nd. Its first word
  is on the bus at the 9th rise. Chained at the last issue with d = 2, a
  line takes 58 rises.
* Lines 128 to 130 and 163 to 164. While the reader is reading it ends the
  line at d >= 3 and counts an overrun. While it is idle it counts an
  overrun for 2 <= d <= 127 and takes B = I. From 128 on it takes B = I
  and counts nothing.
* Lines 368 to 380 of iprx_line_writer.sv. The 8-bit count steps two
  cycles after the descriptor of a good line and is published as Gray.

The bench measured 12.5 rxclk cycles from the last word of a line at the
transmitter to the index step, with lclkstop's lane delays. Every line
that a check relies on must reach the fill bus at the 9th rise after that
step, or the run fails.

Let T = 229 Prx be the line time at full rate and Pl the lclk period. A
stall S is the gap between two lclk rises less one period.

======================  ==============================  =====================================
Limit                   Formula                         Rule from the RTL
======================  ==============================  =====================================
No loss, mid-line       S <= 2T - 59 Pl                 B read to its end only if lclk rises
                                                        59 times between the steps of B and
                                                        B+2, lost for any phase above
                                                        2T - 58 Pl
No loss, from idle      S <= T - 2 Pl                   two rises must sample B before B+1
                                                        arrives, or both steps are agreed at
                                                        once and both lines are lost
Lowest average lclk     58 / T, or at most T - 58 Pl    58 rises a line back to back; with n
                        stopped in each line time       < 58 a line time the reader ends
                                                        line (2n - 58) / (58 - n) of the run
                                                        (56 for n = 57)
Loss counted            S < 127 T - 2 Pl                steps over a stall from idle: 2 to
                                                        127 counted as one overrun, 128 to
                                                        255 not counted
======================  ==============================  =====================================

The values at the five period pairs are given below, from nominal
periods. The bench prints the same figures from the applied periods,
which differ by less than 0.1%.

=============  ========  ==========  ==========  ===========  ============  ===========
rxclk/lclk     T (us)    Mid-line    From idle   Lowest       Stopped a     Counted
(ns)                     (us)        (us)        (MHz)        line (us)     (us)
=============  ========  ==========  ==========  ===========  ============  ===========
12.121/15.151  2.776     4.658       2.745       20.90        1.897         352.5
10.0/15.151    2.290     3.686       2.260       25.33        1.411         290.8
9.0/15.151     2.061     3.228       2.031       28.14        1.182         261.7
12.121/12.5    2.776     4.814       2.751       20.90        2.051         352.5
10.0/12.5      2.290     3.842       2.265       25.33        1.565         290.8
=============  ========  ==========  ==========  ===========  ============  ===========

The estimate of 2T less one line read holds for a stall in mid-line, where
2T - 59 Pl is 4.658 us at the base grade and 3.686 us at 100 MHz. The
average limit is lower than estimated, at 20.90 MHz for the base grade and 25.33 MHz at
100 MHz, against the 25 MHz that the integration notes give for the base
grade. The 127 line times of the notes agree with 127 T - 2 Pl.

Each limit is tested in lclkstop with one stop on each side of it. The
mid-line stops give 60 and 58 rises between the steps. The stops from idle
give 2 and 1 rises before the next step. The paced lclk gives 59 and 57
rises in each line time for 62 lines, and the long stops from idle cover
127 and 128 steps. With the bench's synchroniser jitter model
(``+sync_jitter``, which ``--sync-jitter`` now adds) each margin grows by
one rise, and the paced run allows the line it ends to move by one.

3. Design errata
================

E1. A stall that starts while the reader is idle loses two lines when it
covers two index steps. The reader agrees on both steps at once and takes
d = 2 as lost lines, as the table of *IPRX receiver core:
specification*, section 4.8 prescribes, although both lines are still
intact in the store. The no-loss limit is therefore T - 2 Pl (2.745 us at
the base grade, 2.260 us at 100 MHz), not the 4.5 us of the same section
and of *IPRX receiver core: integration notes*, section 3.1. At
12.121/15.151 ns the stop "from idle over the limit" lasted 2.765 us,
which lost lines 112 and 113 and counted one overrun. The run checks this
behaviour, so either the documents or the design must change.

E2. After a mid-line stall of more than about 3.5 line times, the
restarted reader reads the slot of line B for two more cycles before it
agrees on the new index. By then the writer is filling that slot with line
B+4, so two words of B+4 leave within line B's burst before the line is
ended as an overrun. At 12.121 ns a stop of 3.54 line times gave words 44
and 45 of line 10B inside the 46-word burst of line 107. The channel array
must drop every line of fewer than 57 words. ``tb/test_bench_faults.sh``
keeps this as a listed miss: ``+test=lclkstop +long_stall_lines=3.54``
must fail at 12.121 and 10.0 ns, with "fill line of 46 words matches no
line sent" and "fill line of 50 words matches no line sent".

4. Runs across periods
======================

``make bench-periods`` builds the bench once and makes every run of
design.json at each period pair, 72 runs at ``-j 4`` in 78 s. The results
are given below.

=============  ======  =============
rxclk/lclk     Runs    Result
=============  ======  =============
12.121/15.151  12      12 passed
11.111/15.151  12      12 passed
10.0/15.151    12      12 passed
9.0/15.151     12      12 passed
12.121/12.5    12      12 passed
10.0/12.5      12      12 passed
=============  ======  =============

The same bench passed the restarts run of 12 rounds and, with the jitter
model, the four restarts seeds, workload, resets and config, and lclkstop
at seeds 1 to 8.

5. Faulty copies
================

``make bench-faults`` runs tb/test_bench_faults.sh. The results are given
below. A copy with no fault made the script fail, with 0 passed, 2 failed.

==============  =========================================  ==============================  ===========
Copy            Change                                     Failed check                    Result
==============  =========================================  ==============================  ===========
overrun_twice   overrun count steps by 2                   OVERRUNS after mid-line stops   both fail
early_end       line ended at d >= 2                       mid-line stop under the limit   both fail
no_chain        no back-to-back read                       lclk paced below the average    both fail
alias_64        lines lost counted only up to d = 63       OVERRUNS after 127 steps        both fail
fixed_toggles   write pairs 66 cycles apart (bench)        adaptation word gap             both fail
fixed_gap       200 idle words after each line (bench)     mapping write starts late       10.0 only
late_words      the design, 3.54 line times (E2)           matches no line sent            both fail
==============  =========================================  ==============================  ===========

The fixed gap of 200 words is the derived gap at 12.121 ns, so that copy
must pass there.

6. Checks and run time
======================

The workload log at 12.121/15.151 ns is identical to the old one, apart
from the simulator's wall time lines, and the figures are unchanged
(payload 64 bits per rxclk, 57 fill cycles per line, PI latency 5). Only
lclkstop, adapt and resets changed their logs at the base grade. The
number of checks in each run at the base grade, before and after, is given
below. "Lines" counts the lines that left on the fill bus. "Ended" counts
those ended early and "Registers" counts register checks.

========  ============  ============  ============  =================
Run       Lines         Ended         Registers     Lost lines judged
========  ============  ============  ============  =================
workload  16 / 16       0 / 0         7 / 7         0 / 0
map       14 / 14       0 / 0         2 / 2         0 / 0
decode    4 / 4         0 / 0         2 / 2         0 / 0
piloop    0 / 0         0 / 0         1 / 1         0 / 0
resets    38 / 38       2 / 2         14 / 14       0 / 0
config    8 / 8         0 / 0         16 / 16       4 / 4
deskew    10 / 10       0 / 0         5 / 5         0 / 0
lclkstop  13 / 166      1 / 3         1 / 7         11 / 272
crc       7 / 7         0 / 0         8 / 8         0 / 0
ring      0 / 0         0 / 0         76 / 76       0 / 0
adapt     0 / 0         0 / 0         0 / 0         0 / 0
capture   1 / 1         0 / 0         0 / 0         0 / 0
========  ============  ============  ============  =================

Sign-off's twelve runs took 2.05 s of simulation before and 3.17 s after,
of which lclkstop took 1.25 s. With bench_sim.py's -O0 build they took
14.5 s before and 22.3 s after.

7. Sign-off
===========

``signoff run signoff/iprx.toml --only design,bench,coverage,mutants -j 4``
was run before and after the change. The results are given below.

==================  ===================  ===================
Figure              Before               After
==================  ===================  ===================
bench               18 of 18, PASS       18 of 18, PASS
lines               98.46% (767 of 779)  98.46% (767 of 779)
branches            96.90% (313 of 323)  96.90% (313 of 323)
mutants, all        28 of 30             28 of 30
mutants, control    18 of 20             18 of 20
==================  ===================  ===================

The survivors are the same four (18, 30, 90 and 104). eco/eco1_tb.patch
applies to the new bench with no fuzz and is unchanged. ``make eco1-src``,
``make eco1-bench`` (13 passed) and ``make eco1-saturate`` (both domains
passed) were run.

8. Open points
==============

* The waits of the deskew run after traffic stay at 2,000 ns, because
  eco1_tb.patch holds three of them as context. They are cfg_clk-bound
  settles and long enough at every period of the matrix.
* Offsets of 3 ns after a clock edge assume periods above 6 ns.
* The publish latency of 10.5 cycles plus one for each word of lane lag
  is measured, not derived from every pipeline stage. The 9th-rise check
  fails the run if it is wrong.
* The restarts run was not run at other periods.

9. Sign-off on the released builds
==================================

``signoff run signoff/NAME.toml --record -j 4`` ran with this bench (commit
d57417b) on the build of release 1.2's clean make, which holds the
released databases of 1.0, 1.1 and 1.2, after ``make eco1-src`` had copied
the new bench into the patched sources. The verdicts were:

.. code-block:: text

   SIGNOFF PASS iprx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iprx-eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS iprx-eco2: 31 passed; not applicable: rebuilt, levels, record

No figure of the bench or of power moved: 1.0 reads 97.615 mW, 1.1
97.619 mW and 1.2 93.531 mW, as in their release runs, with 64, 57 and 5
from the bench. The record rewrote three rows of release 1.0 (cell area
393,719 to 397,371 um2, power 95.704 to 97.615 mW, wire length), which
dated from closure run 3 and which the release run had passed within the
record's tolerance.
