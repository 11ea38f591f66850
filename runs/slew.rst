.. ===========================================================================
.. slew.rst    Slew on the routed wires
.. ===========================================================================

=====
Slew
=====

1. Tool lines before
====================

Run record "Padded north strip", sign-off electrical check:

.. code-block:: text

   fail slew/func/ss_100C_1v60: up to 60 pins over; worst u_bridge_l_cfg/_152_/C
        and the antenna diode on its net at 1.224 ns (at most 0.75)

2. Cause
========

The long routed wires were not seen at placement. The worst nets crossed
the die: u_fill drives u_bridge_l_cfg from the north strip (y about
1,142 um) to the bridge at y about 431 um, 700 um of wire from one
sdfrtp_4, and the scan-enable nets run as far.

3. Fix
======

The routing stage (flow/6_route.tcl, commit be98194) repairs design rules
on global-route parasitics inside an incremental global route, before the
diodes and detailed routing, with a wire-length limit of 650 um: a buf_4
drives about 650 um of average met1 to met4 wire to 0.6 ns at ss, the
limit less the repair's 20% margin. On the trial global route this took
the slew misses from 162 to 34, those left being clock trunk nets and two
SRAM data inputs.

4. Closure run 1 (commit f3a5dab)
=================================

.. code-block:: text

   [INFO RSZ-0034] Found 371 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   [INFO RSZ-0037] Found 369 long wires.
   [INFO RSZ-0039] Resized 283 instances.
   [INFO RSZ-0038] Inserted 462 buffers in 447 nets.

At sign-off 6 pins remained over, in every mode at ss, all on one clock
net:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 6 pins over; worst u_cfg_clk_mux_hub_0_drive_0/A
        0.7993 ns (at most 0.75), u_cfg_clk_mux_hub_0_drive_1/A 0.7992 ns

The net is cfg_clk's trunk from its trunk buffer beside the clock mux (x
2,836, y 40 um) to its hub 0 at (200, 303) um: 2,900 um of wire and five
clkbuf_16 inputs on one clkbuf_16. Repair leaves clock nets alone. The
rxclk and lclk trunks, up to 2,100 um with up to eight drivers, stayed
within the limit.

Since commit 110a798 a trunk longer than 2,200 um gets clkbuf_16
repeaters spaced evenly between the trunk buffer and its hub (cfg_clk's
trunks 0 and 1, of 2,897 and 2,628 um, one each). A first version let the
balancing read the repeater as a leaf, and cfg_clk's estimated skew rose to
1.33 ns; commit 94bdf9c follows the repeaters, and the estimate came back
to 0.41 ns.

5. Closure run 2 (commit 94bdf9c)
=================================

No clock pin is over the limit: cfg_clk's trunks carry their repeaters.
8 pins at ss (1 at tt) remain, on two data nets:

.. code-block:: text

   u_store/g_bank[1].u_sram/u_macro/din0[1]   0.750   1.131   (VIOLATED)
   ANTENNA_215 to ANTENNA_219, sram_diode_56  0.750   0.848   (VIOLATED)
   u_bridge_l_cfg/_197_/C                     0.750   0.805   (VIOLATED)

The first net is driven by a buf_12 south of bank 1 at (746, 620) um, and
its pin is on bank 1's west edge at y = 738 um. The router took it east
along the macro's south edge, up the channel east of bank 1, west across
the north strip and down the channel west of it, about 1.5 mm, partly on
met1; the antenna repair put five diodes on it. The second is the old
crossing from the north strip to u_bridge_l_cfg. Both stay open in
signoff/pending.

6. Repair on the routed wires (tried, not in the flow)
======================================================

A slew round ahead of the antenna rounds was tried on a copy of closure
run 2's routed database, in a process of its own: extraction of the
routed wires at ss (max rules), a count of the pins over the limit, then
remove_fillers, global_route -start_incremental, repair_design with the
same wire-length limit and margins as the routing stage, detailed
placement, the wires of every net within 3 um of a new or moved cell taken
up, and global_route -end_incremental. It counted the same 8 pins as
sign-off, and the repair worked on them, but the incremental global route
stopped:

.. code-block:: text

   eco: slew round finds 8 pins over the limit at ss
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0036] Found 9 capacitance violations.
   [INFO RSZ-0037] Found 20 long wires.
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 23 buffers in 39 nets.
   eco: 134 cells added or moved
   eco: 849 nets rerouted in the slew round
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_occ_l_hub_2_drive_7_clock
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The 849 nets taken up were far more than the 39 that the repair touched,
since every net near a moved cell goes, clock nets with their double
spacing among them, and the incremental route had to fit them all at once
beside the macro channels. The round was not kept in the flow. Taking up
only the nets whose pins changed, leaving clock nets in place, and
reading the congestion map of that route are the next steps.
