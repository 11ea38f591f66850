.. ===========================================================================
.. integration.rst    Notes for chip integration
.. ===========================================================================

=======================================
IPRX receiver core: integration notes
=======================================

1. Block
========

IPRX is a hard block of 3,564.08 x 1,204.96 um, 3:1 with its long edge
north. Positions below are measured from its south-west corner. The analog
front end connects on the west edge and the channel array's fill bus on the
north edge. The register ring, the resets, the test pins, the scan ports and
the rxclk, cfg_clk and scan_clk pins are on the south edge. The east edge
has no pins. Eight SRAM macros form a row across the upper part of the
block, with the read side of the line store in a strip above them and the
lanes, deskew, framing and line writer below.

Port, register and packet formats are given in *IPRX receiver core:
interface*, and the design in *IPRX receiver core: specification*.

Layout figures in these notes come from the routed layout of run record
"Closure run 5" (make signoff in a clean clone of commit e6f5869), called
the closure layout below, where a section says so. The input margins of
section 11.2 come from the hand-off check of run record "Closure run 2".
The fe output register range counts the threshold and phase code
registers (100 of the 120 launch registers). Pins, scan chains and
supply straps are given from the routed layout of run record "Padded north
strip", called the padded-strip layout. In the closure layout the scan_in
and scan_out positions, the chains' domains and lengths and the 25 supply
pin straps of each net (VDD from y = 38.08 to 1,177.85 um, VSS from 24.48
to 1,164.25 um) were read from its database and are the same. Every
figure that involves the SRAMs is an estimate (section 10).

The layouts that the present flow builds read antenna views taken from
the layout, so from the global route on they differ from the closure
layout; their die, pins, pin order, macro row and power grid are the
same. Their sign-off and own-check figures, release by release, are in
the README, section "Targets and results", from run record "Sign-off of
the present flow's layouts". A figure below that names the closure layout
is of that layout.

2. Pins
=======

Every signal pin is a rectangle 1.0 um deep at the die edge, on met2
(0.28 um wide) on the north and south edges and on met3 (0.30 um wide) on
the west edge. The following table gives the pins of the padded-strip
layout by bus. Positions along the edge are y on the west edge and x on the
north and south edges.

=====  =====  =============================  ===  ====  =================================
Edge   Layer  Bus or pins                    Dir  Pins  Along the edge (um)
=====  =====  =============================  ===  ====  =================================
west   met3   fe_data                        in     96  16.66 to 398.82
west   met3   fe_edge                        in     96  49.30 to 431.46
west   met3   fe_err                         in     32  81.94 to 442.34
west   met3   fe_pi_code                     out    28  92.82 to 451.86
west   met3   fe_thresh                      out    72  102.34 to 476.34
west   met3   fe_gain                        out    20  126.82 to 483.14
north  met2   fill_data                      out   256  70.15 to 3,477.83
north  met2   lclk                           in      1  1,781.81
north  met2   fill_strobe                    out     1  1,791.47
south  met2   lclk_rst_n, scan_clk,          in      5  1,759.27 to 1,777.67, 4.60 apart
              scan_en, test_mode,                       in this order
              rxclk_rst_n
south  met2   rxclk                          in      1  1,781.81
south  met2   cfg_clk, cfg_rst_n,            in      4  2,845.33 to 2,859.13, 4.60 apart
              ring_data_in, ring_frame_in               in this order
south  met2   ring_data_out, ring_frame_out  out     2  2,863.73 and 2,868.33
south  met2   scan_in                        in     16  286.81 to 3,277.27
south  met2   scan_out                       out    16  288.65 to 3,279.11
east          none
=====  =====  =============================  ===  ====  =================================

The front-end buses are placed lane by lane from the south, 86 pins to a
lane at a pitch of 1.36 um. Within a lane the order is fe_data, fe_edge,
fe_err, fe_pi_code, fe_thresh and fe_gain, each from its lowest bit
northward. The lanes occupy the following spans of the west edge.

