.. ===========================================================================
.. port_registers.rst    Port registers and the partners' trees
.. ===========================================================================

======================================
Port registers and the partners' trees
======================================

The own check constraints/port_external.tcl times the front-end and fill
ports against partner trees of 3.0 ns (front end) and 3.5 ns (latch row)
at ss, taken as 0.40 of that at ff (the interface description, section
5, and the specification's budget section).

1. Tool lines before
====================

Routed layout of run record "Padded north strip", partner share 0.6 at ff:

.. code-block:: text

   fast  fe outputs   hold    120 paths  worst  -0.646 ns at fe_pi_code[12]  120 violated
   fast  fill outputs hold    257 paths  worst  -1.284 ns at fill_data[240]  257 violated

The same database with the share of 0.40 that the kit's Liberty gives (the
largest ff to ss delay ratio of clkbuf_2 to clkbuf_16): -0.046 ns and
-0.584 ns.

2. Cause
========

The insertion limits were met as maxima only, so the port registers
launched 0.3 to 0.9 ns before the partners' trees. Delay on the data paths
alone could not close it: cells that give 1.2 ns at ff cost about three
times that at ss, which broke the fill outputs' setup budget.

3. Fix
======

Clock side first (flow/5_cts.tcl, commit be98194 and after):

* The 601 port registers (fe input capture, fe output launch, fill output
  launch) are found from the ports by timing paths and get leaves and
  branches of their own.
* Port branch drivers are padded with clkbuf_1 up to the latest of the
  other branches (the mark). From commit 94bdf9c a branch is padded only
  when it is a whole step (0.25 ns) early, so that no port register passes
  the other sinks.
* A clkbuf_8 chain ahead of each fast clock's root buffer then delays the
  whole clock until its latest leaf comes within a stage of the target at
  placement estimates (rxclk 3.18 ns, lclk 3.58 ns), which reads about 10%
  over the routed arrivals.

Then the data side: the flow constraints add virtual clocks at the
partners' fast-corner trees with minimum output delays only (hold), so
that every hold repair pads what remains. From commit 94bdf9c the flow
asks 0.20 ns more hold on them than the check does, because the port
outputs lost 0.14 ns of hold between global route and extraction in
closure run 1.

4. Closure run 1 (commit f3a5dab)
=================================

Tree at placement estimates: rxclk other branches end by 3.025 ns, 10
port branches padded, no root stage, latest leaf 3.054 ns; lclk other
branches by 2.757 ns, 3 root stages, latest 3.467 ns.

Routed arrivals at ss (flow/clock_report.tcl on extracted parasitics):

====================================  =====  ==================  ======
Group                                 Sinks  Range (ns)          Mean
====================================  =====  ==================  ======
fill_data registers (lclk)            256    2.760 to 3.309      3.139
other lclk sinks                      411    2.692 to 3.147      2.920
fe capture registers (rxclk)          192    2.524 to 2.628      2.561
fe launch registers (rxclk)           120    2.522 to 2.761      2.643
====================================  =====  ==================  ======

.. code-block:: text

   slow  fe inputs    setup   224 paths  worst   5.338 ns  0 violated
   slow  fe outputs   setup   120 paths  worst   4.570 ns  0 violated
   slow  fill outputs setup   257 paths  worst   2.526 ns  0 violated
   fast  fe inputs    hold    224 paths  worst   1.289 ns  0 violated
   fast  fe outputs   hold    120 paths  worst  -0.018 ns at fe_pi_code[23]  7 violated
   fast  fill outputs hold    257 paths  worst  -0.042 ns at fill_data[202]  13 violated

The worst port hold rose from -0.646 / -1.284 ns to -0.018 / -0.042 ns,
and setup kept 2.5 ns or more at ss. But lclk's skew by the own script
came to 0.617 ns against 0.6, with the port registers up to 0.16 ns past
the other sinks, and the flow's last hold repair, on global-route
parasitics, had read +0.102 ns at the fill outputs where extraction read
-0.042 ns.

5. Closure run 2 (commit 94bdf9c)
=================================

Tree at placement estimates: 4 port branches padded instead of 10, the
rest as in run 1. Routed arrivals at ss:

====================================  =====  ==================  ======
Group                                 Sinks  Range (ns)          Mean
====================================  =====  ==================  ======
fill_data registers (lclk)            256    2.757 to 3.186      3.035
other lclk sinks                      411    2.696 to 3.115      2.914
fe capture registers (rxclk)          192    2.546 to 2.652      2.582
fe launch registers (rxclk)           120    2.531 to 2.786      2.662
other rxclk sinks                     3139   2.345 to 2.748      2.533
====================================  =====  ==================  ======

.. code-block:: text

   clock_report: pass rxclk     3451 sinks  insertion  2.786 ns (limit 3.0)  skew  0.442 ns (limit 0.6)
   clock_report: pass lclk       667 sinks  insertion  3.186 ns (limit 3.5)  skew  0.490 ns (limit 0.6)
   slow  fe inputs    setup   224 paths  worst   5.334 ns  0 violated
   slow  fe outputs   setup   120 paths  worst   3.572 ns  0 violated
   slow  fill outputs setup   257 paths  worst   1.537 ns  0 violated
   fast  fe inputs    hold    224 paths  worst   1.276 ns  0 violated
   fast  fe outputs   hold    120 paths  worst   0.161 ns  0 violated
   fast  fill outputs hold    257 paths  worst   0.158 ns  0 violated
   port_external: PASS

Before and after per port group, worst slack in ns:

============  ==========================  ====================  ====================
Ports         Padded north strip (0.6)    Closure run 1         Closure run 2
============  ==========================  ====================  ====================
fe inputs     +5.153 / +1.918             +5.338 / +1.289       +5.334 / +1.276
fe outputs    +4.758 / -0.646             +4.570 / -0.018       +3.572 / +0.161
fill outputs  +4.130 / -1.284             +2.526 / -0.042       +1.537 / +0.158
============  ==========================  ====================  ====================

(setup at ss / hold at ff; the first column took 0.6 of the partners'
trees at ff, the others 0.40.) The rxclk port registers arrive 0.2 to
0.45 ns under 3.0 ns and the fill registers 0.3 to 0.75 ns under 3.5 ns:
the tree is limited by its other sinks and the insertion limits, and the
data paths carry the rest.
