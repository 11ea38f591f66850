.. ===========================================================================
.. design_review.rst    Design review findings and their fixes
.. ===========================================================================

==================================
IPRX receiver core: design review
==================================

1. Scope
========

The plan was reviewed against the block implementation specification by
reviewers who had no part in it. They worked concrete cases through the
plan by reading and ran no flow. A second review of the plan found four
further cases (S1 to S4). Every finding held, and each is fixed in the
specification. The table gives the failing case, its severity, the fix,
and the testbench run or flow step that covers it. Bench runs are named by
their ``+test`` argument.

2. Findings
===========

The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A channel (10 bits) straddles 45 and an RGB group 53 of the 56 word
       boundaries of a line, so a fill that maps only within neighbouring
       banks gives wrong channels on every line in reverse scan or any RGB
       order but the identity.
     - high
     - Reverse scan and RGB order are applied on the 64-bit write stream by
       ``iprx_line_map`` with a three-word window and a per-bit select.
       The latch fill passes words through.
     - ``map``: all 12 settings against the model for all 1,440 channels
   * - R2
     - Mirroring the 57-word slot instead of the line shifts every channel
       by 192 bits and leaves six banks of address 0 unwritten.
     - high
     - The mirror is taken about the 14,400-bit line. Mapped word m goes to
       address 64s + floor(m/4), pair m mod 4, written in descending order
       in reverse scan (specification, section 4.6, write sequence table).
     - ``map``, model self-test of the write sequence
   * - R3
     - Gray-decoding before undoing the precoder decodes 7 of the 16 level
       pairs wrongly (levels 1 then 2 must give bits 10).
     - medium
     - The transmitter order is stated (Gray map, then 1/(1+D) mod 4).
       Lane decode sums levels mod 4 first, then Gray-decodes. A reference
       vector is given.
     - ``decode``, and every run through the data path
   * - R4
     - With the phase updated from the old integral, an integral step
       reaches fe_pi_code at edge 5, six cycles after the pins.
     - medium
     - phase' = phase + Kp x S + integral + Ki x S in the same cycle as
       integral', by one carry-save stage and one adder.
     - ``piloop`` (figure pi_latency_cycles, Kp-only and Ki-only steps),
       placed timing of the accumulator path
   * - R5
     - An rxclk reset at index 7 returns the 3-bit index to 0, a legal step,
       and a short reset pulse can fall between lclk edges unseen. An lclk
       reset sets the reader's index to 0 while the writer's is 1.
     - high
     - After any lclk reset, and whenever the write side has been in reset
       (seen by a catch flop cleared by the rxclk_rst_n pin), the first
       agreed index sample only sets the base.
     - ``resets``
   * - R6
     - After an even number of register writes the request toggle is back at
       0, so after an rxclk reset no transfer is seen and the writer runs
       with defaults.
     - medium
     - The bridges transfer continuously, so a full transfer follows either
       end leaving reset. The rxclk domain ignores the link until the first
       transfer has arrived.
     - ``config``
   * - R7
     - One lost marker leaves the other lanes' FIFOs full with no rule to
       recover. At exactly 15 words of skew a write at full is needed in
       the first read cycle.
     - medium
     - A write at full is allowed in the cycle of the first read. A lane
       without its marker 16 words after the first flushes every FIFO,
       counts a deskew error and restarts the search.
     - ``deskew`` (skew 15 and 16, corrupted marker)
   * - R8
     - A stopped lclk lets the writer overwrite the slot being read, and the
       resumed line mixes two lines with fill_strobe high.
     - medium
     - When the index runs three past the base while reading, the reader
       ends the line with fill_strobe low, counts an overrun and
       resynchronises. The longest stall that loses no line (4.5 us) is
       stated.
     - ``lclkstop``
   * - R9
     - After the quarter turn the macros' met4 supply bars run east to west,
       parallel to met5, and no strap of a regular met5 pitch lands on them.
     - high
     - A macro grid lays four met5 straps exactly on the four bars of the
       row and carries them across the channels to the core's met4 straps.
     - floorplan check in CI (unconnected supply), sign-off macros and grid
   * - R10
     - With the OCC's gate and mux in series and the far lane 2.4 mm from
       the pin, the rxclk tree reaches about 3.4 ns with derate.
     - high
     - The functional clock passes only the OCC's output mux. Every rxclk
       register and write clock pin lies within about 2.0 mm of the rxclk
       pin near the middle of the south edge.
     - trial clock tree at ss with the insertion and skew script
   * - R11
     - At 3:1 and 45% the core is narrower than the 3,540 um macro row when
       the cells measure under 0.354 mm2.
     - medium
     - Utilisation is defined on the synthesised netlist. The outline is
       fixed at RTL freeze from the measured area. Where the row binds it
       sets the width, channels stay at 40 um or more and the utilisation
       is stated.
     - floorplan check in CI, cell area of the first synthesis
   * - S1
     - Alignment is never searched again once found, so a one-symbol slip
       of one lane, or a transmitter restart with another skew, stops the
       display until a reset.
     - high
     - Marks of the marker pass through the lane FIFOs. Between packets a
       mark on only some lanes, or a marker at another offset, flushes and
       restarts the search, and so do two failed packets in a row.
     - ``deskew`` (slip in mid-traffic), ``crc`` (two failed packets)
   * - S2
     - Port budgets counted from the core's own mean arrival assume matched
       trees. A 2.5 ns lclk tree against the latch row's 3.5 ns fails hold
       at the latch by 0.95 ns while sign-off is clean.
     - high
     - The port registers are also timed against external trees of 3.0 ns
       (rxclk) and 3.5 ns (lclk), with fast-corner values, by a check of
       the project's own.
     - port timing script against external trees, after the clock tree
   * - S3
     - The write-side reset flag is asserted asynchronously inside the lclk
       reader, so reader flops can take different values in one cycle.
     - high
     - The catch flop is followed by two more lclk flops, and only that
       synchronised level is used.
     - ``resets`` (rxclk reset pulses at many phases), crossings check
   * - S4
     - During an lclk stop of eight lines the 3-bit index wraps to the value
       the reader last saw, and the reader sends a line made of two.
     - high
     - The index is 8 bits wide, its low two bits select the slot, and a
       stop of more than 127 line times must be followed by lclk_rst_n.
     - ``lclkstop`` (an eight-line stop)

