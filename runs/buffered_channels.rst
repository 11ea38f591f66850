.. ===========================================================================
.. buffered_channels.rst    Routed layout with buffered channels and ECO
.. ===========================================================================

=================================
Buffered channels and ECO
=================================

The first routed layout (run record "Routed layout") left the SRAM pins
over their capacitance and slew limits, 410 NS Metal markers at the turned
macros' pins, 12,544 via4 grid markers, 115 antenna nets and shift-mode
hold misses. This run took the flow of commit c3c3692 through routing and
the flow of commit 2c26300 through the ECO, patch and finishing stages,
with ``make signoff THREADS=8`` in a fresh clone with an empty build
folder and an empty HOME. make was restarted once after routing, with the
newer commit in place, and redid only the stages whose inputs had changed
(ECO, patch, finishing).

.. image:: layout.png

1. Changes
==========

The following table lists the causes and fixes.

=======================  ================================================  ==============================================
Item                     Cause                                             Fix
=======================  ================================================  ==============================================
SRAM pin capacitance     read data pins drove up to 79 fF of channel wire  rows run through the channels under a soft
and slew                 against 27.56 fF, with no cell in the channels    blockage; repair's buffers land beside the
                                                                           pins (780 buffers and 32 ties at placement)
test_mode slew           held by case analysis, so port buffering and      freed while ports and nets are repaired
                         repair passed over it (2.44 ns at global route)
Clock port buffers,      rxclk and lclk clocked the OCC registers straight  a clkbuf_8 at each pin
OCC register tree        from their pins
Shift-mode hold          bridges' held data are crossings in the           5_2_hold.tcl repairs hold under the shift
                         functional constraints                            constraints (218 buffers, -0.259 ns to +0.102)
via4 off grid            bar strap via centres on odd nanometres           centres on the 10 nm grid
npc.2                    and2_0 abutting o21ai_0                           and2_0 and conb_1 padded at legalisation
Antenna after routing    routed wires longer than the guides               ECO stage repairs on the routed wires
NS Metal at macro pins   met4 stub meets the 0.38 um pin through a neck    patch stage widens each landing (453 patches)
=======================  ================================================  ==============================================

2. Routing and ECO
==================

Global routing ended with no overflow. Repair after global routing added
268 hold buffers, and antenna repair 994 diodes and 238 jumpers. Detailed
routing ended at iteration 14 with 574 markers (437 NS Metal, 106 short,
31 spacing). 94 of the shorts lay on met1 and met2 in one latch fill
column at x 500 to 520 um, y 1,127 to 1,160 um, where the logic cells
covered the rows completely.

The ECO stage found 102 antenna nets, added diodes and rerouted 969 nets,
and left 5 antenna nets and 464 markers. The patch stage then added 453
met4 patches at the macro pins. The router's own check of the final
wiring counted 44 markers, and the sign-off routing check kept 13 of them
(4 met1 shorts in the latch fill column and 9 met4 overlaps of 0.05 x 0.04
um between a router jog and the macro's abstract obstruction).

3. Sign-off run
===============

The verdict was SIGNOFF FAIL. Most failures were pending rows whose items
now pass (NS Metal, met4 spacing, SRAM pin capacitance, port buffers,
clock tree, shift hold, via4 grid, m4.1, m4.2, m1.2), which the pending
list no longer holds. The following table lists the groups that did not
pass.

===========  ======================================================================
Group        Detail
===========  ======================================================================
routing      13 markers and 3 shorts, all in the latch fill column or at the macros'
             abstract obstruction
lvs          the latch fill short
antenna      5 nets (worst ratio 773 against 400)
electrical   70 pins over 0.75 ns of slew at ss (SRAM write data up to 1.63 ns)
drc          one npc.2 marker, at an and2_0 that a decap_12 abuts
record       setup slack, wire length and excepted endpoints moved with the layout
===========  ======================================================================

Every other group passed: bench 18 of 18, gatesim 24 of 24, equivalence,
crossings 12 of 12, coverage, mutants, power 94.5 mW (SRAM figures are
estimates), IR drop 3.96 mV (0.22%), placement, clocks, sdc, exceptions
and constrained.

Setup and hold per mode and corner, in ns, were as follows.

=========  ==================  ==================  ==================
Mode       ss_100C_1v60        tt_025C_1v80        ff_n40C_1v95
=========  ==================  ==================  ==================
func       +2.673 / +0.509     +4.793 / +0.224     +5.363 / +0.053
capture    +2.673 / +0.509     +5.142 / +0.224     +5.761 / +0.109
shift      +9.954 / +0.257     +10.946 / +0.162    +11.280 / +0.087
=========  ==================  ==================  ==================

4. Own checks
=============

``make signoff`` ran the own checks on the same database. Insertion delay
and skew were measured on parasitics extracted at ss.

.. code-block:: text

   clock_report: pass rxclk     3451 sinks  insertion  2.723 ns (limit 3.0)  skew  0.448 ns (limit 0.6)
   clock_report: pass lclk       667 sinks  insertion  2.594 ns (limit 3.5)  skew  0.429 ns (limit 0.6)
   clock_report: pass cfg_clk    382 sinks  insertion  2.480 ns (limit none)  skew  0.334 ns (limit 0.6)
   fast  fe outputs   hold    120 paths  worst  -0.643 ns at fe_pi_code[12]  120 violated
   fast  fill outputs hold    257 paths  worst  -1.267 ns at fill_data[162]  257 violated

The scan shift simulation passed all 16 chains of the final netlist (4,484
flops), and the OCC, four-state reset and utilisation checks passed
(42.18%). make's closing line was ``6 passed, 2 failed`` (the sign-off
command and the partner-tree port check).

A hold repair against the partners' trees was tried at the clock tree
stage (fast-corner share of 0.6, minimum delays only). It took the fill
outputs from -1.583 ns to -0.367 ns on placement parasitics, and then
broke the functional setup budget of the fill outputs (-0.056 ns), so
delay cells alone cannot close this check. It was not kept.

5. Not done
===========

* The ECO's second antenna round was tried on the first layout and
  stalled the router at 894 markers, so the flow runs one round.
* The north strip padding (commit a9afb27) was routed in a second run
  of make from the same synthesis. Detailed routing ended at iteration 14
  with 456 markers (431 NS Metal, 16 spacing, 9 met4 shorts at the macros'
  obstruction) and no met1 or met2 short, against 574 markers and 94
  met1 and met2 shorts in this run. Its ECO, patch and sign-off are in
  run record "Padded north strip".
* A slew repair on extracted parasitics in the ECO stage (commit 827d765)
  found 110 slew and 8 capacitance violations on the padded layout and
  added 39 buffers, but the ECO's detailed route then stopped on DRT-1010
  (non-orthogonal wires on nets whose loads repair had moved to new
  buffers). It was taken out again (commit 2d756b9). A second try that
  also rerouted every net whose pins changed, and every resized cell's
  nets, stopped on the same two nets (net2583 and
  u_store/g_bank[7].u_sram/_1_), so the cause is still unknown.
* The npc.2 marker needs the and2_0 cells swapped for and2_1 or kept
  away from fill; neither was done.
