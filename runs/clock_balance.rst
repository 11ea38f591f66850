=====================
Clock balance record
=====================

1. lclk skew in closure run 4
=============================

Closure run 4 (clean make signoff of commit 62462a5) missed the
specification's skew limit on lclk by 19 ps on extracted parasitics.

.. code-block:: text

   clock_report: FAIL lclk        667 sinks  insertion  3.135 ns (limit 3.5)  skew  0.619 ns (limit 0.6)
   clock_report:      latest   u_fill/fill_data[65]_reg/CLK
   clock_report:      earliest u_store/g_bank[6].read_data[31]_reg/CLK 2.516 ns

flow/clock_branches.tcl writes the earliest and latest sink behind every
leaf buffer and gate copy, with the branch driver above it. It was run on
closure run 4's 5_cts.odb with placement estimates and on its 7_final.odb
with the extracted parasitics at ss, and flow/clock_drift.py joined the
two into runs/clock_branches_run4.csv (generated, 541 leaves).

.. code-block:: text

   clock_drift: cfg_clk    59 leaves  placed 2.842 to 3.291 ns (skew 0.449)  routed 2.322 to 2.750 ns (skew 0.428)  drift -0.545 to -0.337 ns (spread 0.209)
   clock_drift: lclk      145 leaves  placed 2.737 to 3.352 ns (skew 0.615)  routed 2.516 to 3.135 ns (skew 0.619)  drift -0.335 to -0.075 ns (spread 0.260)
   clock_drift: rxclk     337 leaves  placed 2.601 to 3.062 ns (skew 0.461)  routed 2.341 to 2.739 ns (skew 0.399)  drift -0.400 to -0.165 ns (spread 0.235)

The miss was already there after the tree. At placement estimates lclk
spread over 0.615 ns, and extraction moved it by 4 ps. The tree step had
no skew target of its own. Its padding works a hub or a branch at a time
in 0.42 ns steps, the port branches get a clkbuf_1 when they are 0.25 ns
or more ahead of the other branches, and the root delay moves every sink
alike. Two things are left over by that:

- Leaves and gate copies under one branch driver spread by up to 0.2 ns
  (u_occ_l_hub_4_drive_0 from 2.895 to 2.999 ns, u_occ_rx_hub_0_drive_2
  from 2.895 to 3.062 ns).
- The fill port branch u_occ_l_hub_4_drive_4 (gate copies
  u_occ_l_gate_137 to 141) took its clkbuf_1 and passed the latest other
  branch (3.108 ns) by 0.244 ns, at 3.352 ns. That branch was the latest
  lclk sink at both stages.

The drift from placement estimates to extracted parasitics is close to
the same for every leaf of a branch (within 0.02 ns) and differs between
hubs, from -0.08 ns at the hubs nearest the lclk OCC to -0.33 ns at the
far ones. It spread over 0.21 to 0.26 ns within one clock.

2. Leaf balance
===============

After the port padding and the root delay, 5_cts.tcl now balances every
leaf buffer and gate copy of every clock. The mark is the clock's latest
sink at that point. A leaf whose latest sink lies more than 0.20 ns under
the mark gets a clock buffer ahead of its clock input, chosen from
clkbuf_1, clkbuf_2 and clkbuf_8 to land it near 0.10 ns under the mark.
The delays are renewed every round from the median of the buffers placed
so far. A leaf that ends more than 0.03 ns past the mark loses its last
buffer, and that master is not tried on it again. The rounds stop when
nothing changes, at most ten. After the repair and legalisation that
follow, the stage prints the spread of every clock and stops with an error
when one is wider than CLOCK_BALANCE_WINDOW_NS.

The window is 0.25 ns. With closure run 4's largest drift spread of
0.26 ns it leaves 0.09 ns of the 0.6 ns limit. The balance aims 0.05 ns
inside the window because legalisation and repair move the arrivals
afterwards.

The first trial, with a reach equal to the window and no fixed mark, let
the mark rise with every padded leaf. rxclk ran from 3.061 to 3.422 ns
over four rounds and was stopped by the check. The delay of a buffer
ahead of a leaf came to 0.11 to 0.41 ns, depending on the leaf and on the
buffers placed beside it on the same branch, and clkbuf_1, clkbuf_2,
clkbuf_4, clkbuf_8 and clkbuf_16 all took 0.22 to 0.25 ns at their median.
The fixed mark, the median delays and the removal of buffers that
overshoot came out of those trials.