3. Layout findings
==================

The closure runs and a read of their records found the cases below. Each
is fixed in the flow or the hand-off, and the last column names the check
that covers it. Run records are named by their title.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The routing stage's repair puts long-wire buffers on nets after the
       first global route, and only the incremental route places their
       nets. Where a channel mouth is full, such a net goes round the bank:
       bank 1 din0[1] reached 1.131 ns of slew over 1.6 mm of wire, and the
       crossing into u_bridge_l_cfg 0.805 ns.
     - high
     - The new routes are checked and repaired a second time. Cells that
       are not on an SRAM or clock net are kept out of the channel mouths
       and centres. The incremental routes may leave a gcell over to the
       detailed router.
     - sign-off slew, SRAM pin net length check (make signoff)
   * - L2
     - A scan input can hang on a gain buffer of its source flop's
       functional net, far from both flops, and chains stitched by slices
       had hops up to 2,254 um. The long scan wires broke the antenna rule
       (net1096, 1,277 against 400).
     - medium
     - Scan inputs go back onto the Q net after every repair. Chains are
       ordered by nearest neighbour and 2-opt within stated bounds of 300
       um (lclk 900 um, ports 1,800 um).
     - scan hop check on the placed and routed databases, scan shift
       simulation
   * - L3
     - The antenna repair skips nets that already carry diodes, so a net
       whose diodes sit on the wrong piece of wire keeps its miss in every
       round (u_fill/net4550, 513 on met1).
     - medium
     - The ECO stage removes the diodes of nets that still fail, takes up
       their wires and repairs them afresh, for up to four rounds.
     - sign-off antenna check
   * - L4
     - The ECO stage took up the wires of every net near a moved cell,
       clock nets included, and the incremental route then overflowed.
     - medium
     - Only nets whose pins were added, moved or resized, and nets that
       lost their diodes, are routed again. Clock nets keep their wires.
     - ECO trial on closure run 2's routed database (run record
       "Antenna")
   * - L5
     - The worst-path excerpts showed the first path of each report, which
       for func at ss was a recovery check and not the worst setup path.
     - low
     - The excerpt is the path whose ends and slack match the summary's
       worst, and the script fails where there is none.
     - flow/run_excerpts.py
   * - L6
     - The abstract LEF carried no antenna areas, so a chip-level antenna
       check could not see the block's pins. The supply netlist was never
       read back.
     - medium
     - Gate and diffusion areas with their layers on every pin, from the
       routed database. The supply netlist is linked and compared.
     - view checks (make handoff)
   * - L7
     - The timing models carry no derates, and the integration notes did
       not say how to apply the block's OCV.
     - low
     - The integration notes give the derates and the input margins per
       port group.
     - integration notes, section 11.2
   * - L8
     - The cfg-to-lclk bridge could reload its held data during a transfer
       and the bench would not notice (mutant 90).
     - medium
     - A bound assertion that the held data stay stable from launch until
       acknowledge, in the bench runs and under synchroniser jitter.
     - make bench-checks, make bench-jitter
   * - L9
     - The tree step had no skew target. Leaves under one branch driver
       spread by up to 0.2 ns, and a padded fill port branch passed the
       other lclk branches by 0.244 ns, so lclk's routed skew came to
       0.619 ns against 0.6 ns.
     - high
     - Every leaf and gate copy is balanced against its clock's latest
       sink, within a window of 0.25 ns at placement estimates that
       leaves room for the measured drift to extracted parasitics. The
       stage fails when a clock spreads wider.
     - tree stage's balance check, own clock report on extracted
       parasitics (make signoff), leaf drift table (run record "Clock
       balance")
   * - L10
     - The diodes of the SRAM inputs on the south and north macro edges
       were placed beside the east or west edge, up to 181 um from their
       pins, and the wire to them took two short bank 1 address nets over
       the SRAM pin net bound.
     - medium
     - Each diode is placed 3 um outside the edge that its pin lies on.
     - SRAM pin net length check (make signoff)
   * - L11
     - The ECO round's router stopped twice on reset pins (DRT-1231)
       whose kept wires ended on the pin exactly at a worker's edge, with
       every access point on the other side. Its clean-up took up 627
       and 797 nets before the third attempt routed.
     - medium
     - An access check runs the router's pin access on the repaired
       database before every reroute, and the kept nets that it flags
       lose their wires first.
     - ECO trial on closure run 4's routed database (run record
       "Antenna", section 8), ECO log of each closure run
   * - L12
     - The antenna repair's reroutes can send a short net round a bank
       where a write channel's mouth is full: u_store/write_data[0][26]
       took 2,091 um of guides for 136 um, and its slew reached 2.33 ns.
       The ECO's slew repair then stopped on the pin's unescaped name.
     - high
     - Nets of up to four pins that the guides take round get repeaters
       along their guides after the antenna repair. The ECO looks pins up
       under both name forms.
     - sign-off slew, routing stage log, ECO log

