# IPRX receiver core

IPRX is the four-lane PAM4 receiver core of a 1,440-channel display source
driver, built on sky130 (sky130_fd_sc_hd cells and eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros). It decodes the front end's
samples, closes a phase loop and adapts the slicers of each lane, aligns
and descrambles the lanes, checks line packets by CRC-16, stores lines in a
ring of four in the SRAMs, and reads each line out as 57 words of 256 bits
on the fill bus at lclk. A register ring configures it. rxclk runs at
82.5 MHz, lclk at 66 MHz.

![Routed layout](runs/layout.png)

## Layouts of the present flow

From commit 283f495 on, the flow reads antenna views taken from the
layout (section "Flow"): the antenna diode's pin has no gate area, and
each SRAM pin carries the gate and metal areas measured on the macro's
GDS. Every release's layout that `make` builds therefore differs from its
layout of record from the global route on, and the flow adds in-place
repair rounds (stage 6_2_size) and an own antenna check on the final GDS
(`make check-gds-antenna`). The layouts of record named in the release
sections below were made by earlier flows: their antenna figures are the
sign-off command's, which reads the LEF views. Measured on the GDS with
the macros' and cells' layout, the layouts that commit f970e41 builds
break the rule on two nets (release 1.0), one net (2.0) and one net
(2.1); that measurement was not repeated here, and those layouts were not
rebuilt. Run record "Antenna views
from the layout" (runs/antenna_views.rst) gives the cause, the repair and
the layouts below, each built in one session from an empty build folder.

| Figure | Release 1.0 | Release 2.0 | Release 1.3 | Release 2.1 |
|---|---|---|---|---|
| Antenna violations at the global route's first check / diodes and jumpers of its repair | 434 / 979 and 188 | 469 / 937 and 199 | 460 / 1,039 and 195 | 437 / 1,002 and 164 |
| Repair rounds, antenna nets, slew and capacitance misses per count | 23 4 0, 1 17 0, 0 15 0, 0 17 0, 1 8 0 | 39 0 0, 4 0 0, 0 0 0 | 34 6 0, 2 4 0 (one round) | 30 9 0, 2 5 0, 0 3 0, 0 3 0, 0 3 0 |
| Routing fix stage, count after it | | 0 0 0 (one scan move, one detour) | 2 7 0 | 0 16 0 |
| In-place rounds, count per round | 1 8 0, 0 0 0 | 0 0 0 | 2 7 0, 2 3 0, 0 2 0, then running | 0 16 0, 1 2 0, 0 4 0, 0 1 0 |
| Antenna islands over the limit on the GDS (own check) / within 10% below it | 0 / 1 (met3, 377 against 400) | 0 / 0 | not measured | 0 / 0 |
| Sign-off command (`--record`) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | not run | SIGNOFF FAIL on electrical (the slew miss below) |
| Setup, worst (ns, ss) | +1.072 (func, fill_data[108]) | +0.899 (func, fe_pi_code[9]) | | |
| Hold, worst (ns, ff) | +0.043 (shift) | +0.0011 (shift) | | |
| Scan hops on the final layout (own, bounds 300 um, lclk 900 um) | 0 over | 0 over (chain 2 812.2 um, chain 12 294.0 um) | not run | not run |
| Other own scripts | pass: trees at ss rxclk 2.894 / 0.410 ns, lclk 3.242 / 0.443 ns, cfg_clk 2.773 / 0.195 ns (insertion / skew); port hold at ff fe +0.096, fill +0.165 ns; scan shift 16 of 16 chains; OCC 402 passed; reset 32 passed; utilisation; SRAM nets 0 over; hand-off views and their checks | pass: trees at ss rxclk 2.950 / 0.452 ns, lclk 3.218 / 0.397 ns, cfg_clk 2.834 / 0.224 ns; port hold at ff fe +0.119, fill +0.150 ns; scan shift 16 of 16; OCC 402; reset 32; utilisation 42.23%; SRAM nets 0 over; hand-off views and their checks; LEF equal to 1.0's in die and pins | not run | not run |

Releases 1.0 and 2.0 on these layouts pass the sign-off command and
every own script, and the own GDS check finds no antenna island over its
limit: they are signed off by the project's rule on the development
build (a clean-clone `make signoff` was not run). Release 2.0's layout
now mends its two scan hops in the routing fix stage. Release 2.1's
layout has no antenna island over its limit on the GDS, but the flow's
count after the in-place rounds keeps one slew miss
(size_split_buf_size_2_0/A, 0.85 ns against 0.75 ns at ss). Release 1.3's
in-place rounds were still running when this record was written, so its
layout was neither finished nor checked. Until both are, `make signoff`
is not expected to pass.

Release 1.1 adds ECO 1 to release 1.0: the error counters CRC_ERRORS,
DESKEW_ERRORS, HEADER_ERRORS and OVERRUNS hold at 0xFFFF instead of
wrapping. It is made as a scripted stage on 1.0's routed database (section
"Release 1.1" below). Release 1.0 stays as it was, and make still rebuilds
its database; the ECO stages of releases 1.1 and 1.2 run at commit f11b994
(section "Flow").

