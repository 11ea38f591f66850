.. ===========================================================================
.. clock_tree.rst    Clock trees at the slow corner
.. ===========================================================================

==========================
Clock trees
==========================

The trees were measured on the "channels blocked" placement by
flow/clock_report.tcl at ss with the functional constraints, propagated
clocks and placement parasitics. Insertion delay counts from the clock pin
to every flop and SRAM clock pin, with the mode's 5% late derate.

1. Cause
========

The earlier trunk gave every tap its own clkbuf_16 in a row beside the OCC,
so the far lanes' drivers each carried up to 0.5 pF of wire and handed a
0.77 ns slew (over the 0.75 ns limit) to the builder's top buffer. The clock
gates hung one level deeper than the free branches, because the builder put
a top buffer and a leaf level behind each gate.

.. code-block:: text

   10    0.131    0.221    0.481    1.101 ^ u_occ_rx_trunk_2/X (sky130_fd_sc_hd__clkbuf_16)
    1    0.513    0.767    0.802    1.903 ^ u_occ_rx_gate_39_drive/X (sky130_fd_sc_hd__clkbuf_16)
    1    0.011    0.100    0.729    2.631 ^ g_lane[3].u_lane/u_adapt/u_adapt_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    8    0.154    0.253    0.406    3.037 ^ clkbuf_0_g_lane[3].u_lane/u_adapt/adapt_clk/X (sky130_fd_sc_hd__clkbuf_16)
   13    0.070    0.135    0.388    3.425 ^ clkbuf_3_7_0_g_lane[3].u_lane/u_adapt/adapt_clk/X (sky130_fd_sc_hd__clkbuf_16)

2. Fix
======

The tree is now built by hand in four clkbuf_16 levels below the OCC mux,
and the tree builder is no longer run:

* One root buffer beside the mux. The mux2_2 then drives a single load
  (0.37 ns). With five trunk buffers on it, it took 0.65 ns.
* One trunk buffer per hub beside the root buffer. It drives one trunk
  wire to its hub, where the hub's branch drivers stand together.
* One driver per branch of up to eight leaves.
* Leaf buffers over up to 24 registers within 120 um. Every clock gate is
  copied for each group of up to 12 of its registers and drives them
  itself, in place of a leaf buffer, so that gated and free registers lie
  at the same depth.

Near hubs and branches are then padded with a clkbuf_2 ahead of their
trunk buffer or driver, in rounds, wherever their leaves end more than
0.42 ns ahead of the clock's latest leaf. With a step of 0.3 ns the padded
branches overtook the latest leaf by 0.1 ns. An unpadded rxclk branch
shows the four levels:

.. code-block:: text

    1    0.010    0.150    0.365    0.458 ^ u_occ_rx/u_out_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
    7    0.048    0.105    0.311    0.769 ^ u_occ_rx_root/X (sky130_fd_sc_hd__clkbuf_16)
    8    0.384    0.584    0.624    1.394 ^ u_occ_rx_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
    7    0.121    0.210    0.672    2.066 ^ u_occ_rx_hub_1_drive_0/X (sky130_fd_sc_hd__clkbuf_16)
   11    0.053    0.111    0.353    2.419 ^ u_occ_rx_leaf_17/X (sky130_fd_sc_hd__clkbuf_16)

The tree adds the following cells.

=====================================  =======
Cell                                   Count
=====================================  =======
clkbuf_16 root, trunk and driver       103
clkbuf_16 leaf                         258
clkbuf_2 padding                       56
sdlclkp_4 gate copies                  143
=====================================  =======

3. Results
==========

The following table lists the worst insertion delay and the skew per clock
on the "channels blocked" placement.

=====================================  ===============  ===============  ===============
Tree                                   rxclk            lclk             cfg_clk
=====================================  ===============  ===============  ===============
Driver per tap beside the OCC          3.43 / 1.03 ns   3.25 / 1.22 ns   3.29 / 0.70 ns
Hubs and hand leaves, no padding       2.98 / 1.03 ns   2.71 / 1.07 ns   3.09 / 1.15 ns
Hubs, hand leaves and padding          2.94 / 0.51 ns   2.68 / 0.53 ns   3.07 / 0.52 ns
Limit                                  3.0 / 0.6 ns     3.5 / 0.6 ns     none / 0.6 ns
=====================================  ===============  ===============  ===============

.. code-block:: text

   clock_report: pass rxclk     3451 sinks  insertion  2.941 ns (limit 3.0)  skew  0.510 ns (limit 0.6)
   clock_report: pass lclk       667 sinks  insertion  2.677 ns (limit 3.5)  skew  0.525 ns (limit 0.6)
   clock_report: pass cfg_clk    382 sinks  insertion  3.074 ns (limit none)  skew  0.519 ns (limit 0.6)

Every clock meets its limits on placement parasitics, but rxclk insertion
(2.94 ns against 2.80 ns) and the skew of all three clocks (0.51 to 0.53 ns
against 0.45 ns) do not keep the margin for routing parasitics. The far
lane hub (trunk wire of 0.38 pF and more) sets the rxclk insertion.

4. On the 40 um channel floorplan
=================================

The same script was then run on the floorplan with 40 um channels and the
read side in the north strip, where rxclk came to 3.010 ns. Its latest
registers sat behind the lanes' adaptation gate copies, fed over the far
west trunk wire (0.50 pF, 0.75 ns slew), and each gate copy of 12
registers took 0.61 ns:

.. code-block:: text

    8    0.499    0.752    0.658   13.468 ^ u_occ_rx_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
    8    0.164    0.273    0.751   14.218 ^ u_occ_rx_hub_0_drive_5/X (sky130_fd_sc_hd__clkbuf_16)
   12    0.083    0.394    0.611   14.829 ^ u_occ_rx_gate_30/GCLK (sky130_fd_sc_hd__sdlclkp_4)

A repeater halfway along every trunk wire over 700 um made it worse (3.22
ns): the wire's capacitance stayed and a stage was added. It was taken out
again. Gate copies now drive at most 8 registers, and the trunk rule keeps
double spacing but the default width, which adds no area capacitance. A
round of repair_design and repair_timing after the tree buffers the gate
enables, which the copies had loaded until the fill gate's checks missed
by 5.6 ns.

=====================================  ===============  ===============  ===============
Tree on the 40 um floorplan            rxclk            lclk             cfg_clk
=====================================  ===============  ===============  ===============
As in section 2                        3.01 / 0.60 ns   2.77 / 0.59 ns   3.07 / 0.47 ns
Repeater on trunks over 700 um         3.22 / 0.65 ns   2.88 / 0.49 ns   3.29 / 0.47 ns
Gates of 8, spacing-only trunk rule    2.88 / 0.47 ns   2.77 / 0.58 ns   3.10 / 0.48 ns
=====================================  ===============  ===============  ===============

Setup after the tree met in every mode at ss (func rxclk +2.38 ns, lclk
+3.61 ns, cfg_clk +45.27 ns; capture lclk +3.33 ns; shift scan_clk +15.42
ns), and shift hold on scan_clk stood at -0.22 ns before the routing
stage's hold repair.

5. Not checked
==============

* The gate copies multiply the fanout of each enable net; the repair after
  the tree buffers them, and the clock gating checks then met.
* Hold was not repaired or examined at this stage.
* The figures above use placement parasitics. The routed figures are in the
  run record of the routed layout.