4. ECO 1 findings
=================

ECO 1 makes the four error counters hold at 0xFFFF (release 1.1). Its
hazards were worked through on the patched RTL and the ECO's database.
The table gives each case, its fix or the reason that none is needed, and
the check that covers it. The run record is named "ECO 1".

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A counter's new enable could meet a clock gate, and the hold would
       then rest on the gate's latch. None of the four counters sits
       behind a clock gate: the parser and deskew counters run on the
       rxclk tree and OVERRUNS on lclk, not on the fill bus's gated
       clock. The status bridges capture the counters through their own
       capture gates, enabled from the synchronised request, and the
       counter value is held stable until acknowledged.
     - low
     - None needed. The ECO holds a counter with a data multiplexer
       between its 1.0 data and its own output, selected by the all-ones
       decode.
     - sign-off equiv and crossings on the ECO netlist, ``+test=saturate``
       reads 0xFFFF over the ring
   * - E2
     - A reset of the counter's domain in mid-count, or while the counter
       holds at 0xFFFF, must clear it, and counting must resume.
     - medium
     - The counters keep their asynchronous clear. The select is a decode
       of the counter's outputs, so it is low after the clear.
     - ``+test=saturate`` (each domain reset alone in mid-traffic, reads
       0, then 1 and 2), bench ``resets`` and ``restarts``, the four-state
       reset simulation of the patched RTL
   * - E3
     - The cone comparison matches nets by simulated signatures. A net
       that agrees on the patterns by chance can be taken as a select: a
       first try took one that fitted five CRC_ERRORS bits and failed on
       other patterns.
     - high
     - The select that fits the most flip-flops is taken first, the
       patched netlist is simulated again with a second seed, and the
       edit list is rejected on any difference.
     - eco/eco1_diff.py second-seed check, sign-off equiv
   * - E4
     - A select drives the 16 multiplexers of its counter, and new cells
       load 1.0 nets. The first routed try had 70 slew misses (1.83 ns on
       a select) and two antenna nets.
     - high
     - New nets of eight loads or more get a buffer, the new drivers are
       sized at placement against 0.5 ns, new loads of a 1.0 net that
       misses its slew move behind a buffer, and repair rounds put diodes
       and larger drivers on the ECO's own nets.
     - eco1-check counts, sign-off electrical and antenna
   * - E5
     - Sign-off's bench never counts to 0xFFFF, so a mutant that lets a
       counter wrap again survives it.
     - medium
     - The saturation run takes every counter 16 events past 0xFFFF on
       the patched RTL (about 10 minutes, outside CI). A fault entry
       plants a wrapping CRC_ERRORS and expects that run to fail.
     - ``make eco1-saturate``, sign-off faults