Release 2.0 is a 100 MHz speed grade of release 1.1's function, passed
by the sign-off command with one own check open (section "Release 2.0"
below). Releases 1.0 to 2.0 have three errata, two of the line reader
under lclk stalls and one of the ring node after a cfg reset (section
"Errata of releases 1.0 to 2.0").

Releases 1.3 and 2.1 are the fixed releases and have none of these
errata. Release 1.3 has the function of release 1.1 at 82.5 MHz and
release 2.1 that of release 2.0 at 100 MHz, each on a layout of its own
that keeps 1.1's die, pins and pin order. Both are signed off by the
project's rule: SIGNOFF PASS and every own script (section "Releases 1.3
and 2.1 (fixed releases)").

Release 1.2 adds ECO 2 to release 1.1: a power and area recovery on
1.1's routed database that takes 4.09 mW and 58,786 um2 with the
function, constraints, clock tree, pins and placement of 1.1 (section
"Release 1.2" below). Releases 1.0 and 1.1 stay as they were.

Release 1.0 of the core is signed off by the project's rule, which needs
SIGNOFF PASS and every own script passing. `signoff run
signoff/iprx.toml --release` gave `SIGNOFF PASS iprx: 30 passed` on
commit 1573b4f, on the build of `make signoff` from a clean clone of
commit e6f5869 (run record "Closure run 5"), and every own script of that
make passed: clock insertion and skew, the port registers against the
partners' trees, scan shift, OCC, four-state reset, utilisation, the SRAM
pin net lengths, the scan hops and the hand-off view checks.

* Timing closes in every mode and corner (worst setup +1.084 ns, worst
  hold +0.041 ns, TNS 0). DRC, LVS, antennas, slew, clock slew and the
  routing rules are clean.
* The trees at ss on extracted parasitics: rxclk 2.898 ns insertion and
  0.413 ns skew, lclk 3.242 / 0.438 ns, cfg_clk 2.775 / 0.192 ns.
* IR drop (0.22%) and power (97.6 mW) are estimates, since the SRAM
  views are typical only.

The RTL is frozen at commit 673fe5d. From there on every RTL change needs
a report, a review finding or a failing test as its reason. At freeze the
synthesised standard cells measure 243,056 um2 (34,188 cells) and the
eight macros 1,525,700 um2. At 45% utilisation and 3:1 they would give a
core of 3,433.9 x 1,144.6 um. The macro row binds and needs 3,540 um with
40 um channels, so the core is 3,543.84 x 1,183.20 um (die 3,564.08 x
1,204.96 um), at 42.2%.

## Targets and results

The table compares the specification's targets with the measured
figures, each with the release it was measured on. SRAM timing and power
rest on the macro's typical-only view, so every figure that involves the
SRAMs is an estimate. Release 1.0 figures come from run record "Closure
run 5" (make signoff in a clean clone of commit e6f5869, THREADS=8),
release 1.1 figures from run record "ECO 1", and release 1.2 figures from
run record "Power and area recovery". Release 2.0, the 100 MHz grade, has
its own table beside 1.1 in section "Release 2.0".