=====  ======================
Lane   y (um)
=====  ======================
0      16.66 to 132.26
1      133.62 to 249.22
2      250.58 to 366.18
3      367.54 to 483.14
=====  ======================

fill_data bits 32b to 32b+31 lie over bank b, lowest bit west, 11.04 um
apart, and the group of bank b starts at x = 70.15 + 437.92 b um.
scan_out[i] lies 1.84 um east of scan_in[i], and the pairs are about
199.4 um apart. The supply pins are given in section 8.

3. Clocks
=========

3.1 Clock pins
--------------

rxclk, lclk and cfg_clk are asynchronous to each other. scan_clk is used
only in test mode.

========  ====================  ================  ==========================================
Clock     Frequency             Pin               Root inside the block
========  ====================  ================  ==========================================
rxclk     82.5 MHz (12.121 ns)  south, 1,781.81   clkbuf_8 at the pin, then OCC ``u_occ_rx``
lclk      66 MHz (15.151 ns)    north, 1,781.81   clkbuf_8 at the pin, then OCC ``u_occ_l``
cfg_clk   10 MHz (100 ns)       south, 2,845.33   test clock mux ``u_cfg_clk_mux``
scan_clk  25 MHz (40 ns)        south, 1,763.87   both OCCs and the test clock mux
========  ====================  ================  ==========================================

The rxclk pin is at the middle of the south edge, not on the west edge
beside the front end. The line store's write clock pins span most of the
block's width, and from the west edge the farthest of them is about 3.1 mm
away, which no tree can reach inside the 3.0 ns insertion limit. In the
padded-strip layout every rxclk sink lies within 1.85 mm of the rxclk pin.
The chip's rxclk route from the front end's divider must therefore run to
the middle of the south edge, and its delay to the pin counts in the front
end's launch tree budget.

lclk may stop at any time, within the limits on a stall and on the
average lclk rate that the specification gives for each release at both
rxclk rates (*IPRX receiver core: specification*, section 11.3). The
testbench measures them at both rates, at the worst phase.

A line of fewer than 57 strobed words is an ended line, and the channel
array must drop it. In releases 1.3 and 2.1 every line of 57 strobed words
is one published line, whole, after a stop of any length up to the
longest stall whose loss is still counted, so this rule is enough (*IPRX
receiver core: interface*, section 3).

Releases 1.0 to 2.0 have errata E1 and E2 of the line reader under lclk
stops (specification, section 11.4). E1 makes the limit on a stall that
starts while the reader is idle shorter than the limit in mid-line. E2
puts words of a later line, written into the same slot during a long
stop, into the line read across the stop, and that line can still leave
with all 57 strobed words, so dropping the short lines does not catch it.
A stop within the mid-line limit of those releases never meets E2.

3.2 Partners' trees
-------------------

The ports assume that the front end launches and captures on a clock tree
of 3.0 ns and that the channel array's latch row latches on one of 3.5 ns,
both at ss and counted from the clock edge at the block's pin. At ff the
port check takes 0.40 of these values (1.20 ns and 1.40 ns). A partner tree
is built of the same library's clock buffers, and 0.40 is the largest
ff-to-ss delay ratio of clkbuf_2 to clkbuf_16 over their Liberty tables,
whose ratios run from 0.35 to 0.40 (*IPRX receiver core: specification*,
section 8). A partner tree that differs from these values moves the hold
margin at its ports one for one, so the port check must be rerun with the
partner's own figures.

3.3 Block trees
---------------

Each clock tree is built by the flow in four clkbuf_16 levels below its OCC
or clock mux, and insertion delay counts from the clock pin to every
register and SRAM clock pin. The following table gives the trees of the
closure layout at ss on extracted parasitics (flow/clock_report.tcl), with
the arrival at the port registers.

========  =====  =========  ========  ===============================  ===============
Clock     Sinks  Insertion  Skew      Port registers                   Limits
========  =====  =========  ========  ===============================  ===============
rxclk     3,451  2.898 ns   0.413 ns  fe inputs 2.513 to 2.754 ns,     3.0 / 0.6 ns
                                      fe outputs 2.508 to 2.725 ns
