.. ===========================================================================
.. present_flow_signoff.rst    Sign-off of the present flow's layouts
.. ===========================================================================

==================================================
Sign-off of the present flow's layouts
==================================================

Run record "Antenna views from the layout" left release 2.1's layout with
one slew miss and release 1.3's layout unfinished, and no `make signoff`
had run on the present flow. This record gives the cause of the slew
misses of both releases, the in-place rounds' repeaters that mend it, the
development builds of the two releases from their routing fix stage on,
and `make signoff` in a clean clone.

1. Cause
========

Both misses sit on nets that the routing fix stage (grade/route_fix.tcl)
routes again. In its incremental global route's view the tracks of the
channel between banks 0 and 1 were taken (section 4), and the route sent
each net round a bank, mostly on met1 and met2 (wire lengths read from the databases of the development
builds of run record "Antenna views from the layout"):

* release 2.1: net4375, from the hold buffer hold4392 (buf_16) to the
  index synchroniser input stage1[6]: 374 um of wire before the fix stage,
  1,658 um after it, for 365 um between its pins;
* release 1.3: u_store/g_bank[0].held_data[30], from its flop
  (sdfxtp_4): 60 um of wire before the fix stage, 1,751 um after it, for
  208 um between its pins.

On net4375 of that build the slow corner's extraction gives 0.28 pF of wire, 0.37 ns of
wire delay and 0.72 ns of slew at the far pin with a buf_16 driving it.
No drive meets the slew limit over such a wire: the in-place rounds
upsized the driver where they could and otherwise hung the far loads on
a buffer at their centre, which left the long wire ahead of that buffer
(2.1: the split buffer's input at 0.85 ns against 0.75 ns after three
rounds; 1.3: 1.65, then 1.61 ns at the split buffers' inputs, and
held_data[30]_reg/Q at 1.34 ns). Release 2.1 had two more such nets from
its fix stage: net4372 (hold4389 to the other index synchroniser input)
and net4799, with 2,463 and 2,436 um of guides for 334 and 664 um between
their pins.

2. Mend
=======

The global-route stage already gives a short net that the route takes
round a bank repeaters along its guides (run record "Slew", section 14).
The in-place rounds (flow/6_2_size.tcl) now apply the same rule to every
net with a slew or capacitance miss in their count: where the net's
guides run more than twice its pins' extent plus 300 um, DETOUR_BUFFER
(buf_4) repeaters go evenly along the guides to the farthest far load, at
most DETOUR_REPEAT_UM (400 um) apart, each in the nearest free place
outside the channels' bands and mouths (which clear_channels keeps free
of repair cells), and the far loads hang on the last of them; the
driver keeps its cell. Other misses are mended as before. The path
procedures are those of the global-route stage, copied into
flow/guide_paths.tcl so that that stage's inputs stay as they were. The
0.75 ns limit and every check are unchanged.

A dry run of the first in-place round on each fix stage's database gave:

* release 2.1: 12 repeaters on net4375, net4372 and net4799; after the
  incremental global route the pieces take 303 to 752 um of guides;
* release 1.3: 4 repeaters on held_data[30] (2,146 um of guides for 178 um
  between its pins); the pieces take 297 to 552 um;
* release 1.0: no such net; the round makes the same three resizes and one
  diode as before. Release 2.0's count is 0 0 0 and the round does not run.

3. Development builds
=====================

Releases 2.1 and 1.3 were built again on the development checkout from
the databases of their routing fix stage that the development build of run
record "Antenna views from the layout" had made (the change touches no
earlier stage), at
7 threads each, side by side; `make r21-final` and `make r13-final` ran
the in-place rounds, the patch and the finish. The counts are antenna
nets, slew and capacitance misses on extracted wires at ss.

* Release 2.1, buf_4 repeaters (commit 4426226): count before round 0
  0 16 0; round 0 put 12 repeaters on three nets; counts after rounds 0
  and 1: 3 0 0 and 2 0 0; round 2 placed two more diodes, and the run was
  stopped before its count for the change below.
* Release 1.3, buf_4 repeaters: count before round 0 2 7 0; round 0 put 4
  repeaters on held_data[30], resized two drivers and placed a diode;
  counts after rounds 0 and 1: 2 0 0 and 0 0 0. The finish was stopped
  for the change below.
* Release 2.1, buf_8 repeaters (commit cce9129): round 0 put 12 repeaters
  on the same three nets; count after it 0 0 0.
