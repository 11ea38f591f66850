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

Release 1.1 adds ECO 1 to release 1.0: the error counters CRC_ERRORS,
DESKEW_ERRORS, HEADER_ERRORS and OVERRUNS hold at 0xFFFF instead of
wrapping. It is made as a scripted stage on 1.0's routed database (section
"Release 1.1" below). Release 1.0 stays as it was, and make still rebuilds
its database.

A 100 MHz speed grade of release 1.1's function is in progress (section
"Speed grade 100 MHz" below), and releases 1.0 to 1.2 have two errata of
the line reader under lclk stalls (section "Errata of releases 1.0 to
1.2").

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
run record "Power and area recovery".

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
Verilator, Icarus Verilog, KLayout, Python 3 and make, and the sky130A PDK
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
and four-state reset simulations, the flow from synthesis through global placement with its
timing, utilisation and floorplan checks, `signoff run --early` on the
placed database, the scan shift simulation of the placed netlist, and for
release 1.1 `signoff run signoff/iprx_eco1.toml --only lock,design,bench`
on the patched copy with the patched model's own tests, and for release
1.2 its lock comparison and the own tests of the recovery's report
scripts (eco/test_eco2_scripts.sh). It also runs every bench run at six
pairs of rxclk and lclk periods (`make bench-periods`) and, for the 100 MHz
speed grade, `signoff run signoff/iprx_100.toml --only lock,design,bench`
on the grade's sources, the FIFO proof and its faulty copies, the tests of
its constraint generator and spare-cell scripts, its flow through detailed
placement with the outline compared pin by pin, and `signoff run
signoff/iprx_100.toml --early` on the placed database.
Its last line counts the steps that passed and failed. The bench's
faulty copies (`make bench-faults`, about six minutes) run outside CI. The saturation run of release 1.1
takes about ten minutes and runs only in `make eco1-saturate` and in
sign-off's faults.

## Flow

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
| 6.3 | flow/6_2_eco.sh with 6_2_check.tcl, 6_2_repair.tcl, 6_2_access.py, 6_2_droute.tcl, 6_2_unblock.tcl | up to four repair rounds on the routed wires, each step in a process of its own: antenna, slew and capacitance counts on extracted wires, diodes for the failing gates and a larger driver for each slew miss, an access point check before the router that takes up kept wires ending on a pin at a worker's edge, reroute of the nets whose pins changed, and where the router still finds a pin without access, its neighbours' wires taken up |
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

`make eco2-drift`, `make eco2-chain-masters` and `make eco2-estimate` write
the analysis of the run record; the estimate reads the activity of a 1.1
sign-off run in the same build.

`make signoff` builds to GDS and then runs `signoff run
signoff/iprx.toml`, the own checks that the command does not make (clock
insertion and skew on extracted parasitics, port registers against the
partners' trees, scan shift of the final netlist, OCC, four-state reset,
utilisation, the routed length of every SRAM pin net and the scan hops
against their bounds), writes the table of every clock leaf's arrival
after the tree against its extracted arrival (`make report-clock-drift`),
and writes the hand-off views (`make handoff`: abstract LEF
and a timing model per mode and corner). It then builds release 1.1 and
runs `signoff run signoff/iprx_eco1.toml` and the same own checks on the
ECO's database (steps named eco1-*), and builds release 1.2 and runs
`signoff run signoff/iprx_eco2.toml` and the same checks on it (steps
named eco2-*), the three groups side by side. `SIGNOFF_THREADS` sets the
sign-off command's threads apart from the stages'. Its last line counts
the steps of all three releases that passed and failed.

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

## Errata of releases 1.0 to 1.2

The testbench, run at other clock periods, found two behaviours of the
line reader that the documents do not state (run record "Testbench at any
rxclk and lclk period", section 3). Both are in releases 1.0, 1.1 and
1.2, whose RTL is frozen, and release 2.0 keeps them. Their fix is planned as a functional ECO
on the grade's layout after release 2.0.

| No. | Behaviour | Effect at integration |
|---|---|---|
| E1 | An lclk stall that starts while the reader is idle and covers two line index steps loses both lines, although they are still in the store. The reader takes the two steps at once as lost lines and counts one overrun. | The stall with no line lost is T - 2 lclk periods from idle (2.745 us at 82.5 MHz), not the 4.5 us of the integration notes, which hold only for a stall in mid-line (4.658 us). |
| E2 | After a mid-line stall of more than about 3.5 line times, the reader reads the slot of the stalled line for two more cycles before it sees the new index, and by then line B+4 is being written there. Two words of line B+4 leave inside line B's burst before the line is ended. | The channel array must drop every line of fewer than 57 strobed words, which an ended line always is. |

The bench keeps E2 as a listed miss: `make bench-faults` requires the
lclkstop run with a stall of 3.54 line times (`+long_stall_lines=3.54`)
to fail at 12.121 and 10.0 ns.

## Speed grade 100 MHz (release 2.0, in progress)

The speed grade, release 2.0 when signed off, has the function of release
1.1 with rxclk at 100 MHz (10.000 ns), so each lane runs at 1.6 Gb/s and
the core takes 6.4 Gb/s. lclk stays at 66 MHz, cfg_clk and scan_clk as in
the base grade. Its level is iprx-100 (signoff/iprx_100.toml, design file
grade/design_iprx_100.json, locked limits signoff/iprx_100.limits.toml),
and `make grade100-final` builds it in build/iprx_100 with the base flow's
own stages and the grade's own steps (grade/grade_100.mk). It is not
signed off: its first routed layout ends with routing violations in one
spot of the north strip (run record "Speed grade 2.0", section 6).

The grade's RTL is release 1.1's (1.0's frozen RTL with ECO 1's patch,
built into build/iprx_100/src by `make grade100-rtl`) with one module of
its own, grade/rtl/iprx_lane_fifo.sv. Its deskew FIFO holds the head word
in a register loaded from the next read pointer, with a bypass for a
same-cycle write, so the read multiplexer that took 3.1 to 3.3 ns of the
trial's twenty worst paths ends at a flop and every cycle count of 1.1
stays (specification, section 11). What exists, from commit 40b0c6b on:

* `make grade100-fifo-proof`: k-induction proof that the FIFO's read data
  equal release 1.1's in every cycle but the first of a reset. Two faulty
  copies fail it (`make grade100-fifo-proof-faults`).
* On the grade's RTL: `signoff run signoff/iprx_100.toml --only
  lock,design,bench` passes all twelve runs at 10.000 ns, `make
  grade100-bench-periods` passes 72 of 72 runs, the restarts run passes,
  mutants 29 of 30 and 18 of 20, coverage 98.51% lines and 97.08%
  branches. An independent review found no difference from release 1.1
  outside the first cycle of a reset (design review, section 6).
* Layout: 1.1's outline, macro row, 646 pins (compared pin by pin), power
  grid and clock plan, 41 spare-cell groups, decap rows along the macros'
  north edges, the channels cleared of logic, and a tree trim against the
  insertion caps. Worst rxclk setup at ss in func: +1.212 ns at placement
  (trial +0.681), +1.285 ns after the tree, +0.057 ns on the global routes
  with no overflow. Hold at ff on the global routes +0.112 ns.
* The grade's own sign-off steps run in `make signoff` beside 1.0 to 1.2
  (grade/grade_signoff.mk): clocks with the spare flops counted, partner
  trees, scan shift, OCC and reset simulations at 10.000 ns, utilisation,
  SRAM nets, scan hops, clock drift, hand-off views with their checks, the
  spare-cell list, and the LEF abstract compared with 1.1's pin by pin
  (`make grade100-lef-test` shows a moved pin failing).

What is open:

* Detailed routing leaves violations (shorts and spacing on met1 to met3)
  where the fill's index logic packs at about x 480 to 600 um and
  y 1,150 to 1,165 um, which the ECO rounds do not clear. The cell
  density there is 48% against 38% in release 1.0. `signoff run
  signoff/iprx_100.toml` on this layout gave `SIGNOFF FAIL iprx-100 (not
  signed off): 26 passed; failed: routing, drc, lvs, record`, every
  failing item in that spot (record unrun without a passing layout). The
  rest met its limits: setup +1.189 ns and hold +0.065 ns worst over the
  modes and corners, TNS 0, IR drop 0.23%, power 107.10 mW (estimate),
  routed rxclk 2.859 ns and lclk 3.383 ns of insertion with skew 0.389 and
  0.420 ns, ports, scan shift, OCC at 10.000 ns and reset simulations
  passed, and the scan hops failed on three hops of chain 12 (run record
  "Speed grade 2.0", sections 7 and 8). A second placement with the
  index cells spread ahead of detailed placement (STRIP_SPREAD_UM) routed
  with 155 markers, all at the SRAM pin landings as in release 1.0's own
  run and none in that spot; its ECO rounds and sign-off have not run
  (same record, section 9).
* The grade's sign-off, its release run and the Release 2.0 column of the
  targets, which wait for a clean routed layout.
* Test patterns of the grade: after a shift the FIFO heads hold scan
  data, so release 1.1's patterns do not apply (design review, G14).
* The flow's synthesis never reads SYNTH_PERIOD_PS, since its ABC script
  maps for least delay. A mapping with the period as ABC's target missed
  the trial's timing by 0.303 ns, so the grade keeps the delay mapping.

The grade's interface figures, from the periods, for lclk at 15.151 ns
(integration notes, section 13):

| Figure | 82.5 MHz | 100 MHz |
|---|---|---|
| Line time at full rate | 2.776 us | 2.290 us |
| lclk stall in mid-line with no line lost | 4.658 us | 3.686 us |
| lclk stall from idle with no line lost (E1) | 2.745 us | 2.260 us |
| Lowest average lclk | 20.90 MHz | 25.33 MHz |
| Longest stall whose loss is counted, then lclk_rst_n | 352.5 us | 290.8 us |

Errata E1 and E2 stand in release 2.0 and are fixed after it.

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
| eco/ | patches, stages and checks of ECO 1 (release 1.1) and ECO 2 (release 1.2) |
| grade/ | the 100 MHz speed grade: make fragment, SDC generator, design file, spare-cell groups and their checks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table (runs.csv), the sign-off record (signoff.csv), run records, slack and path excerpts, the layout and placement pictures |