5. Power and area recovery findings
===================================

ECO 2 downsizes synthesis logic and repeaters and rebuilds the fill and fe
output hold chains on the routed 1.1 database (release 1.2). Its hazards
were worked through on the plan's sessions and the routed runs. The table
gives each case, its fix and the check that covers it. The run record is
named "Power and area recovery".

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan times the swaps on 1.1's extracted wires, and the
       rerouted nets drift from them. Downsizing takes many paths down to
       the floor, so the drift meets little margin.
     - high
     - A 0.20 ns floor at ss in every mode, from the largest drift from
       estimates to extraction measured on 1.1 (0.156 ns rxclk, 0.160 ns
       lclk).
     - sign-off slack on the 1.2 extraction, ``make eco2-drift``
   * - P2
     - The timer's running worst slack (sta::worst_slack_cmd) read -56 ns
       during the greedy session where report_checks found no negative
       path, so a rule that trusts it can accept or refuse a swap wrongly.
     - high
     - Each limit is checked again in a fresh session per mode, with the
       worst slack taken from the path search, and a cell under the floor
       goes back to its 1.1 master.
     - eco2 setup checks in func, capture, shift and against the
       partners' trees, sign-off slack
   * - P3
     - A smaller drive has a smaller input gate, so a long net can miss its
       antenna ratio after the swap. The first routed run found 253 such
       nets, the third 133. The plan's check had made the swaps on 1.1's
       wires, which then reached none of the swapped gates, and read
       4,836 nets without a pin.
     - high
     - check_antennas on the unchanged 1.1 database, each net's ratios
       raised by its largest gate-area shrink, against the flow's 30%
       margin. A gate near its ratio takes the cheapest of a larger drive,
       a planned diode at its gate or its 1.1 master. Remaining misses
       after the detailed route take diodes in free sites.
     - eco2 antenna passes, repair rounds, sign-off antenna
   * - P4
     - The router rewires SRAM pin nets near the ECO's nets, and their
       landings on the macros' met4 pins leave NS Metal and m4.1 markers
       (201 in the first routed run, 6 and 12 in the third).
     - high
     - Every cell on an SRAM pin net keeps its master, and the flow's macro
       pin patch runs on the repaired database before the finish.
     - sign-off DRC and routing, flow/sram_nets.py
   * - P5
     - A mirrored cell (MY or R180) keeps its right edge through a master
       swap, so its origin moves and the placement check counts it.
     - medium
     - The edit stage puts such cells back at their origin, where the
       smaller master lies inside the old one.
     - eco2_edit.tcl origin check, sign-off frozen (cells_moved)
   * - P6
     - Shorter hold chains give up hold at the fill and fe outputs against
       the partners' trees, and smaller loads speed up their drivers
       elsewhere.
     - high
     - A chain cell changes only while its port keeps the check's 0.05 ns
       and the flow's 0.20 ns port margin at ff. An endpoint under 0.10 ns
       may not lose hold slack to a swap in any mode.
     - eco2 hold checks, eco2-signoff-ports, sign-off slack at ff
   * - P7
     - A downsized driver can miss its slew or capacitance limit on its
       rerouted wires, and repair diodes load nets that the plan kept.
       The third run's repair sized such drivers up at the nearest free
       sites, which moved a cell.
     - medium
     - 0.60 ns slew limit in the plan, with the planned diodes in the
       parasitics. The repair takes the driver's swap back at its origin;
       a driver at its 1.1 master keeps it and the missing loads move
       behind a repeater in free sites. No cell moves.
     - eco2-check counts, sign-off electrical, sign-off frozen placement
       and goals (cells_moved, cells_added)
   * - P8
     - The clock tree was balanced on its own cells and on the register
       clock pins; a swap there would move the skew.
     - medium
     - The clock network, the registers and the clock gates are not
       eligible.
     - sign-off frozen clock_tree, eco2-signoff-clocks and clock drift
   * - P9
     - The incremental global route can send a net whose pins changed
       through another channel. In the fourth routed run eight nets with a
       planned diode, loaded in the north strip, went from about 190 um of
       1.1 wire to 1,600 um, which gave slews up to 2.33 ns.
     - high
     - After the global route, a net whose guides grow to over twice
       their 1.1 length and 100 um more counts as detoured; a planned
       diode on it goes and its gate takes back its 1.1 master, and the
       net is routed again.
     - eco2_edit.tcl detour count, eco2-check, sign-off electrical
   * - P10
     - The Liberty does not mark the flow's dont-use cells, and the plan's
       sizing rule read only the Liberty's flag, so 24 cells took and2_0,
       whose npc stops 0.16 um short of its left edge (3 npc.2 markers).
     - medium
     - The sizing rule applies the flow's DONT_USE_CELLS.
     - sign-off DRC (npc.2)
   * - P11
     - The detailed placer reads the masters once, at its first command,
       so a gate taken back after that overlapped the fill placed later
       (DPL-0033 on eight cells).
     - low
     - The edit stage calls the placer first for the fill, after every
       swap and take-back.
     - eco2_edit.tcl placement check, sign-off placement
   * - P12
     - klayout -zz returns 0 for sys.exit with a message, so the GDS
       stream's own checks and the picture scripts could not fail. The
       1.0 and 1.1 streams were judged by sign-off's LVS and DRC, which
       passed.
     - medium
     - The scripts print their message and exit 1 (commit b0aca0d).
     - eco/test_eco2_scripts.sh (each script refuses a missing argument;
       the old stream script fails that test)
   * - P13
     - The test of the hand-off netlist check read the first listed miss
       as a port. On 1.2 the bad SDC's rxclk change moves the worst path,
       so the worst slack's miss came first and the test failed in the
       clean make, although the check had failed on 689 rows.
     - low
     - The test takes the first listed miss that names a port.
     - check-views-netlist-test of 1.0, 1.1 and 1.2 (make handoff,
       eco1-handoff, eco2-handoff)

