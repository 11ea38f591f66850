# IPRX receiver core

IPRX is the four-lane PAM4 receiver core of a 1,440-channel display source
driver, built on sky130 (sky130_fd_sc_hd cells and eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros). It decodes the front end's
samples, closes a phase loop and adapts the slicers of each lane, aligns
and descrambles the lanes, checks line packets by CRC-16, stores lines in a
ring of four in the SRAMs, and reads each line out as 57 words of 256 bits
on the fill bus at lclk. A register ring configures it. rxclk runs at
82.5 MHz, lclk at 66 MHz.

![Routed layout of release 1.0](runs/layout.png)

## Releases

| Release | Function | rxclk | Built by | Errata E1 to E3 |
|---|---|---|---|---|
| 1.0 | the specification's function | 82.5 MHz | `make final` (build/iprx) | yes |
| 1.1 | 1.0 with ECO 1: the error counters hold at 0xFFFF | 82.5 MHz | `make eco1`, at commit f11b994 | yes |
| 1.2 | 1.1 with ECO 2, a power and area recovery | 82.5 MHz | `make eco2`, at commit f11b994 | yes |
| 2.0 | 1.1's function, 100 MHz speed grade | 100 MHz | `make grade100-final` (build/iprx_100) | yes |
| 1.3 | 1.1's function with the fixes of E1 to E3 | 82.5 MHz | `make r13-final` (build/iprx_13) | no |
| 2.1 | 2.0's function with the same fixes | 100 MHz | `make r21-final` (build/iprx_100_21) | no |

A new design should take release 1.3 or 2.1. Each release keeps the die
(3,564.08 x 1,204.96 um), pins and pin order of release 1.0. Section
"Release notes" gives what each adds.

The design is signed off by the project's rule when one `make signoff`
rebuilds every layout from a clean checkout to GDS, gives SIGNOFF PASS at
every level, and every own script passes.

