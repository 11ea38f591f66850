.. ===========================================================================
.. handoff.rst    Hand-off views of the routed layout and their checks
.. ===========================================================================

=================
Hand-off views
=================

``make handoff`` builds the views that chip integration takes from the
core and then checks them. Its rules start from the stage outputs
(7_final.odb, 7_final.gds, 7_final.v and the SPEF of each corner), the
constraints and the run-time SRAM views. It was run with ``THREADS=4`` in
a clean clone of commit 9df4884, on the development database: the routed
layout of run record "Padded north strip" (flow of commit a9afb27 through
routing, 2d756b9 after it), copied in with its stamps. No stage reran.
Extraction did, because its script is newer than the copied SPEF, and it
wrote the same files but for the date line. The run took 24 minutes and
ended with every check passed. The views will be rebuilt from the closure
run's database. Every figure that involves the SRAM macros is an
estimate, because the macros have only a typical timing view.

1. Views
========

The folder build/iprx/handoff holds the following files.

======================  ================================================================
File                    Contents
======================  ================================================================
iprx.gds                layout, a copy of 7_final.gds
iprx.lef                abstract with 646 signal pins, VDD and VSS on 27 met5 straps
                        each, and an obstruction over li1 to met4
pin_map.csv             signal pins by edge, layer and port
iprx.v, iprx_pg.v       final netlist without and with supply connections
iprx_CORNER.spef        parasitics at ss, tt and ff
iprx_MODE_CORNER.sdc    constraints of each mode, resolved at each corner
iprx_MODE_CORNER.lib    timing model of each mode (func, shift, capture) and corner
occ_results.csv         OCC capture pulses for 200 trigger phases of each OCC
occ_summary.txt         OCC summary (402 passed, 0 failed)
======================  ================================================================

2. Abstract
===========

The signal pins lie on the outline as the floorplan placed them. The
following table gives them by edge.

=======  =====  =========================================================  ====
Edge     Layer  Ports                                                      Pins
=======  =====  =========================================================  ====
west     met3   fe_data, fe_edge, fe_err, fe_pi_code, fe_thresh, fe_gain    344
north    met2   fill_data, fill_strobe, lclk                                258
south    met2   rxclk, cfg_clk, scan_clk, resets, test_mode, scan_en,        44
                ring ports, scan_in, scan_out
=======  =====  =========================================================  ====

The supply pins are every met5 strap of VDD and VSS, taken from the power
grid's wiring. The database's own supply pins hold 25 of the 27 straps of
each net. write_abstract_lef, which the flow used before, built its pins
from those and covered the whole block on met5 with an obstruction, which
also lay over the supply pins. The new abstract has no met5 obstruction,
since the straps are the only met5 in the layout. li1 to met4 are
obstructed over the whole outline except each signal pin and one spacing
around it, so that a router can land on the pin from outside.

3. Timing models
================

Each model is written by write_timing_model from the final netlist with
the parasitics of its corner, one corner per session. The constraints are
the mode's own, without set_driving_cell and set_load. With them,
write_timing_model counted the clock port's driver into every
clock-to-output arc (0.051 ns on rxclk and lclk at ss). With the SPEF
loaded it also counted the 10 fF output load twice, in the arc's base delay
and again through its load table, so that the arcs came out 0.06 to
0.11 ns late.
The following table gives the model against the block's own timing for
func at ss, in ns, for three sets of model constraints.

==============================  ================  ================  ================
Model constraints               Setup             Hold              Clock-to-output
==============================  ================  ================  ================
as signed off                   -0.012 to +0.033  -0.033 to +0.012  +0.109 to +0.162
without set_driving_cell        -0.017 to +0.006  -0.006 to +0.017  +0.059 to +0.112
without set_driving_cell and    -0.017 to +0.006  -0.006 to +0.017  -0.024 to -0.020
set_load (built)
==============================  ================  ================  ================

The arcs carry no on-chip variation derate, because write_timing_model
sets the constraints' derates aside. A top-level cell derate applies to
the clock-to-output arcs but not to setup and hold. Against the block's
derated timing the model's setup and hold come out up to 0.13 ns lower at
the front-end inputs and 0.31 ns at the ring inputs in capture, both at ss
(column "derated" in section 4). Without derates the earliest and latest
arrival at any output differ by at most 0.005 ns, which is all that the
single clock-to-output arc per output and edge leaves out.