lclk      667    3.242 ns   0.438 ns  fill outputs 2.834 to 3.223 ns   3.5 / 0.6 ns
cfg_clk   382    2.775 ns   0.192 ns  none                             none / 0.6 ns
========  =====  =========  ========  ===============================  ===============

The port registers are brought up to the other sinks of their clock, and
each fast clock is delayed as a whole as far as its insertion limit
allows, and every leaf is then balanced to within 0.25 ns of its clock's
latest sink at placement estimates. The port registers still arrive 0.25
to 0.5 ns (rxclk) and 0.3 to 0.7 ns (lclk) before the partners' trees of
section 3.2; the flow pads the data paths of
the fe and fill outputs for the hold that this costs at ff, so hold at
the partners holds as long as their trees are as assumed.

4. Port timing
==============

Port budgets at ss, 100 C, 1.60 V count from the mean clock arrival at the
block's port registers. Every input is taken as driven by a
sky130_fd_sc_hd__buf_4, and every output drives 10 fF, one repeater input a
short stub away. The following table gives the external delays and the
time left inside the block after the clock uncertainty (0.3 ns on rxclk,
0.4 ns on lclk, 0.1 ns on cfg_clk, 0.05 ns for hold).

=====================================  ========  ==============================  ==========================
Ports                                  Clock     External delay                  Left to the block
=====================================  ========  ==============================  ==========================
fe_data, fe_edge, fe_err (in)          rxclk     4.8 ns max, 1.0 ns min          7.02 ns, hold 0.95 ns
fe_pi_code, fe_thresh, fe_gain (out)   rxclk     5.5 ns max                      6.32 ns
fill_data, fill_strobe (out)           lclk      8.3 ns max, hold 0.5 ns at the  6.45 ns, hold at least
                                                 latch                           0.55 ns
ring_data_in, ring_frame_in (in),      cfg_clk   50 ns max                       49.9 ns
ring_data_out, ring_frame_out (out)
=====================================  ========  ==============================  ==========================

The port check also times the front-end and fill ports against the
partners' trees of section 3.2, setup at ss and hold at ff, with 0.40 of
those trees at ff. A block tree that arrives earlier than its partner's
costs hold at the fe and fill outputs and setup at the fe inputs. The
closure layout gave the following worst slacks; every port passed.

============  ===========  ============================================
Ports         Setup, ss    Hold, ff
============  ===========  ============================================
fe inputs     +5.268 ns    +1.235 ns
fe outputs    +3.608 ns    +0.096 ns (fe_thresh[44])
fill outputs  +1.574 ns    +0.164 ns (fill_data[83])
============  ===========  ============================================

5. Fill bus outside the block
=============================

The latch row of the channel array spans the die, so the fill bus leaves
the north edge spread over the block's width (32 bits over each bank) and
is carried to the latches by repeaters of the chip. The block drives each
fill output into one repeater input about 10 fF away. The repeated wire,
its repeaters and the latch's setup must fit in the 8.3 ns output delay,
and the latch's hold, less the shortest delay of the repeated wire, in the
0.5 ns hold budget. Both count from the lclk arrival at the fill registers,
which the block assumes to match the latch tree of 3.5 ns at ss. fill_data
and fill_strobe change only just after a rising edge of lclk.

6. Resets
=========

Each domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-flop synchroniser on its
domain's clock, so that clock must run for the release to take effect. A
reset of one domain alone leaves the other domains running, with the
effects listed below.

=============  ========================================  ===========================================
Pin            While asserted                            After release
=============  ========================================  ===========================================
rxclk_rst_n    samples are ignored, fe_pi_code 0,        the link is ignored until the first
               fe_thresh 16, 32 and 48, fe_gain 16,      configuration transfer has arrived (about
               line index 0. The lclk reader ends any    1.5 us, and at most 2 us after the
               line in progress (fill_strobe low,        release), so the programmed configuration
               counted as an overrun)                    is kept. The reader's first agreed index
                                                         sample only sets its base index