The design is not signed off: release 1.3's final layout has one scan hop
over the project's own bound (chain 2, 2,319.3 um against 900 um; section
"Open items" and signoff/pending), and no `make signoff` from a clean
clone has yet run to its end on the present flow. In `make signoff` in a
clean clone of commit cce9129 (run record "Sign-off of the present flow's
layouts", section 6), release 1.0's group passed all 12 of its steps with
`SIGNOFF PASS iprx: 30 passed`, and release 2.0's gave `SIGNOFF PASS
iprx-100: 30 passed` and passed every own step that had ended
(its hand-off views with their checks and its LEF comparison with
1.0's abstract were still running); the groups of releases 1.3 and 2.1 had not ended when this
was written. Release 1.3's layout from that run is byte-identical (DEF
and netlist) to its development build, on which `signoff run --release`
gives `SIGNOFF PASS iprx-13: 30 passed`; release 2.1's development build
gives `SIGNOFF PASS iprx-100-21: 29 passed` with `--record`. On both, every
other own script that was run passes (their hand-off views were not made
there).

## Targets and results

The table compares the specification's targets with the figures of the
layouts that `make` builds, all from these runs: releases 1.0 and 2.0 from `make signoff` in a clean clone of
commit cce9129, releases 1.3 and 2.1 from their development builds of the
same flow (run record "Sign-off of the present flow's layouts", sections
3, 4 and 6). Sign-off figures are
the sign-off command's (check named); own figures come from the project's
scripts (make step named). Power, IR drop and every figure that involves
the SRAMs rest on the macro's typical-only view and are estimates.

| Target | Limit | 1.0 | 2.0 | 1.3 | 2.1 | Source |
|---|---|---|---|---|---|---|
| Run of the figures | | clean clone of cce9129, make signoff | clean clone of cce9129, make signoff | development build, flow of cce9129 (layout byte-identical to the clean run's) | development build, flow of cce9129 | |
| rxclk period |  | 12.121 ns | 10.000 ns | 12.121 ns | 10.000 ns | design file |
| Payload per rxclk (bench workload) | at least 64 bits | 64 | 64 | 64 | 64 | sign-off bench |
| Fill cycles per line | at most 57 | 57 | 57 | 57 | 57 | sign-off bench |
| Phase loop latency | at most 5 cycles | 5 | 5 | 5 | 5 | sign-off bench |
| Mutants caught, all / control | 85% / 70% | 93.3% / 90% | 96.7% / 90% | 93.3% / 90% | 96.7% / 90% | sign-off mutants |
| RTL coverage, lines / branches | 90% / 90% | 98.5% / 96.9% | 98.5% / 97.1% | 98.4% / 96.7% | 98.6% / 97.1% | sign-off coverage |
| Synthesised cells | about 36,000 | 34,164 | 34,354 | 34,612 | 34,847 | sign-off figures |
| Die area | at most 4,300,000 um2 | 4,294,574 um2 | 4,294,574 um2 | 4,294,574 um2 | 4,294,574 um2 | sign-off figures |
| Setup slack, worst mode and corner | at least 0 | +1.072 ns | +0.899 ns | +1.156 ns | +1.079 ns | sign-off slack |
| Hold slack, worst mode and corner | at least 0 | +0.0426 ns | +0.0011 ns | +0.0016 ns | +0.0031 ns | sign-off slack |
| rxclk insertion / skew at ss | at most 3.0 / 0.6 ns | 2.894 / 0.410 ns | 2.950 / 0.452 ns | 2.880 / 0.434 ns | 2.920 / 0.426 ns | own, signoff-clocks |
| lclk insertion / skew at ss | at most 3.5 / 0.6 ns | 3.242 / 0.443 ns | 3.218 / 0.397 ns | 3.215 / 0.391 ns | 3.255 / 0.429 ns | own, signoff-clocks |
| cfg_clk skew at ss | at most 0.6 ns | 0.195 ns | 0.224 ns | 0.242 ns | 0.242 ns | own, signoff-clocks |
| Port hold at ff, fe / fill outputs, against the partners' trees | at least 0 | +0.096 / +0.165 ns | +0.119 / +0.150 ns | +0.116 / +0.186 ns | +0.092 / +0.146 ns | own, signoff-ports |
| Static IR drop | at most 3% | 0.22%, estimate | 0.23%, estimate | 0.22%, estimate | 0.23%, estimate | sign-off ir |
| Power, bench workload |  | 97.64 mW, estimate | 107.18 mW, estimate | 98.81 mW, estimate | 108.22 mW, estimate | sign-off power |
| Cell area (placed cells) |  | 397,979 um2 (42,656) | 402,631 um2 (42,953) | 410,032 um2 (43,492) | 412,961 um2 (43,759) | sign-off figures |
| Routing, DRC, LVS | none | pass / pass / pass | pass / pass / pass | pass / pass / pass | pass / pass / pass | sign-off |
| Antenna, on the LEF views | none | pass | pass | pass | pass | sign-off antenna |
| Antenna islands over the limit on the GDS / within 10% below | none | 0 / 1 | 0 / 0 | 0 / 0 | 0 / 0 | own, signoff-gds-antenna |
| Slew at ss, capacitance | at most 0.75 ns | pass | pass | pass | pass | sign-off electrical |
| Clock slew at tt | at most 150 ps | 130.3 ps | 126.9 ps | 121.8 ps | 130.9 ps | sign-off clocks |
| SRAM pin nets over their own bound | none | 0 | 0 | 0 | 0 | own, signoff-sram-nets |
| Scan hops over their own bounds (300 um, lclk 900 um) | none | 0 | 0 | 1 (chain 2, 2,319.3 um against 900 um) | 0 | own, signoff-scan-hops |
| Utilisation (synthesised cells and macros over the core) | 45% | 42.16%, the macro row sets the width | 42.23%, the macro row sets the width | 42.31%, the macro row sets the width | 42.37%, the macro row sets the width | own, signoff-utilisation |
| Scan shift, every chain of the final netlist at 25 MHz | every bit | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | own, signoff-scan |
| OCC, 200 trigger phases per OCC | two full pulses, no runt | 402 passed | 402 passed | 402 passed | 402 passed | own, signoff-occ |
| Outputs after each domain's reset, four-state | no X | 32 passed | 32 passed | 32 passed | 32 passed | own, signoff-reset |
| Hand-off views and their checks |  | pass | still running in the clean run; pass on the development build | not made | not made | own, handoff |
| Sign-off command | SIGNOFF PASS | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed (--release; 29 with --record) | PASS, 29 passed (--record) | signoff run |

## Open items

* Release 1.3: chain 2's crossing hop (u_store/g_bank[0].held_data[30]_reg
  to u_bridge_l_cfg/held[23]_reg/SCD) measures 2,319.3 um against the own
  lclk bound of 900 um. The routing fix stage's global route takes the
  net from the flop to the first crossing buffer in the channel between
  banks 0 and 1 round bank 0, and the in-place rounds' repeaters that end
  its slew miss follow that route. A trial that routes the net straight
  through the channel's north mouth, with the incremental route's
  congestion set aside, gave 839.5 um and no slew miss on one round, but
  is not in the flow (run record "Sign-off of the present flow's
  layouts", sections 4 and 5). The row stands in signoff/pending.
* No `make signoff` from a clean clone has run to its end on the present
  flow: the run of commit cce9129 ended with its session before the
  groups of releases 1.3 and 2.1 had ended, and before release 2.0's
  hand-off step had ended. The hand-off views of 1.3 and 2.1 on the
  present layouts have not been made or checked.
* The sign-off command's antenna check cannot see the faults that the
  own check on the final GDS finds (section "Flow"), so the own check
  stands in for it; the own check does not check via cut ratios or li1,
  and it leaves out islands of under 20 um2 of side area.
* Shift hold at ff is thin in every release but 1.0: +0.0011 ns in 2.0
  (u_bridge_l_cfg/acknowledge into its synchroniser), +0.0016 ns in 1.3
  (u_bridge_l_cfg/dst_armed into its synchroniser) and +0.0031 ns in 2.1
  (u_bridge_cfg_l/held into dst_data).
* Under the bench's synchroniser jitter model (`--sync-jitter`), stop_tail
  fails on the fixed RTL of releases 1.3 and 2.1: one word of line B+4
  leaves after a stop, as the model delays by a cycle an index change that
  settled during the stop (run record "Releases 1.3 and 2.1", section 3).
  It is a listed miss and is not run in CI.
* Test patterns: the netlists of releases 2.0, 1.3 and 2.1 differ from
  1.1's (the FIFO heads of the grade, the hold registers of the fixes), so
  release 1.1's patterns do not apply, and none are part of their
  hand-off. After a shift the grade's FIFO heads hold scan data (design
  review, G14).
* The flow's synthesis never reads SYNTH_PERIOD_PS, since its ABC script
  maps for least delay; a mapping with the period as ABC's target missed
  the speed grade's trial timing by 0.303 ns.
* The flow's round count (flow/6_2_check.tcl) saw no capacitance miss on
  an SRAM output that the sign-off found at 27.92 fF against 27.56 fF on
  the same extraction; the grade's fix stage checks the SRAM outputs
  itself.
* Releases 1.0 to 2.0 keep errata E1 to E3 (section "Errata of releases
  1.0 to 2.0").
* The layouts of releases 1.1 and 1.2 are those of the ECO stages at
  commit f11b994 on the layout of 1.0 that that commit's flow builds; the
  present flow builds neither (section "Flow").

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
it judges the bench, mutants, constraints, timing, layout, power, DRC and
LVS. It also needs Yosys (with read_slang), SymbiYosys with Yices (the
grade's FIFO proof), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and its Python module (klayout.db, which
`.ci/run` installs from PyPI where python3 lacks it), Python 3 and make, and the sky130A PDK
under `$PDK_ROOT` (default /opt/pdk).

## Tests

The test command, which CI runs through `.ci/run`, is

    make ci

It compares the committed vectors in tests/cases with a fresh
generation (`make check-vectors`), runs the reference model's self-test,
`signoff run signoff/iprx.toml
--only lock,design,bench,coverage,mutants`, the bench runs again with an
assertion on the bridges' held data (`make bench-checks`) and with a random
extra resolution cycle in every synchroniser (`make bench-jitter`), the OCC
and four-state reset simulations, the comparison of the SRAM antenna table
with a fresh measurement of the macro's GDS and the GDS antenna check's
test, the flow from synthesis through global placement with its
timing, utilisation and floorplan checks, `signoff run --early` on the
placed database and the scan shift simulation of the placed netlist, and
nothing of the ECO stages of releases 1.1 and 1.2 (section "Flow"). It
also runs every bench run at six
pairs of rxclk and lclk periods (`make bench-periods`) and, for the 100 MHz
speed grade, `signoff run signoff/iprx_100.toml --only lock,design,bench`
on the grade's sources, the FIFO proof and its faulty copies, the tests of
its constraint generator and spare-cell scripts, its flow through detailed
placement with the outline compared pin by pin, and `signoff run
signoff/iprx_100.toml --early` on the placed database. For releases 1.3
and 2.1 (steps ci-r13 and ci-r21) it runs `signoff run --only
lock,design,bench` on each release's fixed sources, its flow through
detailed placement with the outline compared, and `signoff run --early` on
the placed database.
Its last line counts the steps that passed and failed. The bench's
faulty copies (`make bench-faults`, about six minutes) run outside CI. The saturation run of release 1.1
takes about ten minutes and runs only in `make eco1-saturate` and in
sign-off's faults. The checks of the fixed releases' new bench runs also
run outside CI: `make fix-faults` (about four minutes) requires ring_first,
stop_tail and idle_stop to fail on release 1.1's RTL and pass on the fixed
RTL at 82.5/66 and 100/66 MHz, and `make fix-bench` and `make
fix-bench-periods` run the fixed bench.

## Flow

Every stage reads run-time views that flow/make_views.py writes under
build/iprx/views from the kit's files: copies of the cell LEFs in which
the antenna diode's pin (sky130_fd_sc_hd__diode_2, DIODE) has no
ANTENNAGATEAREA, since its layout has diffusion and no gate, so that a
diode raises a net's antenna limit and adds no gate area; a copy of the
SRAM's LEF whose pins carry the antenna areas measured on the macro's GDS
by flow/sram_antenna.py (the table flow/sram_antenna.csv, which `make
check-sram-antenna` compares with a fresh measurement: gate area 0.6 um2
on the address, data, mask and select inputs and 0.222 um2 on the clocks,
and the metal of each pin's net inside the macro); the SRAM's Liberty
view without its 0.04 ns pin transition limit; and the layer parasitics.

`make` builds from synthesis to the clock tree, one stage at a time
(`make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `groute`,
`route`, `eco`, `final`), each stage writing a database under build/iprx. A stage
is redone when the content of its inputs or settings changes.

