.. ===========================================================================
.. npc2.rst    npc.2 beside an and2_0
.. ===========================================================================

==================
npc.2 at an and2_0
==================

1. Tool line before
===================

Run record "Padded north strip", sign-off drc check:

.. code-block:: text

   rule/npc.2: one npc spacing marker at 254.46, 167.12 um, on the left edge
   of an and2_0 that a decap_12 from fill placement abuts

2. Cause
========

The and2_0's npc layer reaches its cell edge, and fill placement puts
decaps against any cell. Padding keeps only placed cells apart; fill
ignores it.

3. Fix
======

The cell rules of the flow (commit be98194) keep sky130_fd_sc_hd__and2_0
out: DONT_USE_CELLS in synthesis and set_cell_rules in every OpenROAD
stage, so no repair puts it back. No and2_0 is left in the netlist.

4. After
========

Closure run 1 (commit f3a5dab): no npc.2 marker. The sign-off command
reported that nothing failed under the pending row, which has been
removed.

Closure run 2 (commit 94bdf9c): no npc.2 marker either; the DRC check
passed every rule.
