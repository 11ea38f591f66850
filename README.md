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

The core is not signed off by the project's rule, which needs SIGNOFF PASS
and every own script passing. The latest `make signoff`, from a clean
clone of commit 62462a5 (run record "Closure run 4"), passed every check
of the sign-off command but for two pending rows that the run itself made
stale and the record of two timing figures, and its own scripts missed two
items.

* Closed in that run: timing in every mode and corner (worst setup +0.859
  ns, worst hold +0.030 ns, TNS 0), slew and clock slew, antennas (28 nets
  after detailed routing, 0 after three ECO rounds), routing rules, DRC
  and LVS clean, rxclk's tree (2.739 ns insertion, 0.399 ns skew) and
  cfg_clk's (2.750 / 0.428 ns), lclk's insertion (3.135 ns), the port
  registers against the partners' trees at both corners, scan hops within
  their bounds, scan shift, OCC, four-state reset, utilisation, IR drop,
  power, bench, gate simulation, equivalence and crossings.
* Open (signoff/pending, own checks): lclk's skew is 0.619 ns against 0.6
  ns, and two short SRAM address nets of bank 1 exceed the project's own
  length bound (their slew passes).

The RTL is frozen at commit 673fe5d. From there on every RTL change needs
a report, a review finding or a failing test as its reason. At freeze the
synthesised standard cells measure 243,056 um2 (34,188 cells) and the
eight macros 1,525,700 um2. At 45% utilisation and 3:1 they would give a
core of 3,433.9 x 1,144.6 um. The macro row binds and needs 3,540 um with
40 um channels, so the core is 3,543.84 x 1,183.20 um (die 3,564.08 x
1,204.96 um), at 42.2%.

## Targets and results

The table compares the specification's targets with the latest measured
figures. SRAM timing and power rest on the macro's typical-only view, so
every figure that involves the SRAMs is an estimate. "Routed" figures come
from run record "Closure run 4" (make signoff in a clean clone of commit
62462a5, THREADS=8).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload per rxclk (bench workload) | at least 64 bits | 64 | signoff bench, closure run 4 |
| Fill cycles per line | at most 57 | 57 | signoff bench, closure run 4 |
| Phase loop latency, Kp-only and Ki-only | at most 5 cycles | 5 | signoff bench, closure run 4 |
| Mutants caught (all / control) | 85% / 70% | 28 of 30 / 18 of 20 | signoff mutants, closure run 4 |
| RTL coverage, lines / branches | 90% / 90% | 98.5% / 96.9% | signoff coverage, closure run 4 |
| Synthesised cells at LANES = 4 | about 36,000 | 34,164 | signoff figures, closure run 4 |
| Utilisation (synthesised cells and macros over the core) | 45% | 42.16%, the macro row sets the width | flow/utilisation.py, closure run 4 |
| Die area | at most 4,300,000 um2 | 4,294,574 um2 (3,564.08 x 1,204.96 um) | signoff figures, closure run 4 |
| Global-route overflow before detailed routing | none | 0 | 6_1_groute log, closure run 4 |
| Setup slack, worst mode and corner (routed) | at least 0 | +0.859 ns (func, ss, fill_data[106]) | closure run 4 |
| Hold slack, worst mode and corner (routed) | at least 0 | +0.030 ns (shift, ff) | closure run 4 |
| rxclk insertion delay at ss (routed, own script) | at most 3.0 ns | 2.739 ns | closure run 4 |
| lclk insertion delay at ss (routed, own script) | at most 3.5 ns | 3.135 ns | closure run 4 |
| Skew rxclk / lclk / cfg_clk (routed, own script) | at most 0.6 ns | 0.399 / 0.619 (open) / 0.428 ns | closure run 4 |
| Port hold at ff against the partners' trees (own script) | at least 0 | fe outputs +0.105 ns, fill outputs +0.163 ns | closure run 4 |
| Static IR drop | at most 3% | 0.22% (3.96 mV), estimate | signoff ir, closure run 4 |
| Routing shorts and rules, DRC, LVS | none | 0 / 0 / clean | closure run 4 |
| Antenna nets | none | 0 | closure run 4 |
| Slew at ss | at most 0.75 ns | 0 pins over | closure run 4 |
| Clock slew at tt | at most 150 ps | 142.67 ps worst | signoff clocks, closure run 4 |
| SRAM pin net length (own script) | own bound, 2 x max(reach, span) + 100 um | 2 of 903 nets over (open) | flow/sram_nets.py, closure run 4 |
| Scan hops (own script) | own bounds, 300 um, lclk 900 um, ports 1,800 um | 0 over | flow/scan_hops.py, closure run 4 |
| OCC, 200 trigger phases per OCC | two full pulses, no runt | 402 passed, 0 failed | sim/occ_sim.py, closure run 4 |
| Outputs after each domain's reset (four-state) | no X | 32 passed, 0 failed | sim/reset_sim.py, closure run 4 |
| Scan shift, every chain at 25 MHz | every bit | 16 of 16 chains of the final netlist | sim/scan_shift_sim.py, closure run 4 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
it judges the bench, mutants, constraints, timing, layout, power, DRC and
LVS. It also needs Yosys (with read_slang), OpenROAD and OpenSTA,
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
placed database, and the scan shift simulation of the placed netlist. Its
last line counts the steps that passed and failed.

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

`make signoff` builds to GDS and then runs `signoff run
signoff/iprx.toml`, the own checks that the command does not make (clock
insertion and skew on extracted parasitics, port registers against the
partners' trees, scan shift of the final netlist, OCC, four-state reset,
utilisation, the routed length of every SRAM pin net and the scan hops
against their bounds), writes the table of every clock leaf's arrival
after the tree against its extracted arrival (`make report-clock-drift`),
and writes the hand-off views (`make handoff`: abstract LEF
and a timing model per mode and corner). Its last line counts the steps
that passed and failed.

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

`signoff run signoff/iprx.toml --release` passed on commit 8ab560e, on the
build of closure run 4 (commit 62462a5; the commits between change only
records and pending rows):

    SIGNOFF PASS iprx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.0 is not declared, because the project's rule for sign-off also
needs every own script to pass, and two do not: lclk's skew is 0.619 ns
against the specification's 0.6 ns, and two short SRAM address nets of
bank 1 exceed the project's own length bound (run record "Closure run 4",
signoff/pending).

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
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table (runs.csv), the sign-off record (signoff.csv), run records, slack and path excerpts, the layout and placement pictures |