| Stage | Script | Work |
|---|---|---|
| 1 | flow/1_synth.tcl | hierarchical synthesis, clock gates, scan ports |
| 2 | flow/2_floorplan.tcl | outline, macro row, channels, pins, taps, scan flops |
| 3 | flow/3_pdn.tcl | rails, met4 and met5 straps (kept clear of the SRAM pin edges), macro bar straps |
| 4.1 | flow/4_1_gplace.tcl | global placement, north strip, scan stitching, port buffers, electrical repair |
| 4.2 | flow/4_2_place.tcl | legalisation |
| 5.1 | flow/5_cts.tcl | clock trunks, hubs and leaves, port branches and root delay, every leaf balanced within 0.25 ns of its clock's latest sink (the stage fails wider), repair after the tree |
| 5.2 | flow/5_2_hold.tcl | hold repair under the shift-mode constraints |
| 6.1 | flow/6_1_groute.tcl | global route, timing repair and a second repair on the repair's own routes, channels kept clear, scan inputs reattached, SRAM input diodes beside their pins, antenna repair, repeaters along short nets that the routes take round a bank, fill |
| 6.2 | flow/6_route.tcl | detailed route |
| 6.3 | flow/6_2_eco.sh with 6_2_check.tcl, 6_2_repair.tcl, 6_2_access.py, 6_2_droute.tcl, 6_2_unblock.tcl | up to four repair rounds on the routed wires, each step in a process of its own: antenna, slew and capacitance counts on extracted wires, the antenna repair, a buf_8 before each failing cell input of a net that already carries diodes (a diode before a failing SRAM input) and a larger driver for each slew miss, an access point check before the router that takes up kept wires ending on a pin at a worker's edge, reroute of the nets whose pins changed, and where the router still finds a pin without access, its neighbours' wires taken up |
| 6.3 size | flow/6_2_size.sh with 6_2_size.tcl, guide_paths.tcl, 6_2_check.tcl, 6_2_access.py, 6_2_droute.tcl | up to three in-place rounds on what the repair rounds (on the grade's flow, the routing fix stage) leave, moving no other cell: a net with a slew or capacitance miss whose guides run round a bank (more than twice its pins' extent plus 300 um) gets buf_8 repeaters along its guides at most 400 um apart, in free places outside the channels, its far loads on the last; the driver of any other miss at twice its drive and at least drive 4 in a free place beside it, a driver at its largest drive handing its failing loads to a buf_4 at their centre; a diode or a buf_8 beside a gate with an antenna miss; only the edited nets are routed again |
| 6.4 | flow/macro_pin_patch.py | patch metal at the router's landings on the SRAM pins |
| 7 | flow/7_finish.tcl, flow/stream_gds.py | supplies, router check, DEF, netlist, GDS |

