.. ===========================================================================
.. closure_run1.rst    Closure run 1: make signoff from a clean clone
.. ===========================================================================

==================================
Closure run 1
==================================

``make signoff THREADS=8`` in a fresh clone of commit f3a5dab, with an
empty build folder, uninterrupted. Flow and constraints are those of
commit d97467d (the later commit changed a document only): the tree that
brings the port registers up to the partners' trees, repair on global-route
parasitics with a wire-length limit, diodes beside the SRAM inputs, the
met4 strips beside the SRAM pin edges, and the ECO stage that retries the
router after DRT-1231. Synthesis to GDS took 1 h 19 min (detailed
routing 29 min, the ECO round 34 min), the sign-off command 35 min, the own
checks 3 min and the hand-off views with their checks 21 min, 2 h 18 min
in all. make's last line was ``5 passed, 3 failed``: the sign-off command,
the clock check and the partner-tree port check failed.

The command's figures and the verdict line of every check are in
closure_run1_summary.txt, written by flow/run_excerpts.py.

1. Verdict
==========

SIGNOFF FAIL. Passed: design, size, structure, equiv, rtl, crossings,
grid, bench (18 of 18), parasitics, slack (63 of 63), corners, placement,
coverage, macros, clocks (21 of 21), exceptions, constrained, sdc, power
(96.4 mW, an estimate), gatesim (24 of 24), ir, mutants and goals.

==========  ================================================================
Check       What failed
==========  ================================================================
routing     3 met4 shorts and 2 met4 spacing markers between VDD and pin
            wires at x = 3,076 um, 1 met3 spacing marker at bank 6's clk0
antenna     22 nets (worst 1,356 against 400, net280 on met3)
electrical  6 pins over 0.75 ns of slew at ss, all on cfg_clk's trunk into
            its hub 0 drivers (0.799 ns)
drc         m4.2 twice at the same x = 3,076 um; the npc.2 pending row found
            nothing under it
lvs         one short, VDD with net663 and a bank 6 input net, the same
            wires
record      cell area 391,260 um2 against 376,340 recorded, setup slack
            2.015 against 2.673 ns, excepted endpoints 7,756 against 7,824:
            the changes of this round moved them
==========  ================================================================

Setup and hold per mode and corner, in ns (TNS is zero everywhere):

=========  ==================  ==================  ==================
Mode       ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
=========  ==================  ==================  ==================
func       +2.015 / +0.480     +4.337 / +0.179     +5.057 / +0.084
capture    +2.423 / +0.480     +5.222 / +0.179     +5.811 / +0.084
shift      +9.950 / +0.457     +10.949 / +0.141    +11.283 / +0.035
=========  ==================  ==================  ==================

2. Own checks
=============

.. code-block:: text

   clock_report: pass rxclk     3451 sinks  insertion  2.761 ns (limit 3.0)  skew  0.426 ns (limit 0.6)
   clock_report: FAIL lclk       667 sinks  insertion  3.309 ns (limit 3.5)  skew  0.617 ns (limit 0.6)
   clock_report: pass cfg_clk    382 sinks  insertion  2.541 ns (limit none)  skew  0.488 ns (limit 0.6)
   slow  fe inputs    setup   224 paths  worst   5.338 ns
   slow  fe outputs   setup   120 paths  worst   4.570 ns
   slow  fill outputs setup   257 paths  worst   2.526 ns
   fast  fe inputs    hold    224 paths  worst   1.289 ns
   fast  fe outputs   hold    120 paths  worst  -0.018 ns at fe_pi_code[23]  7 violated
   fast  fill outputs hold    257 paths  worst  -0.042 ns at fill_data[202]  13 violated

Scan shift (16 of 16 chains), OCC (402 passed), four-state reset (32
passed), utilisation (42.16%) and the hand-off checks passed.

3. Causes found and what changed after it
=========================================

* The shorts, spacing markers, m4.2 and the LVS short are one cause: a
  VDD met4 strap of the core grid ran 0.98 um from bank 6's east pin edge,
  and the router's wires from those pins stepped into it. The grid now keeps
  its met4 straps 2.5 um clear of every SRAM pin edge over the macro row
  (commit b3389c7, run record "SRAM pin edges").
* The ECO round's router stopped on DRT-1231, and the retry in the same
  session routed on the router's stale copy of the design: it ended with
  2,018 markers where routing had left 161, and left 22 antenna nets. The
  ECO steps now run in processes of their own (commit 7ab98b1, run record
  "Antenna").
* cfg_clk's trunks of 2,630 and 2,900 um were driven by one clkbuf_16
  each. Trunks over 2,200 um get repeaters (commits 110a798 and 94bdf9c,
  run record "Slew").
* lclk's skew: the port branches ended up to 0.10 ns past the other sinks,
  and the port outputs lost 0.14 ns of hold between global route and
  extraction (commit 94bdf9c, run record "Port registers and the partners'
  trees").
