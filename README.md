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

The core is not signed off. It is routed to GDS, and `make signoff` has
run from a clean checkout (run records "make signoff from a clean
checkout", "Buffered channels and ECO" and "Padded north strip"). On the
latest layout timing meets in every mode and corner, LVS is clean, the
SRAM pins, clock ports and OCC registers are buffered, and bench, gate
simulation, equivalence, crossings, power, IR drop and the clock trees
pass. Still open are 7 router overlaps with the macros' abstract obstruction (the macro layout has no met4 there), 6 antenna nets, slew on 60 pins at ss, one npc.2 marker and fast-corner hold at the front-end and fill outputs against the partners' trees. The open items stand in
signoff/pending.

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
from the layout of run record "Padded north strip" (flow of commit a9afb27
through routing, 2d756b9 after it).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload per rxclk (bench workload) | at least 64 bits | 64 | signoff bench on the routed run |
| Fill cycles per line | at most 57 | 57 | signoff bench on the routed run |
| Phase loop latency, Kp-only and Ki-only | at most 5 cycles | 5 | signoff bench on the routed run |
| Mutants caught (all / control) | 85% / 70% | 28 of 30 / 18 of 20 | signoff mutants, commit 0d4f1a2 |
| RTL coverage, lines / branches | 90% / 90% | 98.3% / 96.6% | signoff coverage, commit 673fe5d |
| Synthesised cells at LANES = 4 | about 36,000 | 34,188 | synthesis of the frozen RTL |
| Utilisation (synthesised cells and macros over the core) | 45% | 42.2%, the macro row sets the width | specification, section 7, commit 472ca91 |
| Global-route overflow before detailed routing | none | 0 | run record "Macro row congestion", commit 2336248 |
| Setup slack, worst mode and corner (routed) | at least 0 | +2.707 ns (func and capture, ss) | run record "Padded north strip" |
| Hold slack, worst mode and corner (routed) | at least 0 | +0.042 ns (func, ff) | run record "Padded north strip" |
| rxclk insertion delay at ss (routed, own script) | at most 3.0 ns | 2.723 ns | run record "Padded north strip" |
| lclk insertion delay at ss (routed, own script) | at most 3.5 ns | 2.553 ns | run record "Padded north strip" |
| Skew rxclk / lclk / cfg_clk (routed, own script) | at most 0.6 ns | 0.440 / 0.445 / 0.331 ns | run record "Padded north strip" |
| Static IR drop | at most 3% | 0.22% (3.96 mV), estimate | signoff ir, run record "Padded north strip" |
| Router markers at sign-off, DRC, LVS | none | 7, no short / 1 (npc.2) / clean | run record "Padded north strip" |
| Antenna nets | none | 6 | run record "Padded north strip" |
| OCC, 200 trigger phases per OCC | two full pulses, no runt | 402 passed, 0 failed | sim/occ_sim.py, CI on commit 2336248 |
| Outputs after each domain's reset (four-state) | no X | 32 passed, 0 failed | sim/reset_sim.py, CI on commit 2336248 |
| Scan shift, every chain at 25 MHz | every bit | 16 of 16 chains on the routed netlist | sim/scan_shift_sim.py, run record "Buffered channels and ECO" |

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
--only lock,design,bench,coverage,mutants`, the bench again with a random
extra resolution cycle in every synchroniser (`make bench-jitter`), the OCC
and four-state reset simulations, the flow from synthesis through global placement with its
timing, utilisation and floorplan checks, `signoff run --early` on the
placed database, and the scan shift simulation of the placed netlist. Its
last line counts the steps that passed and failed.

## Flow

`make` builds from synthesis to the clock tree, one stage at a time
(`make synth`, `floorplan`, `pdn`, `gplace`, `place`, `cts`, `route`,
`eco`, `final`), each stage writing a database under build/iprx. A stage
is redone when the content of its inputs or settings changes.

| Stage | Script | Work |
|---|---|---|
| 1 | flow/1_synth.tcl | hierarchical synthesis, clock gates, scan ports |
| 2 | flow/2_floorplan.tcl | outline, macro row, channels, pins, taps, scan flops |
| 3 | flow/3_pdn.tcl | rails, met4 and met5 straps (kept clear of the SRAM pin edges), macro bar straps |
| 4.1 | flow/4_1_gplace.tcl | global placement, north strip, scan stitching, port buffers, electrical repair |
| 4.2 | flow/4_2_place.tcl | legalisation |
| 5.1 | flow/5_cts.tcl | clock trunks, hubs and leaves, repair after the tree |
| 5.2 | flow/5_2_hold.tcl | hold repair under the shift-mode constraints |
| 6.1 | flow/6_route.tcl | global route, timing and antenna repair, fill, detailed route |
| 6.2 | flow/6_2_eco.sh with 6_2_repair.tcl, 6_2_droute.tcl, 6_2_unblock.tcl | antenna rounds on the routed wires, each step in a process of its own: repair, reroute of the touched nets, and where the router finds a pin without access, its neighbours' wires taken up |
| 6.3 | flow/macro_pin_patch.py | patch metal at the router's landings on the SRAM pins |
| 7 | flow/7_finish.tcl, flow/stream_gds.py | supplies, router check, DEF, netlist, GDS |

`make signoff` builds to GDS and then runs `signoff run
signoff/iprx.toml`, the own checks that the command does not make (clock
insertion and skew on extracted parasitics, port registers against the
partners' trees, scan shift of the final netlist, OCC, four-state reset and
utilisation) and writes the hand-off views (`make handoff`: abstract LEF
and a timing model per mode and corner). Its last line counts the steps
that passed and failed.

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
| runs/ | run table, run records and the placement picture |