`make eco1` makes release 1.1 on 1.0's final database, under
build/iprx_eco1, from the patched copy that `make eco1-src` writes.

| Step | Script | Work |
|---|---|---|
| 1 | flow/1_synth.tcl | synthesis of the patched copy with 1.0's script and settings |
| 2 | eco/eco1_flatten.tcl, eco/eco1_diff.py | cone comparison of the flat ECO synthesis with the 1.0 netlist, and the edit list |
| 3 | eco/eco1_edit.tcl, eco/eco1_procs.tcl | new cells and connections, placement in free sites beside their cones (fill and decap give way), buffers and sizes at placement estimates, incremental global route of the touched nets |
| 4 | eco/eco1_route.sh | the access check of the ECO rounds, then detailed routing |
| 5 | eco/eco1_repair.sh, eco/eco1_repair.tcl | antenna, slew and capacitance counts on extracted wires, diodes and larger drivers on the ECO's nets, routing again |
| 6 | flow/7_finish.tcl, flow/stream_gds.py | supplies, router check, DEF, netlist, GDS |
| 7 | eco/eco1_timing.tcl | slack of the reconnected pins per mode at ss and ff, on 1.0 and on 1.1 (`make eco1-check`) |

Release 1.2 is built by `make eco2` (eco/eco2.mk) from 1.1's final
database into build/iprx_eco2:

| Step | Script | Work |
|---|---|---|
| 1 | eco/eco2_power.py | classes of every cell (clock network, registers, logic by unit, repeaters, hold cells, ports) |
| 2 | eco/eco2_size.tcl | greedy downsizing of logic and repeaters in func at ss on 1.1's extracted wires, 0.20 ns floor, 0.60 ns slew |
| 3 | eco/eco2_chains.tcl | fill and fe hold chains, masters by least ss delay per ff delay, within each port's hold need and margin |
| 4 | eco/eco2_antenna.tcl, eco/eco2_antenna.py, eco/eco2_spef_diodes.py | antenna ratios of the unchanged 1.1 database raised by each net's gate-area shrink, with the 30% margin; a gate near its ratio takes a larger drive, a planned diode or its 1.1 master, whichever costs least area; 1.1's parasitics with the planned diodes |
| 5 | eco/eco2_size.tcl, eco/eco2_hold.tcl | setup in func, capture, shift and against the partners' trees (eco/eco2_ports.sdc) at ss, hold at ff, with the planned diodes |
| 6 | eco/eco2_edit.tcl | swaps in place, planned diodes in free sites, incremental global route of the touched nets, and a planned diode on a detoured net taken back with its gate's swap |
| 7 | eco/eco2_route.sh, eco/eco2_repair.sh, eco/eco2_repair.tcl | access check, detailed route, repair rounds (diodes in free sites, a driver's swap taken back, else a repeater in free sites; no cell moves) |
| 8 | flow/macro_pin_patch.py | patch metal at the router's landings on the SRAM pins |
| 9 | flow/7_finish.tcl, flow/stream_gds.py | supplies, DEF, netlist, GDS (`make eco2-check` counts antenna, slew and capacitance) |

Release 2.0, the 100 MHz speed grade, is built by `make grade100-final`
(grade/grade_100.mk) from the grade's sources into build/iprx_100, with
the base stages and these stages of its own:

| Stage | Script | Work |
|---|---|---|
| 3.1 | grade/macro_edge.tcl | fixed decaps in the two rows above each macro's north edge |
| 3.2 | grade/sync_place.tcl | the cfg_clk and lclk reset synchronisers placed beside their domains' flops (SYNC_PLACES) |
| 4.1 spares | grade/spare_cells.tcl | 41 spare-cell groups by domain |
| 4.1 channels | grade/channel_clear.tcl | channels and their ends cleared of logic; the north strip's index cells spread (STRIP_SPREAD_UM) |
| 5.1 trim | grade/tree_trim.tcl | root delay stages taken off while the latest sink is past the insertion cap |
| 6.3 fix | grade/route_fix.sh, grade/route_fix.tcl | after the repair rounds and before the in-place rounds: each SRAM output net over the macro's load limit less 3% shortened by moving its buffer beside the pin, its diodes taken off; a gate with a slew miss on a buffered net moved to the buffer's input net; the release's listed hold pins delayed; a buf_8 before each cell input that keeps an antenna miss (clock nets left alone); the release's listed scan moves and detours; the functional edits routed before the scan edits; access check, reroute and a last count |

`make eco2-drift`, `make eco2-chain-masters` and `make eco2-estimate` write
the analysis of the run record; the estimate reads the activity of a 1.1
sign-off run in the same build.

`make signoff` builds to GDS and then runs `signoff run
signoff/iprx.toml`, the own checks that the command does not make (clock
insertion and skew on extracted parasitics, port registers against the
partners' trees, scan shift of the final netlist, OCC, four-state reset,
utilisation, the routed length of every SRAM pin net, the scan hops
against their bounds, and the antenna ratios on the final GDS), writes the table of every clock leaf's arrival
after the tree against its extracted arrival (`make report-clock-drift`),
and writes the hand-off views (`make handoff`: abstract LEF
and a timing model per mode and corner). It then builds release 2.0 and
runs `signoff run signoff/iprx_100.toml`, the same checks at its periods,
its hand-off views and the comparison of its LEF abstract with 1.0's
(steps named grade100-*), and builds releases 1.3 and 2.1 and runs the
same steps on each (r13-*, r21-*), the four groups side by side.
The antenna step (`make check-gds-antenna`, flow/gds_antenna.py, and
grade100-/r13-/r21-signoff-gds-antenna) measures the final GDS with the
cells' and the SRAMs' own layout: for each metal layer it extracts the
layout as it stands when that layer is etched, and compares each
island's side area of the layer over the gate area it joins with the
technology LEF's ANTENNADIFFSIDEAREARATIO at the island's diffusion
area, so a driver or diode counts only where the metals up to that layer
join it. It fails on any island over the limit and also lists those
within 10% below it. It stands in for what the sign-off command's antenna
check cannot see: that check reads the kit's cell LEF, which gives the
antenna diode a gate area, and sees no metal or gate inside a macro but
what the macro's LEF states. `make test-gds-antenna` (run in CI and ahead
of each antenna step) shows the check failing on a drawn inverter with a
600 um met1 wire on its input and passing a 20 um one.
`SIGNOFF_THREADS` sets the sign-off command's threads apart from the
stages'. Its last line counts the steps of all four releases that passed
and failed. Release 1.0 is built first, alone; the three grade layouts
then build side by side beside 1.0's steps, and in the clean clone of run
record "Sign-off of the present flow's layouts" (15 cores) they took over
three hours each, so a whole run takes more than six hours.