6. Speed grade findings
=======================

The 100 MHz grade (release 2.0, specification section 11) keeps release
1.1's function and retimes the deskew FIFO read. Its retiming plan was read
against the testbench's cycle checks before any RTL change (G6 to G9).
A reviewer who had no part in the change then read the specification and
the grade's FIFO and tried to break the claim that its read data equal
release 1.1's in every cycle (G10 to G17). That review compared release
1.1 and the grade side by side in simulation: the whole core twice on the
testbench's pins in every bench run at 10.000/15.151 ns, the deskew and
parser pair under directed cases and four random seeds, and the lane FIFO
pair under 200,000 cycles of unconstrained inputs. A fault copy of the FIFO
(no write bypass) was seen to fail the whole-core comparison. The table
gives each case, its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G6
     - The bench predicts each line index step 10.5 rxclk cycles after a
       line's last word plus the lane lag, and the first fill word at the
       9th lclk rise after it. A payload register after the lane FIFOs
       makes the step 11.5 cycles. In lclkstop's stall from idle over the
       limit at 10.000/12.5 ns the reader then sees two rises before the
       real step and reads a line that the bench has marked lost, and the
       9th-rise check fails on about two lines in three.
     - high
     - The grade keeps every cycle count of release 1.1 at the ports and
       in the publish and flush loops. The FIFO read is retimed without a
       new stage (registered head loaded from the next read pointer, with
       a bypass for a same-cycle write).
     - bench, all twelve runs at 10.000 ns; grade100-bench-periods (72
       runs)
   * - G7
     - A register after the FIFOs makes the parser's flush loop two
       cycles long. With lanes 0 to 2 one word ahead of lane 3, two
       bad-CRC packets, two idle words and packet P, release 1.1
       publishes P and counts one deskew error, while the registered
       version loses P's marker on lanes 0 to 2, flushes again on the
       timeout and counts two.
     - high
     - Covered by G6: no stage on the payload path, so the flush acts in
       the same cycle as in release 1.1.
     - bench crc and deskew runs; G12
   * - G8
     - With the FIFO read multiplexer out of the counter path, the planned
       register before the error counters has no report behind it. Only
       CRC_ERRORS is fed by the CRC result, and OVERRUNS is in the lclk
       domain.
     - low
     - A counter register only where the grade's report with the FIFO
       change shows the need, and only before CRC_ERRORS. The placed
       report shows +3.453 ns at the counters, so none is added.
     - grade100-paths at placement (run record "Speed grade 2.0")
   * - G9
     - The plan gave the no-loss stall at 100 MHz as about 3.7 us. A stall
       from idle that covers the step of B+1 loses two intact lines
       (erratum E1), so the limit from idle is lower.
     - medium
     - The specification gives the four limits from the periods (section
       11.3): mid-line 3.686 us, from idle 2.260 us, lowest average lclk
       25.33 MHz, counted loss up to 290.8 us.
     - bench lclkstop; integration notes, section 13
   * - G10
     - No failure. rxclk_rst_n asserted between edges (37%, 93% and
       random phases) while the lanes were locked and reading, released
       through the synchroniser, and a pulse shorter than one cycle. Only
       aligned_word differs, from the assertion to the next rxclk edge.
       aligned_valid, the marks, the parser state, the descrambler, the
       CRC, the payload word and the ports are equal in every sample.
     - none
     - None needed. Every register that takes the head is in reset in
       that interval, and the head holds entry 0 from the first edge in
       reset.
     - whole-core comparison, resets run; deskew pair, directed case and
       random seeds 1 to 4
   * - G11
     - No failure. lclk_rst_n alone, cfg_rst_n alone, and run low for
       three cycles in mid-line. Ports equal in every sample.
     - none
     - None needed. These reach the FIFO only through run, which acts as
       clear, and clear gives the same next pointer in both designs.
     - whole-core comparison, resets and config runs; deskew pair
   * - G12
     - No failure. Second failed CRC with lanes 0 to 2 one word ahead of
       lane 3, and with 15 words of skew: two bad packets, idle words,
       then P. P is published after 5 idle words at one word of lag and
       after 20 at 15 words of skew. After 3 or 7 idle words at 15 words
       of skew, P's marker on the leading lane is emptied by the flush in
       both designs alike. DESKEW_ERRORS and CRC_ERRORS are equal after
       every packet, over 2,787 writes to a full FIFO in its read cycle.
     - none
     - None needed.
     - deskew pair, directed cases; bench crc and deskew runs
   * - G13
     - No failure. Clear in the same cycle as a write (9,129 cases at the
       FIFO alone; the deskew gates write with restart, so the pair never
       occurs there), a timeout in the cycle after a lock, 16 words of
       skew (a timeout per packet), stray marks.
     - none
     - None needed.
     - lane FIFO pair; deskew pair, directed cases
   * - G14
     - Not simulated on a netlist. After a shift the head holds scan data,
       not the entry at the read pointer, so the first capture pulse
       loads the descrambler and CRC from the head where release 1.1 used
       the entry. The head has no enable, so each OCC pulse reloads it
       from the multiplexer, and the second pulse tests that path at
       speed.
     - low
     - None in the RTL. Release 1.1's test patterns do not apply to the
       grade, which needs its own. Functional mode starts with an rxclk
       reset after test, as for every other flop without reset.
     - open: test patterns of the grade; scan shift of the grade's
       netlist (grade100-signoff-scan) covers shift only
   * - G15
     - In test mode the reset synchroniser is bypassed, so a reset pulse
       with no rxclk edge in it leaves the head on its old word after
       release until the next edge (39 to 62 aligned_word samples in
       three of four seeds). aligned_valid is low, so no register takes
       the word.
     - low
     - None needed for function. The RTL comment's statement that the
       synchroniser releases only after an edge holds in functional mode
       only.
     - deskew pair with the bypass, seeds 1 to 4
   * - G16
     - The proof assumes one clock, the asynchronous reset sampled once a
       cycle, two-state values, equal initial pointers and entries, read
       low while the reset is asserted, and leaves out the first cycle of
       a reset. Without the read assumption or the exclusion the proof
       fails in its base case.
     - low
     - None in the RTL. The deskew meets both conditions, since its read
       enable is cleared by the same reset, and section 11.1 states them.
       Pulses between edges and unknown values are covered by the
       simulations, not by the proof.
     - grade100-fifo-proof; the weakened proofs; lane FIFO pair with read
       high in reset (fails)
   * - G17
     - No failure. Four-state reset simulation of both source trees
       (power-up, each reset pin alone): every output free of X and Z.
     - none
     - None needed.
     - sim/reset_sim.py on the grade's copy (grade100-signoff-reset)