| Target | Limit | Measured | Release | Source |
|---|---|---|---|---|
| Payload per rxclk (bench workload) | at least 64 bits | 64 | 1.0 | signoff bench, closure run 5 |
| Fill cycles per line | at most 57 | 57 | 1.0 | signoff bench, closure run 5 |
| Phase loop latency, Kp-only and Ki-only | at most 5 cycles | 5 | 1.0 | signoff bench, closure run 5 |
| Mutants caught (all / control) | 85% / 70% | 28 of 30 / 18 of 20 | 1.0 | signoff mutants, closure run 5 |
| RTL coverage, lines / branches | 90% / 90% | 98.5% / 96.9% | 1.0 | signoff coverage, closure run 5 |
| Synthesised cells at LANES = 4 | about 36,000 | 34,164 | 1.0 | signoff figures, closure run 5 |
| Utilisation (synthesised cells and macros over the core) | 45% | 42.16%, the macro row sets the width | 1.0 | flow/utilisation.py, closure run 5 |
| Die area | at most 4,300,000 um2 | 4,294,574 um2 (3,564.08 x 1,204.96 um) | 1.0 | signoff figures, closure run 5 |
| Global-route overflow before detailed routing | none | 0 | 1.0 | 6_1_groute log, closure run 5 |
| Setup slack, worst mode and corner (routed) | at least 0 | +1.084 ns (func, ss, fill_data[108]) | 1.0 | closure run 5 |
| Hold slack, worst mode and corner (routed) | at least 0 | +0.041 ns (shift, ff) | 1.0 | closure run 5 |
| rxclk insertion delay at ss (routed, own script) | at most 3.0 ns | 2.898 ns | 1.0 | closure run 5 |
| lclk insertion delay at ss (routed, own script) | at most 3.5 ns | 3.242 ns | 1.0 | closure run 5 |
| Skew rxclk / lclk / cfg_clk (routed, own script) | at most 0.6 ns | 0.413 / 0.438 / 0.192 ns | 1.0 | closure run 5 |
| Port hold at ff against the partners' trees (own script) | at least 0 | fe outputs +0.096 ns, fill outputs +0.164 ns | 1.0 | closure run 5 |
| Static IR drop | at most 3% | 0.22% (3.96 mV), estimate | 1.0 | signoff ir, closure run 5 |
| Routing shorts and rules, DRC, LVS | none | 0 / 0 / clean | 1.0 | closure run 5 |
| Antenna nets | none | 0 | 1.0 | closure run 5 |
| Slew at ss | at most 0.75 ns | 0 pins over | 1.0 | closure run 5 |
| Clock slew at tt | at most 150 ps | 131.37 ps worst | 1.0 | signoff clocks, closure run 5 |
| SRAM pin net length (own script) | own bound, 2 x max(reach, span) + 100 um | 0 of 903 nets over | 1.0 | flow/sram_nets.py, closure run 5 |
| Scan hops (own script) | own bounds, 300 um, lclk 900 um, ports 1,800 um | 0 over | 1.0 | flow/scan_hops.py, closure run 5 |
| OCC, 200 trigger phases per OCC | two full pulses, no runt | 402 passed, 0 failed | 1.0 | sim/occ_sim.py, closure run 5 |
| Outputs after each domain's reset (four-state) | no X | 32 passed, 0 failed | 1.0 | sim/reset_sim.py, closure run 5 |
| Scan shift, every chain at 25 MHz | every bit | 16 of 16 chains of the final netlist | 1.0 | sim/scan_shift_sim.py, closure run 5 |
| Setup slack, worst mode and corner (routed) | at least 0 | +1.084 ns (func, ss, fill_data[108]) | 1.1 | ECO 1 |
| Hold slack, worst mode and corner (routed) | at least 0 | +0.040 ns (shift, ff) | 1.1 | ECO 1 |
| Error counters past 0xFFFF (saturation run, RTL) | hold at 0xFFFF | each counter read at 0xFFFF after 65,552 events | 1.1 | make eco1-saturate, ECO 1 |
| Cells moved by the ECO | none | 0 | 1.1 | signoff frozen, ECO 1 |
| Setup slack, worst mode and corner (routed) | at least 0 | +0.114 ns (func and capture, ss, HEADER_ERRORS counter) | 1.2 | Power and area recovery, section 12 |
| Hold slack, worst mode and corner (routed) | at least 0 | +0.073 ns (shift, ff) | 1.2 | Power and area recovery, section 12 |
| Power, estimate | goal at most 94.0 mW | 93.531 mW (1.1: 97.619 mW) | 1.2 | signoff power, Power and area recovery, section 12 |
| Cell area | goal at most 340,000 um2 | 339,581 um2 (1.1: 398,367 um2) | 1.2 | signoff figures, Power and area recovery, section 12 |
| Cells moved, added and removed by the ECO | none moved or removed, at most 20 added | 0 / 0 / 0 (391 diodes, not counted) | 1.2 | signoff frozen and goals, Power and area recovery, section 12 |
| Routing, DRC, LVS, antenna, slew (routed) | none | 0 / 0 / clean / 0 / 0 | 1.2 | Power and area recovery, section 12 |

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
and failed.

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

## Release 1.0

Release 1.0 is declared on commit 1573b4f. Its build is that of `make
signoff THREADS=8` from a clean clone of commit e6f5869, beside the locked
limits, uninterrupted (run record "Closure run 5"). The commits between
e6f5869 and 1573b4f change only records, docs, the sign-off record of the
timing figures and the pending rows. The closing lines were these.

    make signoff (e6f5869):
    SIGNOFF FAIL iprx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    10 passed, 1 failed      (the sign-off command, on the record alone)

    signoff run signoff/iprx.toml --record --only slack,constrained,exceptions (same build):
    SIGNOFF PARTIAL iprx (not signed off): 3 passed; not applicable: record; not run: ...

    signoff run signoff/iprx.toml --release (same build, commit 1573b4f):
    SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record failed in the make only because one figure moved (7,788
excepted endpoints against 7,790 recorded), and the record run renewed
it. Every own script of the make passed. signoff/pending holds no open
row.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: CRC_ERRORS, DESKEW_ERRORS and
HEADER_ERRORS (rxclk) and OVERRUNS (lclk) hold at 0xFFFF once they reach
it, and a reset of the counter's own domain still clears it. LINES keeps
wrapping. No port, register address, clock or flip-flop changes. The RTL,
model and testbench changes are the patches in eco/, and the ECO is a
scripted stage on 1.0's routed database (`make eco1`, run record "ECO 1").
Its sign-off configuration is signoff/iprx_eco1.toml (name iprx-eco1),
with the same locked limits, a frozen table that keeps placement, clock
tree, ports, pins, pin order and outline, and its own bounds on the cells
added and nets rerouted.