The ECO stages of releases 1.1 and 1.2 (eco/: `make eco1`, `make eco2`,
their sign-off groups eco1-* and eco2-*, and the CI steps ci-eco1 and
ci-eco2) are not needed by the fixed releases and are outside `make
signoff` and CI; they stay in the tree and their targets stay defined.
They run at commit f11b994, the last at which `make signoff` built and
signed off 1.1 and 1.2 and CI ran ci-eco1 and ci-eco2. The fixed releases
still take release 1.1's patched sources (`make eco1-src`, eco/eco1_rtl.patch
and the model and bench patches), which stay in the build.

## Hand-off

`make handoff` (part of `make signoff`) writes under build/iprx/handoff the
GDS, an abstract LEF with the pin map, the netlist with and without
supplies, SPEF at ss, tt and ff, the SDC and a Liberty timing model for
each mode and corner (each model written in a session with that corner
alone), and the OCC results, then checks that OpenROAD, OpenSTA and Yosys
read them, that each model's port timing lies within 0.040 ns of the
block's own at ss and ff, and that the abstract's antenna areas and the
netlist with supplies match the final database. doc/integration.rst gives the views, the pins,
clocks, port budgets, resets, test use, power and the open items; run
record "Hand-off views" gives the checks. None of the views is committed.

## Release notes

### Release 1.1 (ECO 1)

