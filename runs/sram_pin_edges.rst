.. ===========================================================================
.. sram_pin_edges.rst    Router overlaps and shorts at the SRAM pin edges
.. ===========================================================================

================
SRAM pin edges
================

1. Tool lines before
====================

Run record "Padded north strip", sign-off routing check:

.. code-block:: text

   7 markers on met4 where the router's jog beside a macro pin overlaps the
   macro's abstract met4 obstruction by 0.05 x 0.04 um

2. Cause and first fix
======================

Along each SRAM pin edge the abstract's met4 obstruction stops 0.62 um
short of the boundary between pins. The router ran its pin jogs down that
gap and into the obstruction's corners. The routing stage now blocks the
gap beside each obstruction with a met4 obstruction of the block (928
strips, commit be98194), so the pins are reached across the boundary; the
finish stage removes the strips before the final database and the views
are written (commit 9bb5933). The macro's abstract is not changed.

On the trial route of that commit no short with the macros' obstruction
was left. The router's own check still counts the strips (56 of the 161
markers of closure run 1's routing), since they are block obstructions
until the finish stage.

3. Closure run 1 (commit f3a5dab)
=================================

No overlap with a macro obstruction remained. A new class appeared at one
macro edge only:

.. code-block:: text

   fail shorts: 3 shorts: VDD to net663 on met4 at 3076.155 708.900 um,
        VDD to u_store/g_bank[6].u_sram/net5410 on met4 at 3076.155 773.500 um,
        VDD to u_store/g_bank[6].u_sram/net3025 on met4 at 3076.155 855.100 um
   fail rules/Metal_Spacing/met4: 2, VDD and u_store/g_bank[6].u_sram/net2989
        at 3076.047 766.700 um, VDD and ... net3032 at 3076.047 790.500 um
   fail rules/Metal_Spacing/met3: 1, inst:u_store/g_bank[6].u_sram/u_macro and
        u_occ_rx_leaf_207_clock at 3074.610 654.500 um
   fail rule/m4.2: 2 at (3076.05, 790.50), (3076.05, 766.70)
   fail lvs shorts: VDD with net663 and u_store/g_bank[6].u_sram/net5410

Bank 6's macro ends at x = 3,075.16 um, and a VDD met4 strap of the core
grid stood at 3,076.14 to 3,077.74 um, 0.98 um from its east pin edge, over
the whole height of the row. Every other channel's straps lay far enough
from the pins. The router could not step down from those pins within
0.98 um, and six wires entered the strap.

4. Fix
======

The power grid stage (flow/3_pdn.tcl, commit b3389c7) places met4
obstructions 2.5 um wide along both pin edges of every SRAM while pdngen
builds the grid, so that it cuts its straps there, removes them after, and
stops if any strap lies within 2.5 um of a pin edge over the row. Three
strap sections were cut (the bar via count fell from 3,954 to 3,948), and
check_power_grid still finds every shape of VDD and VSS connected. The
remaining straps of that channel (VSS at 3,089.71 and VDD at 3,103.28 um)
feed its rows.

A development run of that commit, stopped after routing, ended detailed
routing with 149 markers: 89 NS Metal, which the patch stage mends, and 60
on the strips. None was with VDD or at bank 6.

5. Closure run 2 (commit 94bdf9c)
=================================

Detailed routing left 137 markers, 83 NS Metal and 54 on the strips, none
with VDD. At sign-off every routing rule passed, with no short (the
pending row of the old overlaps found nothing and was removed), the
KLayout deck found no marker, and LVS passed 10 of 10.