* Release 1.3, buf_8 repeaters: round 0 as above with buf_8; count after
  it 1 0 0 (u_fill/_1384_/A); round 1 placed a diode beside it; count
  after it 0 0 0.

With buf_4 repeaters the antenna nets left were the repeaters' own inputs
(size_detour_size_0_7/A and size_detour_size_0_11/A of release 2.1, side
area ratios of 659 to 900 on met1 islands without diffusion against 400);
a diode beside each, twice, did not end them, and the report still found
the gates' met1 islands without diffusion. With buf_8 repeaters no
repeater input failed.

4. Sign-off of the development builds
=====================================

On the development builds of section 3 (buf_8 repeaters), with the
stages' inputs those of commit cce9129:

* `signoff run --record` gave ``SIGNOFF PASS iprx-13: 29 passed`` and
  ``SIGNOFF PASS iprx-100-21: 29 passed`` (not applicable: frozen,
  rebuilt, levels, faults, record). The rows of runs/signoff.csv for both
  follow these runs (commit f36af1f); every figure lies within 2% of the
  row it replaced. runs/present_flow_1_3_summary.txt and
  runs/present_flow_2_1_summary.txt hold every check's verdict and the
  slack table, the _paths files the worst paths (flow/run_excerpts.py).
  `signoff run signoff/iprx_13.toml --release` on the same build, with
  those rows committed, gave ``SIGNOFF PASS iprx-13: 30 passed; not
  applicable: frozen, rebuilt, levels, faults``.
* The own GDS antenna check (flow/gds_antenna.py, 10% margin) found no
  island over the limit and none within 10% below it on either GDS.
* The own steps (`make -k r13-signoff-* r21-signoff-*` without the
  hand-off views) passed on release 2.1: trees, ports, scan shift (16 of
  16 chains), OCC (402), reset (32), utilisation, SRAM nets (0 over), scan
  hops (0 over) and clock drift. On release 1.3 every step passed but the
  scan hop check of the final layout, which finds one hop over its bound:

  .. code-block:: text

     scan_hops: FAIL chain 2 hop 2319.3 um over 900 um (direct 622.7, wire 393.0)
       u_store/g_bank[0].held_data[30]_reg -> u_bridge_l_cfg/held[23]_reg/SCD on net4693
       (wire4710, wire4711, wire4712, size_detour_size_0_3, size_detour_size_0_2,
        size_detour_size_0_1, size_detour_size_0_0)

  This is chain 2's crossing that the routing fix stage sends through
  three buffers in the west face strip of the channel between banks 0 and
  1 (wire4712 at y 1,022.7 um, wire4711 at 865.0 um, wire4710 at
  704.5 um). The fix stage's global route took the net from the flop to
  wire4712 round bank 0 (2,146 um of guides, 1,751 um of wire), and the
  in-place rounds' repeaters that end its slew miss stand along that
  route, so the hop, measured pin to pin through its buffers, now follows
  it. Without repeaters on the net, the measure takes the straight leg
  from the flop to wire4712, whatever the wire's route. A probe on the fix
  stage's database moved wire4712 to y 1,090 um, just below the channel's
  north mouth: the global route still took the net round bank 0
  (1,863 um of guides), so in the incremental global route's view the
  mouth has no track for a net from the north strip. The own check is
  not eased; the miss stands in signoff/pending as a project row
  (own-iprx-13:scan-hops:chain2), and release 1.3 is not signed off by
  the project's rule.

5. A trial for release 1.3's hop (not in the flow)
==================================================

The probe of section 4 with the global route's layer adjustments at 0.9
on met1 to met4 before the incremental route (so that every gcell reads
as full and a detour gains nothing) took the net straight, 186 um of
guides; at 0 it took 1,870 um. A trial copy of the in-place round
(kept out of the tree) therefore set those adjustments before its
incremental route and put the detoured net's repeaters along the straight
path from the driver to the far load (one repeater where that path needs
none, so that the net is routed again) instead of along its guides. On
release 1.3's fix stage database, one round:

* held_data[30] got one buf_8 at (444.82, 1,109.76) um, at the channel's
  north mouth; the flop's net took 179 um of guides and 93 um of wire,
  the repeater's net to wire4712 186 um of guides and 107 um of wire,
  through the mouth;