3. Trial on closure run 4's placed database
===========================================

The stage was run on a copy of closure run 4's 4_place.odb, with the
flow's other stages unchanged up to 6_1_groute.tcl, which carried the
SRAM diode change of the layout check record (section 6).

.. code-block:: text

   balance: 440 leaves delayed and 0 buffers taken out in round 0
   balance: 83 leaves delayed and 10 buffers taken out in round 1
   balance: 31 leaves delayed and 6 buffers taken out in round 2
   balance: 0 leaves delayed and 3 buffers taken out in round 3
   balance: 0 leaves delayed and 0 buffers taken out in round 4
   balance: pass u_occ_rx       sinks 2.862 to 3.083 ns, skew 0.221 ns (window 0.250 ns)
   balance: pass u_occ_l        sinks 3.152 to 3.352 ns, skew 0.200 ns (window 0.250 ns)
   balance: pass u_cfg_clk_mux  sinks 3.099 to 3.291 ns, skew 0.191 ns (window 0.250 ns)

The table below gives the figures at placement estimates after the tree
(5_cts.odb) and at the global route stage.

================================  =================  =================
Figure                            Closure run 4      Trial
================================  =================  =================
rxclk sinks, ns                   2.601 to 3.062     2.862 to 3.083
lclk sinks, ns                    2.737 to 3.352     3.152 to 3.352
cfg_clk sinks, ns                 2.842 to 3.291     3.099 to 3.291
Balance buffers (area)            none               535 (2,557 um2)
Hold endpoints after the tree     253                208
Hold buffers after the tree       253                210
Hold buffers at global route      256                53
Global route overflow             0                  0
================================  =================  =================

The 535 buffers are 306 clkbuf_1, 199 clkbuf_2 and 30 clkbuf_8. The
latest sink of each clock, and so its insertion delay, stays where the
port padding and the root delay put it. rxclk's latest sink reads
3.083 ns at placement estimates against a limit of 3.0 ns, as closure run
4's read 3.062 ns. Those estimates run 0.3 ns over the extracted arrivals
on rxclk (section 1).

4. Check on a bad input
=======================

With CLOCK_BALANCE_ROUNDS=0 on the make command line, the stage builds
closure run 4's tree and stops:

.. code-block:: text

   balance: FAIL u_occ_rx       sinks 2.601 to 3.062 ns, skew 0.461 ns (window 0.250 ns)
   balance: FAIL u_occ_l        sinks 2.737 to 3.352 ns, skew 0.615 ns (window 0.250 ns)
   balance: FAIL u_cfg_clk_mux  sinks 2.842 to 3.291 ns, skew 0.449 ns (window 0.250 ns)
   Error: 5_cts.tcl, 709 balance: 3 clocks spread wider than the window

5. Closure run 5
================

In closure run 5 (clean make signoff of commit e6f5869) the tree stage
balanced the three clocks to 0.221, 0.200 and 0.191 ns at placement
estimates, the same as the trial. On extracted parasitics the project's
clock report read:

.. code-block:: text

   clock_report: pass rxclk     3451 sinks  insertion  2.898 ns (limit 3.0)  skew  0.413 ns (limit 0.6)
   clock_report: pass lclk       667 sinks  insertion  3.242 ns (limit 3.5)  skew  0.438 ns (limit 0.6)
   clock_report: pass cfg_clk    382 sinks  insertion  2.775 ns (limit none)  skew  0.192 ns (limit 0.6)

The leaves' drift spread over 0.297 ns on lclk, 0.231 ns on rxclk and
0.189 ns on cfg_clk (runs/clock_branches_run5.csv). lclk's is wider than
the 0.26 ns that the window's margin was taken from, and the skew passes
because the earliest and latest leaves did not drift at the extremes
together. The drift follows the hubs, from -0.09 ns on average at lclk's
hub 6 beside the OCC to -0.33 ns at hubs 2 and 9. The insertion delays
stay under their limits (0.102 and 0.258 ns left), the worst clock slew at
tt is 131.37 ps, and the port registers against the partners' trees pass
at both corners (fill outputs +1.574 / +0.164 ns, fe outputs hold
+0.096 ns). The SRAM read-data capture passed in every mode and corner of
the sign-off timing. A per-hub drift estimate in the balance was not
tried.