Release 1.1 is declared on commit 08fe930 with the build of `make
signoff THREADS=8` in a clean clone beside the locked limits. The clone
was made at commit 2937299, where `make final` built 1.0 from an empty
build folder, and was brought forward to commit 54c5197 before `make
signoff`, which found the 1.0 stages up to date (commits 2937299 to
54c5197 hold the ECO, 08fe930 its sign-off record). The make built 1.0 and the ECO and ran both configurations and
every own script on both databases. The ECO's own checks all passed:
clock insertion and skew, port registers against the partners' trees,
scan shift of the ECO netlist, OCC, four-state reset, utilisation, SRAM
pin nets, scan hops, clock drift, the hand-off views and the ECO's counts
and endpoint slack. The closing lines were these.

    make signoff (54c5197):
    SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL iprx-eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels
    22 passed, 1 failed      (the ECO's sign-off command, on the record alone)

    signoff run signoff/iprx_eco1.toml --release (same build, commit 08fe930):
    SIGNOFF PASS iprx-eco1: 32 passed; not applicable: rebuilt, levels

The record failed in the make only because runs/signoff.csv had no row
for iprx-eco1 at 54c5197. The row was written by `--record` on a
development build of the same commit, whose figures equal the clean
build's. The saturation run (`make eco1-saturate`, about ten minutes on
RTL) reads each counter at 0xFFFF after 65,552 events and runs only
there and in sign-off's faults.

The table sets the ECO's figures beside 1.0's. Slack is the worst of
each mode over ss, tt and ff, in ns, from sign-off.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Cells added / moved / removed (sign-off frozen) | | 99 / 0 / 0 (bound 104) |
| Nets rerouted (sign-off frozen) | | 354 (bound 408) |
| func setup / hold | +1.084 / +0.106 | +1.084 / +0.107 |
| capture setup / hold | +2.446 / +0.106 | +2.029 / +0.107 |
| shift setup / hold | +9.946 / +0.041 | +9.946 / +0.040 |
| Cell area (um2) | 397,371 | 398,367 |
| Power (mW, estimate) | 97.6 | 97.6 |

