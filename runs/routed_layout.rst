.. ===========================================================================
.. routed_layout.rst    First routed layout and its sign-off run
.. ===========================================================================

==========================
Routed layout
==========================

The layout was built by the flow of commit 3673c91 (40 um channels, read
side in the north strip, hand-built clock trees, detailed routing stopped
at iteration 14) from synthesis to GDS, and ``signoff run
signoff/iprx.toml`` was run on it once, with every group, mode and corner
(50 minutes on seven cores). The own checks of ``make signoff`` were run as
separate make targets on the same database. The verdict was SIGNOFF FAIL.

.. image:: layout.png

1. Routing
==========

Global routing of the clock-tree database ended with no overflow. Hold
repair inserted 280 buffers (worst -0.306 ns at fill_data[145] before,
+0.101 ns after, on global-route parasitics), and antenna repair added
1,204 diodes in three rounds. Detailed routing fell from 22,708 markers to
435 by iteration 14:

.. code-block:: text

   Number of violations = 22708 11837 11709 3289 1282 833 786 598 539 524 524 469 452 437 435
   Metal Spacing/met1   2     NS Metal/met4   410
   Metal Spacing/met4  11     Short/met1        8     Short/met4   4

Every NS Metal marker lies on a macro pin. The turned macros' signal pins
are met4 stubs 1.06 um deep and 0.38 um high on their east and west
faces, and the router reaches them with vertical met4 wires along the
face. On bank 6's east face a wire on the track at x = 3,075.10 um laps
0.05 um past the face, so its overlap with the pin is 0.25 um wide, under
the 0.30 um met4 width. Moving every macro by 0.46 um, so that each face
lies halfway between two met4 tracks, was tried and did not help (440
NS Metal markers after the first iteration, 451 after the fourth, all
still at the faces). The pins need another approach, such as met3 access
along the pin or a different macro orientation.

2. Sign-off run
===============

The following table lists the groups.

=============  ========  =====================================================
Group          Result    Detail
=============  ========  =====================================================
lock, design   PASS
size           PASS      32,456 of the 72,000 cells planned
structure      PASS
equiv          PASS      with scan_en = 0 and test_mode = 0
crossings      PASS      12 of 12
bench          PASS      18 of 18
coverage       PASS
mutants        PASS
gatesim        PASS      24 of 24, on the final netlist
rtl            PASS
grid, ir       PASS      IR drop 3.9 mV (0.22%), ideal supplies on the met5 pins
power          PASS      94.9 mW, of which 47.0 mW the SRAMs (estimate)
parasitics     PASS
macros         PASS
placement      PASS      utilisation 46.4% (cells, taps and macros)
corners        PASS
sdc, exceptions, constrained  PASS
slack          FAIL      shift hold, see below
clocks         FAIL      OCC registers clocked from the pins with no tree
electrical     FAIL      SRAM pin capacitance and slew, test_mode slew
antenna        FAIL      115 nets
routing        FAIL      435 markers, 1 short
lvs            FAIL      the same short
drc            FAIL      13,378 markers
record         FAIL      run without --record
=============  ========  =====================================================

A second full run on the same database, with the pending list in place and
with --record, gave the same figures and marked every failure above as
open. It wrote runs/signoff.csv, the sign-off command's record of the main
figures, which is committed as the tool wrote it. With that file the
record check has figures to compare, and the verdict of the next run is
SIGNOFF OPEN for as long as every failure stays on the pending list.

Setup and hold per mode and corner, in ns, were as follows.

=========  ==================  ==================  ==================
Mode       ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
=========  ==================  ==================  ==================
func       +2.352 / +0.393     +4.747 / +0.155     +5.332 / +0.050
capture    +2.352 / +0.393     +4.798 / +0.155     +5.466 / +0.077
shift      +9.936 / +0.000     +10.922 / -0.081    +11.266 / -0.070
=========  ==================  ==================  ==================

TNS is zero for setup everywhere. The worst setup path at ss runs from
u_deskew/g_lane[2].u_fifo/read_pointer[0]_reg to u_parser/u_crc/crc[14]_reg
(rxclk, +2.35 ns), and the worst lclk path is the fill_data[113] output
(+2.89 ns). The shift hold misses (65 endpoints at tt, 87 at ff, -2.31 ns
in all at ff) are all on the bridges' held to dst_data paths, which are
crossings in the functional modes and therefore not hold-repaired.

The DRC markers were as follows.

=================  ========  ==============================================
Rule               Markers   Place
=================  ========  ==============================================
via4 OFFGRID       12,544    met5 straps laid over the macros' supply bars
m4.1               820       macro pins (the NS Metal places)
m4.2               11        bank 6's east face
m1.2               2         latch fill short
npc.2              1         308.28, 232.30 um
=================  ========  ==============================================

3. Own checks
=============

The own checks of ``make signoff`` gave the following results on the
same database, with parasitics extracted by flow/extract.tcl.

.. code-block:: text

   clock_report: pass rxclk     3451 sinks  insertion  2.562 ns (limit 3.0)  skew  0.448 ns (limit 0.6)
   clock_report: FAIL lclk       667 sinks  insertion  2.546 ns (limit 3.5)  skew  0.615 ns (limit 0.6)
   clock_report: pass cfg_clk    382 sinks  insertion  2.523 ns (limit none)  skew  0.415 ns (limit 0.6)
   fast  fe outputs   hold    120 paths  worst  -0.718 ns at fe_pi_code[19]  120 violated
   fast  fill outputs hold    257 paths  worst  -1.320 ns at fill_data[228]  257 violated

The scan shift simulation of the final netlist first failed on chains 14
and 15 (one and six flops skipped). The kit's models give flops their
delay only through UNIT_DELAY, which the simulation left empty, so a flop
behind more zero-delay tree buffers than its neighbour took the
neighbour's new value in the same time step. With one unit of
clock-to-output all 16 chains passed (4,484 flops). The OCC and four-state
reset simulations are unchanged by layout and passed in CI (402 and 32).

4. Not done
===========

* No ECO round was run on the routed database, so the antenna nets, the
  short, the router's markers and the shift hold misses stand as listed.
* The via4 grid markers come from the power grid stage and were not
  looked at beyond their place.
* ``make signoff`` was not run as one command from a clean checkout; its
  steps were run one by one on this database.
* ``make handoff`` wrote the abstract (3,564.08 x 1,204.96 um) and the
  nine timing models, one session per mode and corner. They were not read
  back into a top-level run.