The constraints are written back per mode and corner by write_sdc, also
one corner per session. The register nearest the mean clock arrival, to
which the port budgets refer, depends on the corners loaded. Written with
ss, tt and ff loaded, the func constraints gave a worst hold slack at ff of
0.0371 ns on the hand-off netlist against 0.0420 ns on the database.

4. Checks
=========

``make check-views`` runs four checks, and each fails on an error, a
missing file or an unparsed line.

4.1 Abstract against the layout
-------------------------------

flow/check_views_lef.py reads the GDS in KLayout and looks for metal that
neither a pin nor the obstruction covers. Metal inside a keep-out that
touches its pin counts as the pin's own wire.

.. code-block:: text

   pass outline: GDS extent (0,0;3564.08,1204.96) inside the LEF size 3564.08 x 1204.96
   pass met2: 302 gaps in the cover, 0 uncovered pieces, 301 pin stubs in keep-outs
   pass met3: 344 gaps in the cover, 0 uncovered pieces, 344 pin stubs in keep-outs
   pass met5: 1 gaps in the cover, 0 uncovered pieces, 0 pin stubs in keep-outs
   pass pins: 648 of 648 pins lie on metal of their layer
   pass supplies: VDD VSS on met5
   check_views_lef: passed

4.2 Readers
-----------

flow/check_views.py reads each model with the abstract in OpenROAD, on a
top (flow/check_views_top.v) with one iprx instance. The session compares
the LEF and Liberty pins, places the block in a floorplan, times every
port against a clock and reports one path into the block and one out of
it. It then reads each model in Yosys (read_liberty -lib, hierarchy -check,
with warnings as errors). All 18 sessions passed. The lines of func at ss
follow, and the shift models time 242 input pins instead of 246.

.. code-block:: text

   check_views: 648 pins in the LEF and iprx_func_ss.lib, supplies VDD POWER, VSS GROUND
   check_views: u_iprx placed at (100.00, 100.00) to (3664.08, 1304.96) um
   check_views: iprx_func_ss.lib read, 246 pins with setup checks, 395 outputs timed
   yosys: iprx_func_ss.lib read, hierarchy -check passed, iprx_top has one iprx and 646 port bits
   18 passed, 0 failed

4.3 Model against the block
---------------------------

flow/check_views_model.tcl times the final database with its SPEF and the
mode's constraints at ss and ff, and the model on the check top in OpenSTA
with the same driver (buf_4) and load (10 fF) at the ports. For every port
and transition it takes the figures in the model's own terms: data delay
less the register's clock latency plus setup or hold time, and arrival at
an output after the clock edge. The block is timed without derates for the
comparison, and with them for the "derated" column. Ports under a
set_max_delay bound are not compared.

The tolerance is 0.040 ns on each of the 3,540 figures. The models are
written with ideal slews at their ports, while the block's ports see the
buf_4 slew. Their clock-to-output arcs therefore come out 0.020 to
0.030 ns early at ss and 0.005 to 0.008 ns at ff. A func model written at
ss with a 0.055 ns input transition on every port (the buf_4 slew at the
clock ports) agreed within 0.003 ns, but the partner's slew differs by
corner and chip, so the models keep ideal slews. Setup and hold agree
within 0.017 ns. The tolerance covers both with 0.010 ns to spare and
still catches an arc moved by 0.05 ns.

The following table gives the worst figure of each port group, in ns.