The capture setup fell because the worst capture path now ends at a
CRC_ERRORS bit through its new multiplexer (+2.029 ns, read pointer of
lane 0's FIFO to u_parser/crc_errors[8]_reg at ss).

## Release 1.2

Release 1.2 is release 1.1 with ECO 2, a power and area recovery on
1.1's routed database (`make eco2`, run record "Power and area
recovery"). Cells of the synthesis logic and the repeaters take smaller
drives of the same function at their 1.1 origins, down to a setup floor
of 0.20 ns at ss in every mode, and the hold chains of the fill and fe
outputs take delay cells of less slow-corner delay within each port's hold
need and the flow's 0.20 ns port margin. A gate whose net would come
within the antenna margin takes a larger drive, a diode or its 1.1 master,
whichever costs least area. The function, constraints, clock tree, pins,
outline and every 1.1 cell's place are those of 1.1, and the testbench is
locked. Its sign-off configuration is signoff/iprx_eco2.toml (name
iprx-eco2), with goals on power and cell area written before the first
routed run and bounds on the ECO's edits derived from the plan before the
routed run of record.

Release 1.2 is declared on commit 50e9926 with the build of `make
signoff THREADS=8 SIGNOFF_THREADS=4` in a clean clone beside the locked
limits. The clone was made at commit 7aa04f8, where `make final eco1`
started from an empty build folder. It was brought forward to commit
b0aca0d while 1.0 was in its finish, which then ran again with the new GDS
stream script, and to dcbfe5b before `make signoff`, which found 1.0 and
1.1 up to date and built 1.2. The 1.2 group was held between its stage
and its sign-off step until the record row and the emptied pending list
of commit 50e9926 were in the clone (run record "Power and area
recovery", sections 10 to 12). The closing lines:

    make signoff (dcbfe5b, sign-off record and pending list of 50e9926):
    SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iprx-eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS iprx-eco2: 32 passed; not applicable: rebuilt, levels
    35 passed, 1 failed      (eco2-handoff, on the test of the netlist view check)

    make signoff again on the same build (2c61a58, the test corrected):
    SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iprx-eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS iprx-eco2: 32 passed; not applicable: rebuilt, levels
    36 passed, 0 failed

    signoff run signoff/iprx_eco2.toml --release (same build, commit 50e9926):
    SIGNOFF PASS iprx-eco2: 32 passed; not applicable: rebuilt, levels

The test of the hand-off netlist check failed in the first make, because
it took the first listed miss for a port, and on 1.2 the rxclk change of
the bad SDC moves the worst path, so the worst slack's miss came first.
The check itself failed on 689 rows, as it must. The test now takes the
first listed miss that names a port (commit 2c61a58).

The record row was written by `--record` on the development build of the
same stage code (commit dcbfe5b, THREADS=8), whose routed run and figures
equal the clean build's. The table sets 1.2 beside 1.1, each from
sign-off. Power figures are estimates, since they rest on the SRAM's
typical-only view.

| Figure | Release 1.1 (run record "ECO 1") | Release 1.2 (run record "Power and area recovery", section 12) | Goal |
|---|---|---|---|
| Power (mW) | 97.619 | 93.531 | at most 94.0 |
| Power outside the SRAMs (mW) | 50.717 | 46.628 | at most 47.1 |
| Combinational / clock / sequential power (mW) | 19.485 / 15.682 / 15.549 | 15.424 / 15.691 / 15.514 | combinational at most 16.0, clock at most 15.75 |
| Cell area (um2) | 398,367 | 339,581 | at most 340,000 |
| Setup func / capture / shift at ss (ns) | +1.084 / +2.029 / +9.946 | +0.114 / +0.114 / +9.935 | at least 0 |
| Hold func / capture / shift at ff (ns) | +0.107 / +0.107 / +0.040 | +0.108 / +0.108 / +0.073 | at least 0 |
| Port hold fe / fill outputs, own check (ns) | +0.096 / +0.164 | +0.097 / +0.167 | at least 0 |
| Fill outputs setup, own check (ns) | +1.574 | +2.682 | at least 0 |
| Insertion rxclk / lclk, own check (ns) | 2.898 / 3.242 | 2.898 / 3.247 | at most 3.0 / 3.5 |
| Skew rxclk / lclk / cfg_clk, own check (ns) | 0.413 / 0.438 / 0.192 | 0.413 / 0.437 / 0.193 | at most 0.6 |
| Cells resized / moved / added / removed | 0 / 0 / 99 / 0 | 9,975 / 0 / 0 / 0 (391 diodes, not counted) | 9,984 / 0 / 20 / 0 |
| Nets rerouted | 354 | 17,983 | at most 18,000 |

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

## Release 2.0 (100 MHz speed grade)

Release 2.0 is the 100 MHz speed grade of release 1.1's function: rxclk
at 10.000 ns, so each lane runs at 1.6 Gb/s and the core takes 6.4 Gb/s;
lclk stays at 66 MHz, cfg_clk and scan_clk as in the base grade. Its
level is iprx-100 (signoff/iprx_100.toml, design file
grade/design_iprx_100.json, locked limits signoff/iprx_100.limits.toml).
`make grade100-final` builds it in build/iprx_100 from release 1.1's
sources with one module of its own, grade/rtl/iprx_lane_fifo.sv: the
deskew FIFO holds its head word in a register loaded from the next read
pointer, with a bypass for a same-cycle write, so the read multiplexer that
took 3.1 to 3.3 ns of the trial's worst paths ends at a flop and every
cycle count of 1.1 stays (specification, section 11; run record "Speed
grade 2.0", sections 1 to 3). Its outline, macro row, 646 pins, power grid
and clock plan are 1.1's, and it carries 41 spare-cell groups.

Sign-off status. The sign-off command passes the grade:
`signoff run signoff/iprx_100.toml --record` on the development build of
the flow of commit 96ee7a1 gave `SIGNOFF PASS iprx-100: 29 passed`, and
in the release clone the grade's sign-off step at that commit gave `SIGNOFF
PASS iprx-100: 30 passed` with the record compared, and `signoff run
signoff/iprx_100.toml --release` on the same build gave `SIGNOFF PASS
iprx-100: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
Every own script of the grade passes but one: the scan hop
check finds two hops over the project's own bounds (below). By the
project's rule, which needs SIGNOFF PASS and every own script passing,
release 2.0 is therefore not fully signed off; it is handed off from
this layout of record with that item open.

The release run. One clean clone (commit d74570c, brought forward to
a4a26ff before its grade layout and to 96ee7a1 for the grade's fix
stage; no 1.x input changed on the way, so 1.0 to 1.2 were built once)
ran `make signoff THREADS=8 SIGNOFF_THREADS=4` at a4a26ff: releases 1.0,
1.1 and 1.2 passed every step, and the grade's layout of that commit
failed its sign-off step on one antenna net and one SRAM pin's load,
which the fix stage of commit 96ee7a1 removes (run record, sections 10
and 11). The grade's group of steps then ran again in the same clone at
96ee7a1 on the fixed layout. The closing lines:

    make signoff THREADS=8 SIGNOFF_THREADS=4 (a4a26ff, 80 min):
    SIGNOFF PASS iprx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iprx-eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS iprx-eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF FAIL iprx-100 (not signed off): 28 passed; failed: antenna, electrical; ...
    47 passed, 2 failed      (grade100-signoff-command, grade100-signoff-scan-hops)

    grade's steps again in the same clone (96ee7a1, 70 min):
    SIGNOFF PASS iprx-100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    12 passed, 1 failed      (grade100-signoff-scan-hops)
    passed: build, command, clocks, ports, scan, OCC, reset, utilisation, SRAM nets,
            clock drift, hand-off views with their checks, LEF compared with 1.1's

    signoff run signoff/iprx_100.toml --release (same build, commit 96ee7a1):
    SIGNOFF PASS iprx-100: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grade's LEF abstract has 1.1's die and every pin in place (648 pins,
0 different); 26 input pins carry other antenna gate areas, so the chip's
antenna check must read 2.0's abstract. The hand-off views are under
build/iprx_100/handoff (`make grade100-handoff`), with the spare-cell list
spare_cells.csv.

Figures of release 2.0 beside release 1.1 (1.1 from run record "ECO 1";
2.0 from the layout of record, run record "Speed grade 2.0", sections 12
and 13, commit 96ee7a1; sign-off figures from `signoff run
signoff/iprx_100.toml --record` on the development build, own figures
from the grade's steps of the release clone). Power, IR drop and every
SRAM timing figure rest on the SRAM's typical-only view and are estimates.

| Target | Limit | 1.1 | 2.0 | Source of the 2.0 figure |
|---|---|---|---|---|
| rxclk period | | 12.121 ns | 10.000 ns | grade/design_iprx_100.json |
| Setup func / capture / shift at ss | at least 0 | +1.084 / +2.029 / +9.946 ns | +0.965 / +1.580 / +7.830 ns | sign-off, record run, 96ee7a1 |
| Setup func / capture / shift at tt | at least 0 | | +2.581 / +5.221 / +8.805 ns | sign-off, record run, 96ee7a1 |
| Setup func / capture / shift at ff | at least 0 | | +3.148 / +5.815 / +9.150 ns | sign-off, record run, 96ee7a1 |
| Hold func / capture / shift at ss | at least 0 | | +0.452 / +0.452 / +0.032 ns | sign-off, record run, 96ee7a1 |
| Hold func / capture / shift at tt | at least 0 | | +0.204 / +0.204 / +0.046 ns | sign-off, record run, 96ee7a1 |
| Hold func / capture / shift at ff | at least 0 | +0.107 / +0.107 / +0.040 ns | +0.098 / +0.098 / +0.002 ns | sign-off, record run, 96ee7a1 |
| TNS, every mode and corner | 0 | 0 | 0 | sign-off, record run, 96ee7a1 |
| rxclk insertion / skew at ss (own, spare flops counted) | at most 3.0 / 0.6 ns | 2.898 / 0.413 ns | 2.949 / 0.452 ns | grade100-signoff-clocks, 96ee7a1 |
| lclk insertion / skew at ss (own) | at most 3.5 / 0.6 ns | 3.242 / 0.438 ns | 3.217 / 0.395 ns | grade100-signoff-clocks, 96ee7a1 |
| cfg_clk insertion / skew at ss (own) | skew at most 0.6 ns | 2.775 (1.0's run) / 0.192 ns | 2.834 / 0.221 ns | grade100-signoff-clocks, 96ee7a1 |
| Port hold at ff, fe / fill outputs (own, partners' trees) | at least 0 | +0.096 / +0.164 ns | +0.116 / +0.148 ns | grade100-signoff-ports, 96ee7a1 |
| Static IR drop | at most 3% | 0.22% (1.0's run) | 0.23% (4.19 mV), estimate | sign-off, record run, 96ee7a1 |
| Power, bench workload | | 97.62 mW | 107.14 mW, estimate | sign-off, record run, 96ee7a1 |
| Placed cells / cell area | | 42,545 / 398,367 um2 | 42,783 / 402,118 um2 | sign-off, record run, 96ee7a1 |
| Utilisation (own, synthesised cells and macros over the core) | 45% | 42.2% | 42.23%, the macro row sets the width | grade100-signoff-utilisation, 96ee7a1 |
| Utilisation as the sign-off command counts it | | | 47.02% | sign-off, record run, 96ee7a1 |
| payload_gbps | | 5.28 | 6.4 | sign-off, record run, 96ee7a1 |
| Routing, DRC, LVS, antenna, electrical | none | clean | clean | sign-off, record run, 96ee7a1 |
| Scan hops (own bounds: 300 um, lclk 900 um, ports 1,800 um) | none over | 0 | 2 over: chain 2, 1,330 um (lclk); chain 12, 300.5 um | grade100-signoff-scan-hops, 96ee7a1 |
| Scan shift, every chain of the final netlist (own) | every bit | 16 of 16 chains | 16 of 16 chains | grade100-signoff-scan, 96ee7a1 |
| OCC, 200 trigger phases per OCC at 10.000 and 15.151 ns (own) | two full pulses, no runt | 402 passed | 402 passed, 0 failed | grade100-signoff-occ, 96ee7a1 |
| Outputs after each domain's reset, four-state (own) | no X | 32 passed | 32 passed, 0 failed | grade100-signoff-reset, 96ee7a1 |
| SRAM pin net lengths (own) | own bound | 0 over | 0 of 915 over | grade100-signoff-sram-nets, 96ee7a1 |

What changed in the grade's layout flow, each a stage of its own in
grade/grade_100.mk (run record "Speed grade 2.0", sections 4, 10 and 11):
decap rows above the macros' north edges (grade/macro_edge.tcl), the
cfg_clk and lclk reset synchronisers placed beside their domains' flops
(grade/sync_place.tcl), spare-cell groups (grade/spare_cells.tcl), the
channels cleared of logic and the north strip's index cells spread
(grade/channel_clear.tcl), a trim of the trees' root stages against the
insertion caps (grade/tree_trim.tcl), and a last routing fix on the
routed database (grade/route_fix.sh): a buffer before a scan input that
keeps an antenna miss, and an SRAM output net over the macro's load limit
shortened by moving its buffer beside the pin.

What is open in release 2.0:

* Scan hops (the layout of record; the present flow's layout of release
  2.0 mends both hops, section "Layouts of the present flow"). Two hops
  exceed the project's own bounds on the routed layout. In chain 2 the hop from the north strip to the bridge flops
  south of the macro row rides the functional net l_overruns[4], whose
  repeaters take it round bank 0 through the west gap (1,330 um through
  them, 662 um direct, against the lclk bound of 900 um). In chain 12 a
  hop of 297.6 um at placement ends at 300.5 um after the later
  legalisations (bound 300 um). Tried: the base stitch (three hops over in
  the first layout), the reset synchronisers placed by their domains (all
  hops within bounds at placement, these two on the routed layout), and
  an order step at placement that measures a hop across the macro row
  through its nearest gap (drafted and run on the placed database; it
  took the chain 2 hop as 852 um, within bound, since the router's choice
  of the west gap is not seen at placement, so it was not carried to
  routing). Scan shift of every chain passes in simulation, and the
  shift-mode timing of the sign-off command is met.
* Shift hold at ff is +0.002 ns (u_bridge_l_cfg/acknowledge into its
  synchroniser), far thinner than the first layout's +0.065 ns.
* Test patterns of the grade: after a shift the FIFO heads hold scan
  data, so release 1.1's patterns do not apply (design review, G14).
* The flow's synthesis never reads SYNTH_PERIOD_PS, since its ABC script
  maps for least delay. A mapping with the period as ABC's target missed
  the trial's timing by 0.303 ns, so the grade keeps the delay mapping.
* The flow's round check (flow/6_2_check.tcl) counted no capacitance miss
  on the SRAM pin that the sign-off found at 27.92 fF against 27.56 fF on
  the same extraction; the grade's fix stage checks the SRAM outputs
  itself.

On the grade's RTL (commit 40b0c6b on): `make grade100-fifo-proof` proves
by k-induction that the FIFO's read data equal release 1.1's in every cycle
but the first of a reset, and two faulty copies fail it (`make
grade100-fifo-proof-faults`); the twelve bench runs pass at 10.000 ns,
`make grade100-bench-periods` passes 72 of 72 runs, the restarts run
passes, mutants 29 of 30 and 18 of 20, coverage 98.51% lines and 97.08%
branches. An independent review found no difference from release 1.1
outside the first cycle of a reset (design review, section 6).

The grade's line time at full rate and its limits on lclk stalls and on
the average lclk rate are given beside the base grade's in the
specification, section 11.3.

## Releases 1.3 and 2.1 (fixed releases)

Release 1.3 (rxclk 82.5 MHz, level iprx-13, signoff/iprx_13.toml) is
release 1.1's function and release 2.1 (100 MHz, level iprx-100-21,
signoff/iprx_100_21.toml) release 2.0's, each with three fixes of the ring
node and the line reader, so neither has errata E1 to E3. The RTL and bench
changes are patches on release 1.1's sources (fix/fix_rtl.patch,
fix/fix_tb.patch), which `make fix-src` applies to a copy in build/fix/src.
Each release is a new layout on the speed grade's flow, with the grade's
spare-cell groups: `make r13-final` builds 1.3 in build/iprx_13 and `make
r21-final` builds 2.1 in build/iprx_100_21, each pinned at 7 threads, and
every grade100 target runs for either as r13-* or r21-*. Both keep the
die, pins and pin order of releases 1.0 and 1.1 (the LEF compare against
1.0's abstract finds the die and every pin equal); the antenna areas of input pins differ, so the chip's antenna check
must read the release's own abstract. The run record is "Releases 1.3 and
2.1" (runs/fixed_releases.rst).

The grade's flow gained these rules on the way, each a general one: a
clock trunk repeater that would fall on a macro goes to the channel beside
it; the releases' hold registers are north-strip cells; and the routing fix
stage moves a gate with a slew miss on a buffered net to the buffer's input
net, delays the data pins a release lists with a hold miss (release 2.1:
two index synchroniser inputs), and mends the scan hops a release lists:
a scan flop moved to follow another in its chain (three scan inputs
reconnected among existing flops, and a buf_8 before a moved scan input
that hangs on a net from over 300 um away), or a crossing hop's buffers put
into free rows of the face strip of the channel with the shortest path. It
routes the scan edits after the functional ones, and writes the chains'
order on the final layout to scan_chains_final.order, which the scan shift
simulation and the final hop check read. Release 1.3 lists two moves and
one detour, release 2.1 one detour (fix/fix.mk, with the reasons), and
release 2.0 one move and one detour (grade/grade_100.mk): chain 12's
first hop (300.5 um against 300 um) and chain 2's crossing, which rode the
repeaters of the functional net l_overruns[4] round bank 0 (1,329.9 um
against 900 um) and now has buffers of its own through the channel with
the shortest path. A detour whose hop rides a functional net's repeaters
gets three buf_8 of its own from the source flop.

The fixes: the ring node registers its pins as the first of its eight
stages, so a packet whose frame rises in the first cycle after cfg_rst_n's
release is taken whole; every word read from the line store is judged
against the line index sampled after its read and dropped, with the rest
of the line, when the writer may be writing its slot again, which needs a
hold register behind each bank's capture register and the macros' read
address one cycle earlier; an idle reader two lines behind reads both
lines. Every cycle count is kept. The no-loss lclk stall becomes 2T - 63
Pl in mid-line and from idle (specification, section 11.3).

Sign-off status. Both layouts of record come from the flow of commit
b6aa9e2 (`make r13-final`, `make r21-final`, 7 threads each). On the
development build, `signoff run --record` gave `SIGNOFF PASS iprx-13: 29
passed; not applicable: frozen, rebuilt, levels, faults, record` and
`SIGNOFF PASS iprx-100-21: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`; `signoff run --release` on the same builds gave
`SIGNOFF PASS iprx-13: 30 passed` and `SIGNOFF PASS iprx-100-21: 30
passed` (not applicable: frozen, rebuilt, levels, faults). Every own
script of both releases passes on the same builds (`make -k r13-signoff-*`
and `make -k r21-signoff-*`, runs/release_1_3_own_checks.txt and
runs/release_2_1_own_checks.txt), the scan hop check included, so both
releases are signed off by the project's rule. In release 1.3 the
placement's hop check on the stitch's order still finds the 305.3 um hop
that a move mends on the final layout; for a release that moves scan flops
that check is reported and does not decide (`GRADE100_PLACE_HOPS=report`),
and the final layout's check does. No clean-clone run of `make signoff`
was made for either release; the clean-clone CI run builds each through
placement only.

Figures from those runs (sign-off figures from the record runs, own
figures from the own steps on the same builds; runs/release_1_3_summary.txt
and runs/release_2_1_summary.txt hold every check's verdict and the worst
path per mode and corner). Power, IR drop and every SRAM timing figure rest
on the SRAM's typical-only view and are estimates.

| Target | Limit | 1.3 | 2.1 |
|---|---|---|---|
| Setup func / capture / shift at ss | at least 0 | +1.151 / +1.818 / +9.953 ns | +1.085 / +1.290 / +7.830 ns |
| Hold func / capture / shift at ff | at least 0 | +0.085 / +0.085 / +0.027 ns | +0.087 / +0.087 / +0.001 ns |
| TNS, every mode and corner | 0 | 0 | 0 |
| rxclk insertion / skew at ss (own) | at most 3.0 / 0.6 ns | 2.866 / 0.423 ns | 2.916 / 0.420 ns |
| lclk insertion / skew at ss (own) | at most 3.5 / 0.6 ns | 3.216 / 0.391 ns | 3.254 / 0.433 ns |
| cfg_clk skew at ss (own) | at most 0.6 ns | 0.245 ns | 0.244 ns |
| Port hold at ff, fe / fill outputs (own) | at least 0 | +0.116 / +0.189 ns | +0.094 / +0.147 ns |
| Power, bench workload | | 98.78 mW, estimate | 108.20 mW, estimate |
| Synthesised cells | | 34,612 | 34,847 |
| Cell area (sign-off) | | 409,380 um2 | 412,103 um2 |
| Utilisation (own) | 45% | 42.31%, the macro row sets the width | 42.37%, the macro row sets the width |
| Routing, DRC, LVS, antenna, electrical | none | clean | clean |
| Sign-off command | SIGNOFF PASS | PASS (29 with --record, 30 with --release) | PASS (29 with --record, 30 with --release) |
| Scan shift, every chain of the final netlist (own) | every bit | 16 of 16 | 16 of 16 |
| OCC, 200 phases per OCC (own) | two full pulses, no runt | 402 passed | 402 passed |
| Outputs after each domain's reset, four-state (own) | no X | 32 passed | 32 passed |
| SRAM pin net lengths (own) | own bound | 0 over | 0 over |
| Scan hops on the final layout (own bounds: 300 um, lclk 900 um) | none over | 0 over (chain 2's crossings 839.5 and 810.3 um) | 0 over (chain 2's crossing 820.6 um) |
| Bench runs that fail on 1.1's RTL and pass fixed (`make fix-faults`) | | 6 of 6 | 6 of 6 |

What is open in releases 1.3 and 2.1:

* Shift hold at ff is +0.027 ns in 1.3 (u_bridge_l_cfg/dst_armed into its
  synchroniser) and +0.0008 ns in 2.1 (u_bridge_cfg_l/held into
  dst_data): positive, with almost no margin.
* Under the bench's synchroniser jitter model (`--sync-jitter`), stop_tail
  fails on the fixed RTL: one word of line B+4 leaves after a stop, as the
  model delays by a cycle an index change that settled during the stop
  (run record, section 3). It is not run in CI.
* Test patterns: each release's netlist differs from 1.1's (the hold
  registers, and in 2.1 the FIFO heads), so release 1.1's patterns do not
  apply and none are part of the hand-off, as for release 2.0.
* No clean-clone `make signoff` was run for the layouts of the present
  flow (section "Layouts of the present flow").

Releases 1.0 to 2.0 are not withdrawn, and keep errata E1 to E3; a new
design should take release 1.3 or 2.1. Releases 1.0 and 2.0 build and sign
off in `make signoff` as before. The ECO stages of releases 1.1 and 1.2
(eco/), which the fixed releases do not need, are outside `make signoff`
and CI and run at commit f11b994 (section "Flow").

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