lclk_rst_n     fill_strobe and fill_data are 0, and any  the first agreed index sample only sets the
               line in progress is ended                 base index, and no line starts until the
                                                         first configuration transfer has arrived
                                                         (about 1.5 us, and at most 2 us after the
                                                         release). Until then the reader acts as
                                                         with fill_enable 0, so a line whose index
                                                         step is agreed before that transfer is
                                                         skipped and not counted
cfg_rst_n      the register file returns to its          the defaults reach both other domains
               defaults, ring_data_out and               about 1.5 us after the release, and at
               ring_frame_out are 0, and no packet is    most 2 us. Until then they keep the
               taken or passed                           programmed configuration. A packet whose
                                                         frame rises in the first cycle after the
                                                         release or later is received from bit 0,
                                                         and a packet already in progress at the
                                                         release is dropped whole
=============  ========================================  ===========================================

While lclk is stopped, the times given for the lclk domain count from when
it runs again. The configuration transfer after an rxclk or lclk reset
crosses from the cfg_clk domain, so cfg_clk must run as well. The host
must not send a ring packet across a cfg reset. The first cycle after the
release of cfg_rst_n is the cfg_clk cycle that starts at the first rising
edge of cfg_clk after the release (interface, section 4.1). Releases 1.0
to 2.0 parse a packet that starts in that cycle from bit 1 (erratum E3,
specification, section 11.4), so with those releases the host must start
no packet before the second cycle after the release. In test mode the
reset synchronisers are bypassed and each pin clears its domain directly.

7. Test
=======

7.1 Modes
---------

Two static inputs set the mode.

=======  =========  =======  ================================================
Mode     test_mode  scan_en  Flops are clocked by
=======  =========  =======  ================================================
func     0          0        rxclk, lclk, cfg_clk
shift    1          1        scan_clk in every domain
capture  1          0        two rxclk and two lclk pulses from the OCCs,
                             scan_clk in the cfg_clk domain
=======  =========  =======  ================================================

7.2 Capture with the OCCs
-------------------------

Each fast clock has an OCC at its root that cuts exactly two full pulses
from the free-running clock once scan_en has fallen. The tester must keep
to the following rules.

* test_mode stays high for the whole test, and every reset pin is held
  inactive while the chains shift.
* scan_clk runs at up to 25 MHz in shift. rxclk and lclk may run or stop
  while the chains shift. They must run while scan_en is low, because the
  OCCs cut the capture pulses from them, and capture is timed at their
  functional periods.
* scan_clk is held low for at least one scan_clk period (40 ns) around
  each scan_en edge, so that the OCCs switch without a runt pulse.
* scan_en stays low for at least 120 ns in each capture. The last capture
  pulse ends up to 69 ns after scan_en falls.
* The cfg_clk domain captures on the scan_clk pulses given while scan_en
  is low.
* The front-end inputs are set before scan_en falls and held until the
  chains shift again. No front-end or fill output is strobed in a capture.
  A reset is released only while the capture clocks are stopped.
* scan_in and the ring inputs are forced 20 ns after a scan_clk rise, and
  scan_out and the ring outputs are strobed 5 ns before the next rise, each
  within 2 ns.

The OCC simulation checks each OCC at 200 phases of the scan_en fall over
one fast-clock period, and every phase gives two full pulses and no runt
(402 checks passed in the make signoff of run record "Closure run 5").

7.3 Scan chains
---------------

The block has 16 scan chains of 4,484 flops in all. Each chain stays in
one clock domain, and chain i runs from scan_in[i] to scan_out[i]. The
SRAMs and the eight OCC registers are not scanned. The flow writes the
flops of every chain, from scan_in on, to scan_chains.order beside the
database. The following table gives the chains of closure runs 3 and 4, which are the same. Each chain is
ordered so that no hop between flops is longer than 300 um (900 um in
lclk) and no port hop longer than 1,800 um.