Release 1.1 is release 1.0 with ECO 1: CRC_ERRORS, DESKEW_ERRORS and
HEADER_ERRORS (rxclk) and OVERRUNS (lclk) hold at 0xFFFF once they reach
it, and a reset of the counter's own domain still clears it. LINES keeps
wrapping. No port, register address, clock or flip-flop changes. The RTL,
model and testbench changes are the patches in eco/ (`make eco1-src`
applies them to a copy), and the ECO is a scripted stage on 1.0's routed
database (`make eco1`, run record "ECO 1"), with its own sign-off
configuration (signoff/iprx_eco1.toml, name iprx-eco1) that keeps
placement, clock tree, ports, pins, pin order and outline and bounds the
cells added and nets rerouted. The saturation run (`make eco1-saturate`,
about ten minutes on RTL) reads each counter at 0xFFFF after 65,552
events.

### Release 1.2 (ECO 2)

Release 1.2 is release 1.1 with ECO 2, a power and area recovery on 1.1's
routed database (`make eco2`, run record "Power and area recovery"):
logic and repeaters take smaller drives of the same function in place,
down to a setup floor of 0.20 ns at ss in every mode, and the hold chains
of the fill and fe outputs take delay cells of less slow-corner delay
within each port's hold need. Function, constraints, clock tree, pins,
outline and every 1.1 cell's place are 1.1's. Its configuration is
signoff/iprx_eco2.toml (name iprx-eco2), with goals on power and cell
area.

Both ECO stages edit release 1.0's routed database as the flow of commit
f11b994 builds it; they run at that commit (section "Flow").

### Release 2.0 (100 MHz speed grade)

Release 2.0 is the 100 MHz speed grade of release 1.1's function: rxclk
at 10.000 ns, so each lane runs at 1.6 Gb/s and the core takes 6.4 Gb/s;
lclk stays at 66 MHz, cfg_clk and scan_clk as in the base grade. Its
level is iprx-100 (signoff/iprx_100.toml, design file
grade/design_iprx_100.json, locked limits signoff/iprx_100.limits.toml).
`make grade100-final` builds it in build/iprx_100 from release 1.1's
sources with one module of its own, grade/rtl/iprx_lane_fifo.sv: the
deskew FIFO holds its head word in a register loaded from the next read
pointer, with a bypass for a same-cycle write, so the read multiplexer
ends at a flop and every cycle count of 1.1 stays (specification, section
11; run record "Speed grade 2.0", sections 1 to 3). Its outline, macro
row, pins, power grid and clock plan are 1.1's, and it carries 41
spare-cell groups. `make grade100-fifo-proof` proves by k-induction that
the FIFO's read data equal release 1.1's in every cycle but the first of
a reset, and two faulty copies fail it (`make
grade100-fifo-proof-faults`). The grade's LEF abstract has 1.1's die and
every pin in place; its input pins may carry other antenna areas than
1.1's, so the chip's antenna check must read 2.0's own abstract. The grade's line time at full
rate and its limits on lclk stalls are given beside the base grade's in
the specification, section 11.3.

### Releases 1.3 and 2.1 (fixed releases)

Release 1.3 (rxclk 82.5 MHz, level iprx-13, signoff/iprx_13.toml) is
release 1.1's function and release 2.1 (100 MHz, level iprx-100-21,
signoff/iprx_100_21.toml) release 2.0's, each with three fixes of the
ring node and the line reader, so neither has errata E1 to E3. The RTL
and bench changes are patches on release 1.1's sources (fix/fix_rtl.patch,
fix/fix_tb.patch), which `make fix-src` applies to a copy in
build/fix/src. Each release is a layout of its own on the speed grade's
flow, with the grade's spare-cell groups: `make r13-final` builds 1.3 in
build/iprx_13 and `make r21-final` builds 2.1 in build/iprx_100_21, each
pinned at 7 threads, and every grade100 target runs for either as r13-*
or r21-*. Both keep the die, pins and pin order of releases 1.0 and 1.1;
the antenna areas of input pins differ, so the chip's antenna check must
read the release's own abstract. The run record is "Releases 1.3 and 2.1".

The fixes: the ring node registers its pins as the first of its eight
stages, so a packet whose frame rises in the first cycle after
cfg_rst_n's release is taken whole; every word read from the line store
is judged against the line index sampled after its read and dropped, with
the rest of the line, when the writer may be writing its slot again,
which needs a hold register behind each bank's capture register and the
macros' read address one cycle earlier; an idle reader two lines behind
reads both lines. Every cycle count is kept. The no-loss lclk stall
becomes 2T - 63 Pl in mid-line and from idle (specification, section
11.3). `make fix-faults` runs the bench runs ring_first, stop_tail and
idle_stop with rxclk at 82.5 and 100 MHz and lclk at 66 MHz, and each
fails on release 1.1's RTL and passes on the fixed RTL.