=======  ======  ============  ===============  =======  =======  ======  =======
Mode     Corner  Group         Figure           Block    Model    Diff    Derated
=======  ======  ============  ===============  =======  =======  ======  =======
func     ss      fe_inputs     setup            -1.260   -1.263   -0.004  -1.132
func     ss      fe_inputs     hold             2.039    2.038    -0.001  2.167
func     ss      fe_outputs    clock-to-output  4.346    4.323    -0.023  4.563
func     ss      fill_outputs  clock-to-output  5.544    5.521    -0.023  5.821
func     ss      ring_inputs   setup            1.488    1.478    -0.010  1.758
func     ss      ring_inputs   hold             0.496    0.505    +0.009  0.685
func     ss      ring_outputs  clock-to-output  5.497    5.476    -0.020  5.771
func     ff      fe_inputs     setup            -0.542   -0.545   -0.003  -0.495
func     ff      fe_inputs     hold             0.784    0.784    -0.001  0.832
func     ff      fe_outputs    clock-to-output  1.507    1.500    -0.006  1.582
func     ff      fill_outputs  clock-to-output  1.854    1.848    -0.006  1.947
func     ff      ring_inputs   setup            0.454    0.451    -0.003  0.552
func     ff      ring_inputs   hold             0.177    0.180    +0.003  0.249
func     ff      ring_outputs  clock-to-output  1.956    1.951    -0.005  2.054
shift    ss      scan_inputs   setup            -0.918   -0.914   +0.004  -0.725
shift    ss      scan_inputs   hold             2.488    2.498    +0.011  2.683
shift    ss      scan_outputs  clock-to-output  5.411    5.382    -0.029  5.682
shift    ff      scan_inputs   setup            -0.360   -0.361   -0.001  -0.287
shift    ff      scan_inputs   hold             0.919    0.921    +0.002  0.993
shift    ff      scan_outputs  clock-to-output  1.972    1.964    -0.008  2.070
capture  ss      ring_inputs   setup            0.659    0.659    -0.001  0.971
capture  ss      ring_inputs   hold             1.324    1.324    -0.000  1.555
capture  ss      ring_outputs  clock-to-output  6.325    6.295    -0.030  6.641
capture  ff      ring_inputs   setup            0.128    0.127    -0.000  0.243
capture  ff      ring_inputs   hold             0.504    0.504    -0.000  0.592
capture  ff      ring_outputs  clock-to-output  2.282    2.275    -0.008  2.396
=======  ======  ============  ===============  =======  =======  ======  =======

.. code-block:: text

   check_views_model: 3540 figures compared, 0 outside 0.040 ns or missing
   check_views_model: passed

4.4 Netlist, parasitics and constraints
---------------------------------------

flow/check_views_netlist.tcl reads iprx.v, the SPEF and the resolved SDC
of each mode in OpenSTA at ss and ff, and compares the worst slack with the
database timed with the mode's own constraints (limit 0.001 ns). All six
agree to 0.0001 ns, and match the sign-off figures of run record "Padded
north strip". OpenSTA makes black boxes of the fill and tap cells, which
have no Liberty view.

.. code-block:: text

   check_views_netlist: func ss: worst setup 2.7071 ns (database 2.7071), hold 0.4919 ns (database 0.4919)
   check_views_netlist: func ff: worst setup 5.3596 ns (database 5.3596), hold 0.0420 ns (database 0.0420)
   check_views_netlist: shift ss: worst setup 9.9529 ns (database 9.9529), hold 0.2040 ns (database 0.2040)
   check_views_netlist: shift ff: worst setup 11.2809 ns (database 11.2809), hold 0.0748 ns (database 0.0748)
   check_views_netlist: capture ss: worst setup 2.7071 ns (database 2.7071), hold 0.4919 ns (database 0.4919)
   check_views_netlist: capture ff: worst setup 5.7595 ns (database 5.7595), hold 0.0972 ns (database 0.0972)

The check above compared the worst slacks alone, and a probe in run
record "ECO 1" showed that a changed rxclk period on a path that is not the
worst passed it. The check now also compares the slack of every port's
worst path per clock, kind and transition (flow/check_views_ports.tcl,
block_ports.csv from the database session) within the same 0.001 ns, and
fails on a row that one side lacks. ``make check-views-netlist-test``
(and its eco1- and eco2- forms) runs it on a copy of the resolved func ss
SDC with rxclk at 12.0 ns, where it must fail, and on the SDC as written,
where it must pass. On the development builds of 1.0 and 1.1, with views
written by the recipes' commands:

.. code-block:: text

   1.0 rxclk 12.0 ns: 688 misses, largest fe_data[91] rxclk setup fall: netlist 5.8131 ns, database 5.9342 ns
   1.1 rxclk 12.0 ns: 688 misses, largest fe_err[13] rxclk setup rise, off by -0.1210
   old check on the same SDC: passed (worst setup 1.0837 ns, database 1.0837)
   1.0 and 1.1, func, shift, capture at ss and ff: 1295 to 2494 rows each, largest difference under 0.00005 ns

Register-to-register paths are still compared by the worst slack alone.

4.5 Bad inputs
--------------

Each check was run once on a bad input. For the model check, a copy of
iprx_func_ff.lib had the rising setup of fe_data[5] raised by 0.050 ns, and
the model session and comparison were run on it with the block figures of
the real run:

.. code-block:: text

   $ CHECK_VIEW=model CHECK_MODE=func CHECK_CORNER=ff CHECK_DIR=/tmp/hx/bad/model_func_ff \
         CHECK_LIB=/tmp/hx/bad/iprx_func_ff.lib CHECK_TOP=flow/check_views_top.v \
         FAST_LIB=/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
         SLOW_LIB=x TYPICAL_LIB=x sta -exit -no_init -no_splash -threads 4 flow/check_views_model.tcl
   $ python3 flow/check_views_model.py --tolerance 0.040 --run func ff /tmp/hx/bad/model_func_ff
     func ff fe_data[5] rxclk setup rise: model -0.7012 ns, block -0.7521 ns, off by +0.0509
   check_views_model: 1662 figures compared, 1 outside 0.040 ns or missing
   check_views_model: FAILED

The two models of section 3 that were written with the load failed the
func ss comparison in the same way, each on all 758 clock-to-output
figures of its 1,662.

For the abstract check, the four straps that the database's supply pins
leave out were deleted from a copy of iprx.lef:

.. code-block:: text

   $ klayout -zz -r flow/check_views_lef.py -rd gds=build/iprx/handoff/iprx.gds \
         -rd lef=/tmp/hx/bad/iprx_pin_straps_only.lef
   FAIL met5: 1 gaps in the cover, 4 uncovered pieces, 0 pin stubs in keep-outs
     uncovered met5 at (10.12,626.43;3553.96,628.17)
   check_views_lef: 1 failed

For the readers, fill_strobe was renamed in a copy of iprx_func_tt.lib:

.. code-block:: text

   $ python3 flow/check_views.py --lef build/iprx/handoff/iprx.lef \
         --top flow/check_views_top.v --out /tmp/hx/bad/readers /tmp/hx/bad/iprx_func_tt.lib
   FAIL openroad iprx_func_tt.lib
     Error: check_views.tcl, 41 check_views: pins only in the LEF: fill_strobe, only in iprx_func_tt.lib: fill_strobe_n
   FAIL yosys iprx_func_tt.lib
     ERROR: Module `iprx' referenced in module `iprx_top' in cell `u_iprx' does not have a port named 'fill_strobe'.
   0 passed, 2 failed

For the netlist check, the func constraints written with all three corners
loaded were read at ff:

.. code-block:: text

   $ CHECK_MODE=func CHECK_CORNER=ff CHECK_DIR=/tmp/hx/bad/netlist_func_ff \
         CHECK_NETLIST=build/iprx/handoff/iprx.v CHECK_SPEF=build/iprx/handoff/iprx_ff.spef \
         CHECK_SDC=/tmp/hx/func_written.sdc \
         FAST_LIB=/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
         SRAM_LIB=build/iprx/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib SLOW_LIB=x TYPICAL_LIB=x \
         sta -exit -no_init -no_splash -threads 4 flow/check_views_netlist.tcl
   Error: check_views_netlist.tcl, 32 check_views_netlist: func ff: worst setup 5.3650 ns
   (database 5.3596), hold 0.0371 ns (database 0.0420), off by more than 0.001 ns

5. Not done
===========

* The model does not carry the sign-off derates (section 3). The top
  level must add the setup and hold margin at the model's ports, or time
  the core from the netlist and SPEF. *IPRX receiver core: integration
  notes*, section 11.2, gives the derate and the margins of closure run 2.
* Arcs of ports under set_max_delay bounds (resets, scan ports in func and
  capture, functional ports in shift, front-end and fill ports in capture)
  are written by write_timing_model but not compared.
* The models are characterised at ideal port slews only, so their setup,
  hold and clock-to-output do not follow the slew at the top level.
* No top-level router was run on the abstract. Pin access rests on the
  keep-outs and the GDS comparison alone. The abstract of this run had no
  antenna figures for the pins. They are written and checked since
  (section "Antenna areas and supply netlist").
* iprx_pg.v was not read back by a tool in this run. It is read back since
  (same section).
* The fast-corner hold at the front-end and fill outputs against the
  partners' trees stays open (signoff/pending). The models reproduce the
  block's own clock-to-output and do not change it.

Views of closure run 2
======================

``make signoff`` of run record "Closure run 2" (clean clone of commit
94bdf9c) built every view from that run's final database and checked
them in the same make, with no step restarted. Every check passed:

.. code-block:: text

   check_views_lef: passed          (648 of 648 pins on metal of their layer, supplies VDD VSS on met5)
   18 passed, 0 failed               (OpenROAD and Yosys read each of the nine models)
   check_views_model: 3540 figures compared, 0 outside 0.040 ns or missing
   check_views_netlist: func ss: worst setup 0.9827 ns (database 0.9827), hold 0.4636 ns (database 0.4636)
   check_views_netlist: func ff: worst setup 4.6844 ns (database 4.6844), hold 0.0947 ns (database 0.0947)