=====  =======  =====  =================  ==================
Chain  Domain   Flops  scan_in x (um)     scan_out x (um)
=====  =======  =====  =================  ==================
0      rxclk    330    286.81             288.65
1      rxclk    329    486.45             488.29
2      lclk     329    685.63             687.47
3      cfg_clk  380    884.81             886.65
4      rxclk    330    1,084.45           1,086.29
5      rxclk    330    1,283.63           1,285.47
6      rxclk    329    1,482.81           1,484.65
7      rxclk    330    1,682.45           1,684.29
8      rxclk    330    1,881.63           1,883.47
9      rxclk    330    2,081.27           2,083.11
10     rxclk    329    2,280.45           2,282.29
11     rxclk    330    2,479.63           2,481.47
12     cfg_clk  2      2,679.27           2,681.11
13     rxclk    73     2,878.45           2,880.29
14     rxclk    73     3,077.63           3,079.47
15     lclk     330    3,277.27           3,279.11
=====  =======  =====  =================  ==================

The scan shift simulation of the closure layout's netlist passed all 16
chains, and shift timing met at every corner (worst hold +0.030 ns at ff).

8. Power
========

The block has one supply of 1.8 V, with the supply pins VDD and VSS. Inside
the block they connect the cells' VPWR and VPB or VGND and VNB and the
SRAMs' vccd1 or vssd1 pins, and the SRAMs have no supply pins of their own
at the boundary. The supply pins are horizontal met5 straps 1.6 um wide,
which run from x = 10.12 to 3,553.96 um at a pitch of 27.2 um per net, VSS
13.6 um south of each VDD strap. The following table gives the straps of
the padded-strip layout by their centres.

=====  ======  =====================================  ===================================
Net    Straps  South of the macro row, y (um)         North strip, y (um)
=====  ======  =====================================  ===================================
VDD    25      22 straps, 38.08 to 609.28             1,123.45, 1,150.65, 1,177.85
VSS    25      22 straps, 24.48 to 595.68             1,109.85, 1,137.05, 1,164.25
=====  ======  =====================================  ===================================

The four met5 straps that the block lays over its macro row are part of its
own grid and are not pins. The chip's grid connects to the pin straps on
met5.

The specification limits static IR drop to 3% of the supply per rail, and
the limit is shared with the chip's grid. The block's own static drop is
3.96 mV (0.22% of 1.8 V) from ideal supplies at its met5 pins in the
closure layout, an estimate that takes each SRAM at 3 mW. The chip's grid
may therefore drop at most 2.78% (50 mV) per rail up to the block's
straps. The sign-off power of the closure layout is 97.6 mW, also an
estimate. Inside the macro row the block's met4 straps stand at least
2.5 um from every SRAM pin edge.

9. Keep-outs
============

The floorplan reserves the following areas inside the block. None of them
needs space outside its outline.

===================  ============================================================
Area                 Rule
===================  ============================================================
Core margin          10.12 um east and west, 10.88 um north and south, no cells
Macro halo           2.0 um around each SRAM, no cells
Channels             nine channels of 40.02 to 40.88 um between and beside the
                     macros, under a soft blockage that reaches 20 um beyond the
                     row. The flow keeps every cell that is not on an SRAM or
                     clock net out of the mouths and out of the channel centre,
                     leaving a 10 um strip beside each pin edge for the SRAM
                     nets' buffers, ties and diodes
North strip          89.23 um between the macro row and the core's north edge,
                     for the latch fill and the read capture registers, whose
                     cells are padded by one site each side
===================  ============================================================

The block uses met1 to met4 for its signals and met4 and met5 for its grid
over its whole area. The chip must therefore route no signal across the
block, and its met5 over the block must keep clear of the block's straps.

10. SRAM estimates
==================

The SRAM macro has only a typical view (tt, 25 C, 1.8 V), which the
sign-off timing uses at every corner. Its own delays carry a derate of
10% (0.90 early, 1.10 late) against 5% for every other cell. Every timing
figure that involves the SRAMs, including the timing models, is therefore
an estimate, and so are the power and IR drop figures, which take each
SRAM at 3 mW.