* the detailed router ended with 150 violations, all of the kind that the
  SRAM pin patch (stage 6.4) mends at the macros' met4 landings, as every
  round of the flow does (the flow's rounds end with 150 to 154);
* the count after the round was 0 0 0 (the flow's first round leaves
  1 0 0), and the hop check on that database found no hop over its bound:
  chain 2's longest hop is 839.5 um.

The trial did not run the access check's unblocking step, the patch, the
finish or any sign-off step, and it was run on release 1.3 alone. It is
the next attempt for the hop; to enter the flow it must run in the
in-place stage of every release and be signed off from a clean clone.

6. make signoff in a clean clone
================================

``make signoff SIGNOFF_THREADS=4`` started at 01:01 in a fresh clone of
commit 4426226 with an empty build folder and an empty HOME, at the
pinned thread counts (releases 1.0 and 2.0 at 8, 1.3 and 2.1 at 7), while
the development builds of section 3 and CI shared the machine. At 02:20,
while release 1.0 was in its repair rounds, the clone was brought forward
to commit cce9129 (the buf_8 repeaters: flow/6_2_size.tcl, a comment of
flow/config.mk and the README changed). make runs a stage's stamp when it
first reaches the stage, so the top-level make had stamped release 1.0's
in-place stage with the script of 4426226, and the stage then ran the
script of cce9129; the sub-make that follows the layout in `make signoff`
found the stamp changed and ran 1.0's in-place stage, patch and finish again (03:33
to 03:57). No other input changed on the way, and every stage of the
grade's three layouts, which began at 03:57, ran on the inputs of
cce9129.

Release 1.0's group passed all 12 of its steps:

.. code-block:: text

   SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-command, signoff-clocks, signoff-ports, signoff-scan, signoff-occ,
   signoff-reset, signoff-utilisation, signoff-sram-nets, signoff-scan-hops,
   signoff-clock-drift, signoff-gds-antenna, handoff: passed

The record check compared the run with runs/signoff.csv and passed (18
of 18 items). Release 1.0's final DEF and netlist are byte-identical to
those of the development build of run record "Antenna views from the
layout", and every figure of the README's table for 1.0 is the same in
both: setup +1.072 ns, hold +0.0426 ns, trees at ss rxclk 2.894 /
0.410 ns and lclk 3.242 / 0.443 ns, the own GDS check 0 islands over the
limit and 1 within 10% below it.

The repair rounds' counts of the grade's three layouts in the clean run
equal those of the development builds as far as they ran: release 2.0
39 0 0, 4 0 0, 0 0 0, then 0 0 0 after the fix stage; release 1.3 34 6 0,
2 4 0, then 2 7 0 after the fix stage; release 2.1 30 9 0, 2 5 0.

Release 2.0's group: the layout step and the sign-off command passed,

.. code-block:: text

   SIGNOFF PASS iprx-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record compared, and so did the trees (rxclk 2.950 / 0.452 ns,
lclk 3.218 / 0.397 ns), ports, scan shift (16 of 16), OCC (402), reset
(32), utilisation (42.23%), SRAM nets (0 over), scan hops (0 over), clock
drift and the GDS antenna step (0 over, 0 within 10%).
runs/present_flow_1_0_summary.txt and runs/present_flow_2_0_summary.txt
(with their _paths files) are flow/run_excerpts.py's excerpts of the two
sign-off runs. Its hand-off
views with their checks and its LEF comparison with 1.0's abstract were
still running when this record was written. Its final DEF is
byte-identical to the development build's.

Release 1.3's layout step passed (in-place counts 2 7 0, 1 0 0, 0 0 0, as
in section 3), and its final DEF and netlist are byte-identical to those
of the development build of section 3, on which section 4's sign-off ran;
its sign-off command was running when this record was written. Release
2.1's layout was in its routing fix stage.

Under this load (three grade layouts side by side after 1.0, with 1.0's
sign-off steps beside them), the grade's layouts took over three hours
each, so the run could not end within the session in which it started;
the processes end with the session. No `make signoff` has therefore run
to its end on the present flow, and the run's last lines were not
reached.

7. Open
=======

* Release 1.3's chain 2 hop: 2,319.3 um against the own lclk bound of
  900 um (section 4). It stands in signoff/pending as a project row, and
  release 1.3 is not signed off by the project's rule. The trial of
  section 5 is the next attempt.
* `make signoff` from a clean clone has not run to its end on the present
  flow (section 6), so the design is not signed off by the project's
  rule, whatever the development builds give.
* On the development builds of 1.3 and 2.1 the hand-off views and their
  checks were not made, and release 2.1's `--release` run was not made.
* flow/guide_paths.tcl copies the path procedures of the global-route
  stage, which keeps its own copy so that its stamp and results stay.