The routing fix stage of the grade's flow (grade/route_fix.sh) takes
each release's own lists (fix/fix.mk and grade/grade_100.mk, with the
reasons): data pins with a hold miss that it delays (release 2.1: two
index synchroniser inputs), scan flops that it moves to follow another
in their chain (release 1.3: two; release 2.0: one) and crossing scan
hops whose buffers it puts into free rows of the face strip of the
channel with the shortest path (one in each of 1.3, 2.0 and 2.1). It
routes the scan edits after the functional ones and writes the chains'
order on the final layout to scan_chains_final.order, which the scan
shift simulation and the final hop check read. In release 1.3 the
placement's hop check on the stitch's order finds a 305.3 um hop that a
move mends on the final layout; for a release that moves scan flops that
check is reported and does not decide (`GRADE100_PLACE_HOPS=report`),
and the final layout's check does.

## Errata of releases 1.0 to 2.0

Releases 1.0 to 2.0 share the line reader's and the ring node's RTL, so
each of them has the three errata below. E1 and E2 are behaviours of the
line reader under lclk stalls that the testbench shows at other clock
periods (run record "Testbench at any rxclk and lclk period", section 3),
and E3 is a behaviour of the ring node after a cfg reset. The
specification gives them in section 11.4. Below, T is the line time at
full rate and Pl the lclk period.

| No. | Behaviour | Effect at integration |
|---|---|---|
| E1 | An lclk stall that starts while the reader is idle and covers two line index steps loses both lines, although they are still in the store. The reader takes the two steps at once as lost lines and counts one overrun. | The stall from idle with no line lost is shorter than the stall in mid-line (specification, section 11.3). |
| E2 | After a stop in mid-line of more than about 3T - 62 Pl in reverse scan or about 3T in forward scan, the reader keeps reading the slot of the line it was reading (line B) until it has agreed the new index, and words of line B+4, or of a later line written into that slot during the stop, leave inside line B. The line can leave complete, with all 57 strobed words, or be ended after two or three such words. | Dropping every line of fewer than 57 strobed words does not catch it. A stop within the mid-line limit with no line lost (specification, section 11.3) is free of it. |
| E3 | A ring packet that starts in the first cycle after cfg_rst_n is released is parsed from bit 1, because the ring node's first active edge is the third rising edge of cfg_clk after the release, one edge after its bit 0. A read of LOOP sent so leaves one cycle late as a read of CONTROL, and a write sent so is not written. A frame that is high when the node leaves reset is taken from its middle. | The host must start no ring packet before the second cycle after the release (interface, section 4.1). |

The bench keeps E2 as a listed miss: `make bench-faults` requires the
lclkstop run with a stall of 3.54 line times (`+long_stall_lines=3.54`)
to fail at 12.121 and 10.0 ns.

Releases 1.3 and 2.1 have none of E1 to E3. `make fix-faults` runs the
bench runs ring_first, stop_tail and idle_stop with rxclk at 82.5 and
100 MHz and lclk at 66 MHz, and each fails on release 1.1's RTL and passes
on the fixed RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| tests/cases/ | the model's vectors for the testbench, written by model/gen_vectors.py |
| model/ | Python reference model, vector generator and self-test |
| constraints/ | one SDC per mode, the crossing bounds, the external-tree port check |
| flow/ | Yosys and OpenROAD scripts by stage, settings, own checks |
| sim/ | OCC, four-state reset and scan shift simulations |
| eco/ | patches, stages and checks of ECO 1 (release 1.1) and ECO 2 (release 1.2); the stages run at commit f11b994, and the RTL, model and bench patches of ECO 1 feed the fixed releases |
| grade/ | the 100 MHz speed grade: make fragment, SDC generator, design file, spare-cell groups and their checks |
| fix/ | releases 1.3 and 2.1: RTL and bench patches on release 1.1's sources, make fragment, design files, the check of the new bench runs |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table (runs.csv), the sign-off record (signoff.csv), run records, slack and path excerpts, the layout and placement pictures |