11. Hand-off views
==================

The following views are handed to chip integration. ``make handoff``
writes them under build/iprx/handoff from the final database and then
checks them (``make check-views``). None of them is kept in the
repository.

Release 1.1 has the same set of views, written from the ECO's final
database under build/iprx_eco1/handoff by ``make eco1-handoff`` and checked
in the same way. Its outline, pins, pin order, clock tree and placement
are those of 1.0, so only the netlist, the parasitics, the timing models
and the GDS change. Integration that holds 1.0's abstract can take 1.1's
GDS and models without a new floorplan.

Release 1.2 (ECO 2, power and area recovery) writes the same set under
build/iprx_eco2/handoff with ``make eco2-handoff``. Its function, outline,
pins, pin order, clock tree and cell places are those of 1.1, and only cell
masters, 391 antenna diodes in free sites, the routing of the swapped
cells' nets, the netlist, the parasitics, the timing models and the GDS
change. Its port timing moves
with the downsized cells: outputs launch later at ss and the fill outputs
earlier, since their hold chains are shorter, so the 1.2 models must be
taken with its GDS. Every model and the hand-off netlist are checked
against the 1.2 database as for the earlier releases.

======================================  ==============================================
File                                    Contents
======================================  ==============================================
iprx.gds                                the routed block, cells streamed from the
                                        PDK's GDS
iprx.lef                                outline, signal pins on their edges and
                                        layers with their antenna areas, every met5
                                        strap of VDD and VSS as a supply pin, li1 to
                                        met4 obstructed over the block except each
                                        signal pin and one spacing around it
pin_map.csv                             every pin with its edge, layer and position
iprx_MODE_CORNER.lib                    a timing model for each mode (func, shift,
                                        capture) at ss, tt and ff, each written in a
                                        session of its own from the routed parasitics
                                        of its corner
iprx.v, iprx_pg.v                       the final netlist without and with supply pins
iprx_CORNER.spef                        extracted parasitics at ss, tt and ff
iprx_MODE_CORNER.sdc                    the constraints of each mode, with the port
                                        budgets written out against the register that
                                        carries the mean clock arrival at that corner
occ_results.csv, occ_summary.txt        the pulse count and widths for each OCC and
                                        trigger phase, with a summary
======================================  ==============================================