The largest model difference was 0.030 ns (shift, ss, scan outputs'
clock-to-output). Each model carries its own corner's figures: at the fe
outputs the ff model gives a shortest clock-to-output of 1.479 ns and the
ss model 4.251 ns, so no fast model took the slow corner's delays. The
models' figures rest on the typical-only SRAM view and are estimates.

Antenna areas and supply netlist
================================

flow/handoff_lef.py now writes ANTENNAGATEAREA on each input pin and
ANTENNADIFFAREA on each output pin of the abstract, on the pin's layer
(LEF 5.8). Each area is the sum over the cell pins on the port's net in
the routed database of the cell LEF figure (dbMTerm getDefaultAntennaModel
getGateArea and getDiffArea, the largest entry of each cell pin, as
OpenROAD's antenna checker takes it). The step of the readers now runs
two more OpenROAD sessions, once each:

* flow/check_views_antenna.py reads the abstract back on the test top and
  compares every pin's areas and layer with the database. It then places
  the block 100 um inside a die, wires each input straight out to the die
  edge on its layer and runs check_antennas -verbose. Every input must be
  reported as a gate, and its partial area ratio times its gate area (the
  wire's metal area) must agree within 1% over the wires of a layer.
* flow/check_views_pg.py links iprx_pg.v with the technology, cell and
  SRAM LEFs and compares every instance, master, port and pin connection
  with the final database. Each POWER pin must be on VDD and each GROUND
  pin on VSS, and the instance count must equal that of iprx.v.

Both ran on the build of run record "Closure run 2" (make signoff in a
clean clone of commit 94bdf9c), held in a clone of a later commit.
``make -n`` showed that make would rerun every stage from the run-time
views on, because the stage stamps in that build are newer than the stage
outputs. No make target was therefore run. The recipes of the LEF rule,
check-views-lef and check-views-readers were run by hand in the
environment that the Makefile exports (``make -s --eval 'dump-env: ;
@env' dump-env``). The other views and their checks are those of the
closure run, unchanged. The LEF differs from the closure run's only by
the antenna lines.

.. code-block:: text

   handoff_lef: build/iprx/handoff/iprx.lef: 646 signal pins, 2 supply pins with 54 met5 straps, obstruction on li1 met1 met2 met3 met4 in 654 rectangles
   handoff_lef: antenna gate area on 251 pins, diffusion area on 395 pins
   check_views_lef: passed
   pass openroad antenna
     check_views_antenna: 646 signal pins, gate area on 251, diffusion area on 395, none on 0
     check_views_antenna: check_antennas took 251 of 251 wired block pins as gates, 210 nets over the ratio
     check_views_antenna: met2: 27 pins, ratio times gate area 14.00 to 14.01 um2
     check_views_antenna: met3: 224 pins, ratio times gate area 30.04 to 30.05 um2
     check_views_antenna: passed
   pass openroad supplies
     check_views_pg: iprx_pg.v linked with 278139 instances, database 278139, iprx.v 278139
     check_views_pg: VDD on 521260 supply pins, VSS on 521260, 0 supply pins elsewhere or open
     check_views_pg: 1174217 pin connections compared with the database, 0 differ
     check_views_pg: passed
   20 passed, 0 failed

The 18 model sessions passed as in the closure run. The wire
areas are those of 100 um at the layer's width (0.14 um on met2, 0.30 um
on met3), so check_antennas used each pin's gate area as written. The
following table gives the pins by area.

==========  =====  ====  ==================
Area        Layer  Pins  Range (um2)
==========  =====  ====  ==================
gate        met3    224  0.1965 to 0.99
gate        met2     27  0.159 to 1.485
diffusion   met3    120  0.3406
diffusion   met2    275  0.3406 to 0.429
==========  =====  ====  ==================

The 210 nets over the ratio are the test top's own 100 um wires, which
exceed the side-area ratio of 400 on the smaller gates. No input net has
a diffusion area inside the block and no output net a gate, so the output
areas are read back and compared but no check_antennas run uses them.

Each check was run once on a bad input. The abstract with its antenna lines
deleted went through flow/check_views.py with the func ss model:

.. code-block:: text

   $ grep -v 'ANTENNAGATEAREA\|ANTENNADIFFAREA' build/iprx/handoff/iprx.lef > /tmp/ho/bad/iprx_no_antenna.lef
   $ python3 flow/check_views.py --lef /tmp/ho/bad/iprx_no_antenna.lef --top flow/check_views_top.v \
         --odb build/iprx/7_final.odb --netlist build/iprx/handoff/iprx.v \
         --pg-netlist build/iprx/handoff/iprx_pg.v --out /tmp/ho/bad/readers build/iprx/handoff/iprx_func_ss.lib
   FAIL openroad antenna
     openroad exited with 1
     check_views_antenna: 646 signal pins, gate area on 0, diffusion area on 0, none on 646
     check_views_antenna: FAILED: 646 pins differ from the database and 646 have no area: cfg_clk gate 0 diffusion 0, database 0.159 and 0; cfg_rst_n gate 0 diffusion 0, database 1.485 and 0; fe_data[0] gate 0 diffusion 0, database 0.1965 and 0; fe_data[10] gate 0 diffusion 0, database 0.1965 and 0; fe_data[11] gate 0 diffusion 0, database 0.1965 and 0
   3 passed, 1 failed

The antenna session with the real abstract and a copy of the technology
LEF without its antenna rules, so that check_antennas checks no layer:

.. code-block:: text

   $ grep -v ANTENNA $TECH_LEF > /tmp/ho/bad/tech_no_antenna_rules.tlef
   $ TECH_LEF=/tmp/ho/bad/tech_no_antenna_rules.tlef openroad -python -exit -no_splash -threads 1 \
         flow/check_views_antenna.py --odb build/iprx/7_final.odb --lef build/iprx/handoff/iprx.lef \
         --lib build/iprx/handoff/iprx_func_ss.lib --top flow/check_views_top.v --report /tmp/ho/bad/antenna_norules.rpt
   check_views_antenna: check_antennas took 0 of 251 wired block pins as gates, 0 nets over the ratio
   check_views_antenna: FAILED: check_antennas took 0 block pins as gates against 251 with gate area: not taken ['cfg_clk', 'cfg_rst_n', 'fe_data[0]', 'fe_data[10]', 'fe_data[11]', 'fe_data[12]', 'fe_data[13]', 'fe_data[14]', 'fe_data[15]', 'fe_data[16]'], not expected []

A copy of iprx_pg.v with the first ``.VPWR(VDD)`` (line 40823) changed to
``.VPWR(VSS)``:

.. code-block:: text

   $ awk '!done && sub(/\.VPWR\(VDD\)/, ".VPWR(VSS)") { done = 1 } { print }' \
         build/iprx/handoff/iprx_pg.v > /tmp/ho/bad/iprx_pg_vpwr_vss.v
   $ openroad -python -exit -no_splash -threads 1 flow/check_views_pg.py --odb build/iprx/7_final.odb \
         --pg-netlist /tmp/ho/bad/iprx_pg_vpwr_vss.v --netlist build/iprx/handoff/iprx.v
   check_views_pg: iprx_pg_vpwr_vss.v linked with 278139 instances, database 278139, iprx.v 278139
   check_views_pg: VDD on 521259 supply pins, VSS on 521261, 1 supply pins elsewhere or open
   check_views_pg: FAILED: 1 supply pins off their net: ANTENNA_1/VPWR on VSS

The derates of *IPRX receiver core: integration notes*, section 11.2, were
tried in OpenSTA on the test top with the func model at ss (not part of
the checks). set_timing_derate -cell_delay on the model's lib cell moved
the latest arrival at fe_gain[0] from 4.988 to 5.237 ns and the earliest
from 4.917 to 4.671 ns, and left the setup and hold slack at fe_data[0]
unchanged. A design-wide -cell_delay derate gave the same figures. A
-cell_check derate of 0.95 and 1.05 raised both slacks (by
0.078 and 0.100 ns), the wrong way. A clock uncertainty of 0.441 ns setup
and 0.191 ns hold on u_iprx/rxclk replaced the clock's 0.3 and 0.05 ns
there and took exactly 0.141 ns more from each slack.

The following was not done.

* The abstract carries no partial metal areas (ANTENNAPARTIALMETALAREA)
  for the block's own wire on each pin's net, so a top-level check does
  not count that metal.
* No top-level router or antenna repair was run on the abstract, and no
  check_antennas run uses the diffusion areas of the outputs.
* The hand-off rules were not run through make on this build, and the
  other views were not rebuilt.