The timing models are written from the mode constraints without driving
cells and loads and at ideal port slews. The check against flat timing of
the block allows 0.040 ns, because the ideal port slews put clock-to-output
up to 0.030 ns early at ss. Each file's header states that the SRAM figures
rest on the typical-only view. OpenROAD reads iprx_pg.v back with the cell
and SRAM LEFs, and every instance and pin connection, supplies included,
matches the final database (run record "Hand-off views", section "Antenna
areas and supply netlist").

The chip's grid may use met5 between the block's straps. met4 is
obstructed over the whole block.

11.1 Antenna areas
------------------

Every signal pin of iprx.lef carries the antenna area of its net inside the
block, on the pin's layer, so that the chip's antenna check and repair
count the block's gates at the end of a top-level wire. An input pin has
ANTENNAGATEAREA, the gate area of the cell inputs on its net, and an output
pin ANTENNADIFFAREA, the diffusion area of its driver. No input net of the
closure layout has a driver or a diode inside the block, and no output net
has a gate. The areas are the cell LEF figures summed over the routed
database. The following table gives them for the closure layout.

=======================================  =====  ====  ==========================
Pins                                     Layer  Pins  Area (um2)
=======================================  =====  ====  ==========================
fe_data, fe_edge, fe_err (in)            met3    224  gate 0.1965, fe_err up to
                                                      0.99
rxclk, lclk, cfg_clk, scan_clk (in)      met2      4  gate 0.159 to 0.852
resets, test_mode, scan_en (in)          met2      5  gate 0.7425 to 1.485
ring_data_in, ring_frame_in (in)         met2      2  gate 0.852
scan_in (in)                             met2     16  gate 0.852 to 1.485
fe_pi_code, fe_thresh, fe_gain (out)     met3    120  diffusion 0.3406
fill_data, fill_strobe (out)             met2    257  diffusion 0.429
ring_data_out, ring_frame_out,           met2     18  diffusion 0.3406
scan_out (out)
=======================================  =====  ====  ==========================

From commit 283f495 on, the flow reads run-time cell LEFs in which the
antenna diode's pin has no gate area (its layout has none), so on the
layouts that the present flow builds a diode on an input pin's net adds
ANTENNADIFFAREA to that pin and no gate area; the abstract's areas still
come from the final database and its check (check_views_antenna) still
compares them with it.

The input gates are small, so a short top-level wire can exceed the ratio.
In the view check of the closure layout (run record "Hand-off views",
section "Antenna areas and supply netlist") a straight 100 um wire on the
pin's layer exceeded the side-area ratio of 400 on 210 of the 251 inputs,
so the chip's antenna repair must protect the block's inputs like any other
gate. The abstract
carries no partial metal areas, so the block's own wire on a pin's net is
not counted at the top. The block's own antenna check covers that wire.

11.2 On-chip variation on the timing models
-------------------------------------------

The block is signed off with a derate of 0.95 early and 1.05 late on every
cell and net delay, and 0.90 and 1.10 on the SRAM macros, whose
typical-only view serves at every corner. ``write_timing_model`` sets the
derates aside, so each model's arcs are the block's own delays at its
corner with no derate. Every figure that involves the SRAMs is an estimate
(section 10). The chip applies the block's derate to the model's cell.

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95 [get_lib_cells */iprx]
   set_timing_derate -late  -cell_delay 1.05 [get_lib_cells */iprx]

A design-wide cell derate of the same figures at the top has the same
effect on the model. This scales each clock-to-output arc, which holds the block's clock tree and
output path, by the same factor as the block's own derates. On the view
check's test top the func model at ss gave a latest arrival at fe_gain[0]
of 4.988 ns, and 5.237 ns with the cell derate. The block's derates move
the worst fe output figure from 5.475 to 5.749 ns, also 1.05 times. A cell
delay derate leaves the setup and hold checks at the inputs unchanged. A
``-cell_check`` derate must not be used, because it scales the check
figures themselves, and a negative setup figure (fe inputs) or a hold figure
then comes out more optimistic. The inputs need the following margins on
top of the model's figures, in ns. Each is the largest difference in its
port group between the block's derated and plain timing in the hand-off
check of run record "Closure run 2". With the derates both the setup and
the hold requirement grow.

=======  =============  =========  ========  =======  ========  =======
Mode     Ports          Clock pin  Setup ss  Hold ss  Setup ff  Hold ff
=======  =============  =========  ========  =======  ========  =======
func     fe inputs      rxclk      0.141     0.141    0.053     0.053
func     ring inputs    cfg_clk    0.316     0.234    0.118     0.101
shift    scan_in        scan_clk   0.260     0.260    0.098     0.098
capture  ring inputs    scan_clk   0.363     0.281    0.136     0.119
=======  =============  =========  ========  =======  ========  =======

The tt models were not compared, and the ss margins can be used for them.
One way to apply a margin is a clock uncertainty on the block's clock pin,
set to the chip's own uncertainty of that clock plus the margin, because an
uncertainty on a pin replaces the clock's there. It acts only on checks
captured at the block's inputs, so it leaves the clock-to-output arcs
alone. For func at ss with the block's own rxclk uncertainty:

.. code-block:: tcl

   set_clock_uncertainty -setup [expr {0.30 + 0.141}] [get_pins u_iprx/rxclk]
   set_clock_uncertainty -hold  [expr {0.05 + 0.141}] [get_pins u_iprx/rxclk]

The other way is to time the block flat from iprx.v and the SPEF with its
own constraints.

12. Open items
==============

The sign-off status of each release on the layout that the present flow
builds, and the open items of the project, are in the README (sections
"Releases", "Targets and results" and "Open items"). The closure layout
of release 1.0 was signed off by run record "Closure run 5". The
following points remain for the chip team.

* lclk's skew (0.438 ns against 0.6 ns in the closure layout) is set by the drift between the
  tree's hubs from placement estimates to extracted parasitics, which
  spread over 0.297 ns in the closure layout, more than the 0.26 ns that
  the flow's balance window was sized for. A new layout of the block can
  come out closer to the limit.
* In the closure layout the net u_fill/_0768_ has guides of 535 um for
  64 um of pin extent, and its driver was sized up twice by the ECO stage
  to meet the slew limit.

* The timing models carry no derates, so the chip adds them (section
  11.2), and they assume ideal port slews (section 11).
* Every SRAM figure rests on the typical-only view (section 10).

13. Speed grade 100 MHz
=======================

Release 2.0 is the 100 MHz speed grade of the block. It drops into the
place of release 1.1: the outline (3,564.08 x 1,204.96 um), the macro row
and all 646 signal pins are those of release 1.1, compared pin by pin on
the grade's databases, and the hand-off abstract is compared with that of
release 1.0, whose die and pins 1.1 keeps, in make signoff
(grade100-signoff-lef). The function is release 1.1's.
Release 2.1 is the speed grade with the function of release 1.3, on a
layout of its own that keeps release 1.1's die, pins and pin order.
Figures of the grade's layout in this section are release 2.0's, from the
layout of record of run record "Speed grade 2.0" (sections 10 to 13, flow
of commit 96ee7a1), signed off by the sign-off command. Release 2.0's
abstract keeps 1.1's die and every pin in place, but 26 input pins carry
other antenna gate areas, so the chip's antenna check must read release
2.0's abstract.

13.1 Clocks
-----------

rxclk runs at 100 MHz (10.000 ns). lclk, cfg_clk and scan_clk, the port
budgets in ns, the partners' trees of section 3.2, the insertion limits
(3.0 ns rxclk, 3.5 ns lclk) and the skew limit of 0.6 ns are those of the
base grade. In capture the rxclk OCC passes its two pulses at 10.000 ns.

13.2 lclk stalls
----------------

The grade's line time at full rate and its limits on lclk stalls and on
the average lclk rate are the 100 MHz column of the specification, section
11.3, in the rows of release 2.0 or release 2.1.

13.3 Errata
-----------

Release 2.0 has errata E1 and E2 of section 3.1 and erratum E3 of
section 6 (specification, section 11.4). Release 2.1 has none of them.

13.4 Spare cells
----------------

Release 2.0 carries 41 spare-cell groups for metal-only ECOs (410 cells,
0.993% of the cell area at placement). Each group holds two inv_2, one
inv_4, two nand2_2, two nor2_2, one mux2_2, one sdfrtp_1 and a conb_1 tie,
with inputs tied. Each flop is clocked from the nearest leaf of its
domain's tree and counted in the insertion and skew figures. The table
gives the groups by domain, with the flops' placed locations.

========  ======  =====================  =====================  ==========================
Domain    Groups  Flop x (um)            Flop y (um)            Region
========  ======  =====================  =====================  ==========================
rxclk     32      21.4 to 2,783.2        74.8 to 618.8          south, within 2.0 mm of
                                                                the rxclk pin
lclk      6       270.3 to 3,177.5       1,146.5 to 1,181.8     north strip
cfg_clk   3       119.4 to 496.6         311.4 to 409.4         beside the ring
========  ======  =====================  =====================  ==========================

The hand-off gives every spare cell with its instance, master, domain,
location and group in spare_cells.csv (grade100-spare-list, from the final
database).

13.5 SRAM figures
-----------------

Every SRAM timing and power figure of the grade rests on the macro's
typical-only view, with its own delays derated by 10% (0.90 early, 1.10
late) as in section 10, and is an estimate. So are the grade's power and
IR drop figures, which take each SRAM at 3 mW: 107.14 mW in the bench
workload at 10.000 ns and a static drop of 4.19 mV (0.23%) in the layout
of record, which leaves the chip's grid 2.77% of the 3% per rail.
