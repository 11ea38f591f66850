.. ===========================================================================
.. plan.rst    IPRX receiver core specification
.. ===========================================================================

=================================
IPRX receiver core: specification
=================================

1. Design
=========

IPRX is the receiver core of a 1,440-channel display source driver. The
analog front end (west edge) delivers eight PAM4 symbols per lane per rxclk
cycle on four lanes. The core decodes them, closes a phase loop and adapts
the slicer thresholds and gain of each lane, aligns the lanes, descrambles
and frames line packets, checks their CRC, and stores each line in a ring
of four lines held in eight SRAM banks. The channel array (north edge)
reads each line as 57 words of 256 bits on the fill bus. A daisy-chained
register ring (south edge) configures the core and reads its status.

The core is built on sky130 (sky130_fd_sc_hd cells and eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros) and is implemented flat as the
level ``iprx``. The lane count is the parameter ``LANES`` of the top module
(4 as built, 3 to 6 supported). Every width below is given for any LANES,
with the value at four lanes in parentheses.

The payload rate is 64 bits per rxclk cycle at four lanes, 5.28 Gb/s at
82.5 MHz. A 14,400-bit line takes 225 payload cycles in and 57 lclk cycles
out.

Port, register and packet formats are given in the interface description
(*IPRX receiver core: interface*), which is read with this document.

Sections 1 to 10 describe the function of releases 1.3 and 2.1 at the base
grade's clocks, and section 11 the 100 MHz speed grade. Releases 1.0 to 2.0
have the errata of section 11.4.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The core has four clocks, each on a port of the same name.

========  ==========  =============================================  ==========================
Clock     Period      Contents                                       Root
========  ==========  =============================================  ==========================
rxclk     12.121 ns   lanes, deskew, framing, line writer, SRAM      OCC ``u_occ_rx``, south
                      write ports
lclk      15.151 ns   SRAM read ports, latch fill                    OCC ``u_occ_l``, north
cfg_clk   100 ns      ring node, register file, configuration side   test clock mux, south
                      of the bridges
scan_clk  40 ns       shift clock of every chain, capture clock of   both OCCs and the test
                      the cfg_clk domain                             clock mux
========  ==========  =============================================  ==========================

rxclk, lclk and cfg_clk are asynchronous to each other. rxclk and lclk
meet only at the SRAM ports and at the Gray-coded line index.

2.2 Modes
---------

Two inputs set the mode.

=======  =========  =======  ==================================================
Mode     test_mode  scan_en  Flops are clocked by
=======  =========  =======  ==================================================
func     0          0        rxclk, lclk, cfg_clk
shift    1          1        scan_clk in every domain
capture  1          0        two rxclk and two lclk pulses from the OCCs,
                             scan_clk in the cfg_clk domain
=======  =========  =======  ==================================================

test_mode and scan_en are static in functional operation. In test mode the
reset synchronisers are bypassed, so each domain's reset comes straight
from its pin.

2.3 On-chip clock controller
----------------------------

Each fast clock (rxclk, lclk) has an OCC at its root. It contains a
two-flop synchroniser of scan_en on the raw fast clock, a pulse counter, a
latch-based clock gate (``sky130_fd_sc_hd__sdlclkp``) and two clock muxes.

* The output mux selects the raw fast clock when test_mode is 0 and the
  test branch when it is 1. The functional clock therefore passes one mux
  and no gate.
* The test-branch mux selects scan_clk when scan_en is 1 and the gated
  fast clock when scan_en is 0.
* While the synchronised scan_en is 1 the counter is cleared and the gate
  is closed. Once the synchronised scan_en has fallen, the gate opens for
  exactly two fast-clock cycles and then stays closed until scan_en rises
  and falls again.

The tester holds scan_clk low for at least one scan_clk period around each
scan_en edge, and the gate is closed whenever scan_en changes. The last
capture pulse ends up to 69 ns after scan_en falls (two synchroniser
cycles and two pulses of lclk), so scan_en must stay low for at least
120 ns (three scan_clk periods). Both inputs
of the test-branch mux are then low when its select changes, so no runt
pulse can leave it. The OCC's own registers run on the raw fast clock, have
no reset (the counter is cleared by the synchronised scan_en) and are not
on scan chains, because scanning them would let a shift change the capture
pulse train that they produce.

Each OCC gives exactly two full-width pulses and no runt for any phase of
the scan_en fall against the fast clock. This is shown by the OCC
simulation at 200 trigger phases spread over one fast-clock period.

2.4 Resets
----------

Each domain has its own active-low reset pin: rxclk_rst_n, lclk_rst_n and
cfg_rst_n. Each is asserted asynchronously and released through a
two-flop reset synchroniser on the domain's clock. A reset of one domain
alone returns that domain to its reset state while the other domains
continue.

================  ===========================================================
Domain in reset   What is seen
================  ===========================================================
rxclk             Samples are ignored. fe_pi_code, fe_thresh and fe_gain
                  return to their reset values. The line index returns to 0
                  at the assertion. After release the receiver ignores the
                  link until the first configuration transfer has arrived
                  (about 1.5 us, and at most 2 us after the release), so the
                  programmed configuration is kept.
lclk              fill_strobe is low and any line in progress is ended. After
                  release the first agreed index sample only sets the base
                  index. No line starts until the first configuration
                  transfer has arrived (about 1.5 us, and at most 2 us after
                  the release), so the programmed configuration is kept.
                  Until then the reader acts as with fill_enable 0, so a
                  line whose index step is agreed before that transfer is
                  skipped and not counted.
cfg_clk           The register file returns to its defaults. The defaults
                  reach both other domains about 1.5 us after the release,
                  and at most 2 us. Until then they keep the programmed
                  configuration. ring_data_out and ring_frame_out are low
                  and no packet is taken or passed.
================  ===========================================================

While lclk is stopped, the times given for the lclk domain count from when
it runs again.

The lclk domain also learns that the write side has been in reset. The
rxclk_rst_n pin clears a catch flop asynchronously, which is clocked by
lclk with its input tied high, so a reset pulse of any length is seen. Its
output passes through two further lclk flops, and only that synchronised
level is used by the reader. While it is low the reader ends any line in
progress (fill_strobe low, counted as an overrun), and the first agreed
index sample after it rises only sets the base index.

3. Data formats
===============

3.1 Symbols and lane decode
---------------------------

The serial data of one lane are numbered in time order d0, d1, d2 and so
on. Symbol k carries the pair (b0, b1) = (d2k, d2k+1). The transmitter
Gray-maps each pair to a level x and then precodes it with 1/(1+D) mod 4.

============  ======
b1 b0         x
============  ======
0 0           0
0 1           1
1 1           2
1 0           3
============  ======

The precoded level is y[k] = (x[k] - y[k-1]) mod 4, and the front end
slices y[k] with three comparators into a thermometer code t[2:0], where
t[i] is 1 when the sample lies above threshold i.

Lane decode undoes these steps in the opposite order.

1. Bubble correction. The corrected code is c[i] = maj(t[i-1], t[i],
   t[i+1]) with t[-1] = 1 and t[3] = 0. Every 3-bit input then gives a
   thermometer code, and the level y is its count of ones. The codes 010
   and 100 give levels 1 and 0, and 101 and 110 give levels 2 and 3.
2. Precoder. x[k] = (y[k] + y[k-1]) mod 4, where y[-1] for symbol 0 is
   the level of symbol 7 of the previous cycle, and 0 after reset.
3. Gray decode by the table above.

The eight pairs of a cycle form the 16-bit lane word, with symbol s in bits
2s (b0) and 2s+1 (b1). Symbol 0 is the earliest in time.

The reference vector below is used by the model and the testbench. Levels
are the corrected levels y, starting after reset (y[-1] = 0).

==================  ====================  ====================
Levels y[0..7]      x[0..7]               Lane word (hex)
==================  ====================  ====================
1 2 0 3 3 1 2 2     1 3 2 3 2 0 3 0       0x23B9
==================  ====================  ====================

For example levels 1 then 2 give x = 3, so bits b1 b0 = 1 0.

3.2 Alignment marker
--------------------

Each line packet starts with the 32-bit marker 0x1ACFFC1D on every lane.
It is sent without scrambling, least significant bit first, and starts at
any symbol of the receiver's word boundary. Bits 15 to 0 of the marker are
the first lane word of the marker in transmitter alignment, and bits 31 to
16 the second.

3.3 Aligned word and scrambler
------------------------------

After deskew, one aligned word of W = 16 x LANES bits (64) is formed each
cycle from the lane words, lane l in bits 16l to 16l+15. Bit j of aligned
word c is stream bit n = c x W + j, where c counts from 0 at the header.

Every word of a packet after the marker is scrambled by an additive PRBS15
scrambler (x^15 + x^14 + 1). Its state r[14:0] is set to all ones at the
marker. For n = 0, 1, 2 and so on, bit b_n = r[14] xor r[13] is produced
and the state becomes {r[13:0], b_n}. Stream bit n is exclusive-ORed with
b_n. From the all-ones seed the first 14 sequence bits are 0, and the
first 64 bits, b_0 in bit 0, are 0x0F00140030004000.

3.4 Line packet
---------------

A line packet is, in aligned words:

==========================  ==================================================
Words                       Contents
==========================  ==================================================
marker (2 lane words)       0x1ACFFC1D on every lane, not scrambled
1                           header: bits 7 to 0 type 0xA5, bits 19 to 8 the
                            12-bit line number, other bits 0
P = 14,400 / W (225)        payload, line bit i in word floor(i/W) bit i mod W
1                           CRC word: bits 15 to 0 the CRC, other bits 0
==========================  ==================================================

Packets may follow one another with no gap, so a line takes 229 rxclk
cycles at four lanes. Between packets the transmitter sends idle words,
which are scrambled and carry no meaning.

3.5 CRC-16
----------

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), starts at
0xFFFF, is not reflected and has no final inversion. It covers the
descrambled header and payload, bit n = 0 first. For each bit d the
register is updated as fb = crc[15] xor d, crc = {crc[14:0], 0} xor
(fb ? 0x1021 : 0). The packet is good when bits 15 to 0 of the
descrambled CRC word equal the register (bit i to bit i).

4. Units
========

4.1 Lane
--------

Each lane (``iprx_lane``) holds its decode, phase loop and adaptation.
Its fe_data, fe_edge and fe_err bits are captured at the pins by input
registers (edge 0). Lane decode gives the lane word at edge 2.

4.2 Phase loop
--------------

The phase loop takes level-aware bang-bang votes. Edge comparator bits
fe_edge belong to the transition into symbol s (for s = 0, from symbol 7 of
the previous cycle), and e[i] is 1 when the edge sample lies above
threshold i. With p the corrected level of the previous symbol and q that
of symbol s, a vote is taken only where the transition is symmetric about
a threshold:

* adjacent levels (p and q differ by one) on threshold t = min(p, q),
* opposite levels (0 and 3) on threshold t = 1,
* no vote otherwise, and none for a word that adaptation blanks
  (section 4.3).

The vote is +1 when e[t] equals the previous symbol's side (p > t), which
means that the sample was taken before the crossing, and -1 otherwise. A
positive vote raises the interpolator code, which delays the sampling
clock.

The loop has a fixed stage plan.

======  ===================================================================
Edge    Registered
======  ===================================================================
0       samples at the pins
1       votes, one per symbol
2       the vote sum S (-8 to +8) scaled, as Ki x S and (Kp + Ki) x S
3       integral' = integral + Ki x S and
        phase' = phase + integral + (Kp + Ki) x S
4       fe_pi_code = phase[12:6]
======  ===================================================================

phase and integral are 13-bit two's complement registers that wrap. The
phase has six fraction bits below the 7-bit code. Kp and Ki are the 4-bit
unsigned fields of the LOOP register, applied at edge 2. The edge 3
update is one carry-save stage and one adder, so both the proportional and the integral response
leave fe_pi_code at edge 4, at most five rxclk cycles after the samples are
presented at the pins. When loop_enable is 0, phase and integral hold and
the scaled sums of edge 2 are cleared, so the first update after the loop
is enabled adds no step. Reset clears all of them.

4.3 Adaptation
--------------

Adaptation tracks three 6-bit threshold codes (reset values 16, 32 and 48)
and a 5-bit gain code (reset value 16) for each lane by sign-sign updates
from the error comparator. fe_err bit s is 1 when the sample of symbol s
lies above the target amplitude of its own level. For each symbol with
corrected level q and error bit r:

* threshold i counts +1 if q is i or i+1 and r is 1, and -1 if q is i or
  i+1 and r is 0,
* the gain counts -1 if q is 3 and r is 1, or q is 0 and r is 0, and +1 if
  q is 3 and r is 0, or q is 0 and r is 1.

The signs of one cycle are summed into a 12-bit signed counter per code,
which saturates at plus and minus 2,047. Adaptation works in adaptation
words of 16 rxclk cycles, counted by a free-running counter from reset. In
the first cycle of a word, a counter at or above +B steps its code up by
one, a counter at or below -B steps it down by one, and the counter is
cleared. Codes saturate at 0 and at their maximum (63, 31). The signs of
that cycle are dropped with the cleared counter.

The bound is B = max(adapt_bound, Bmin(Kp)), where Bmin = ceil(640 /
max(Kp, 1)) is a table in hardware. B follows Kp and adapt_bound one cycle
after they arrive. The phase loop moves Kp/64 of a code step per vote and
adaptation at most 1/B of a code step per sign, so any setting keeps
adaptation at least ten times slower than the phase loop.
Adaptation also steps at most once per adaptation word, that is once in
16 of the phase loop's updates.

When any code of a lane changes at edge E, the lane word whose samples
are captured at edge E + rt_latency is the first sampled with the new
code, and the phase loop drops all votes of that word. rt_latency is the
4-bit field of the ADAPT register (0 to 15), because the front end's round
trip is not known here. When adapt_enable is 0 the counters are held at 0
and the codes hold.

4.3.1 Cycle-level rules
^^^^^^^^^^^^^^^^^^^^^^^

The following rules settle what the text above leaves open.

* Edge bits are used as received, with no bubble correction, and only
  e[t] of the voting threshold is read.
* After reset the previous level of symbol 0 is 0, as for y[-1]. Lane
  decode runs from the release of rxclk_rst_n, so only the first word after
  the release takes 0 as the previous level.
* fe_pi_code is bits 12 to 6 of the two's complement phase, so a phase of
  -1 gives code 127.
* Adaptation keeps counting the signs of a word whose votes are dropped.
  A blank that is pending when adapt_enable falls still takes effect. A
  blank that is pending when rt_latency is written uses the new value, in
  the next adaptation word if that capture has already passed.
* With rt_latency = 0 the dropped word is the one captured at the edge at
  which the code changes.
* A counter that has not reached the bound keeps its count into the next
  word. A counter at the bound of a code that is already at its limit is
  cleared, the code holds and no word is dropped. Codes that step in the
  same cycle drop one word.
* When adapt_enable rises the counters start from 0 with the signs of that
  cycle, and no step is taken in that cycle.

4.4 Marker search and deskew
----------------------------

Each lane keeps its last three lane words (48 bits) and searches them for
the marker at all eight symbol offsets o: the marker is found when bits 2o
to 2o+31 of {w[n], w[n-1], w[n-2]} (w[n-2] in the low bits) equal it. The
aligned lane word at offset o is bits 2o to 2o+15 of {w[n], w[n-1]}.

Each lane has a 16-word FIFO. Search and alignment follow these rules.

1. Searching, a lane that finds the marker locks its offset and writes
   its aligned words into its FIFO from the word in which the marker
   completes, then every cycle.
2. When the first lane finds its marker in cycle n, a lane that has not
   found its marker by cycle n+15 causes a flush at cycle n+16: every FIFO
   is emptied, the deskew error counter counts one, and the search starts
   again. Up to 15 words of lane skew are therefore removed.
3. Reading starts in the cycle after every FIFO holds a word, and then
   all FIFOs are read together in every cycle. A write to a full FIFO is
   allowed in the cycle of its read. At 15 words of skew the first lane's
   FIFO is full when reading starts.
4. Once aligned, each lane goes on searching at every offset. A marker at
   the locked offset marks the FIFO word in which it completes, and a
   marker at any other offset marks that word as misplaced.

The word in which the locking marker completes is itself marked, so the
first packet after a lock is received. If the marker matches at more than
one offset while searching, the lowest offset is locked. A marker that
completes in the flush cycle n+16 is lost with the flush, so at 16 words
of skew every packet causes one flush. Each lane may start the marker at
its own symbol offset.

The packet parser acts on these marks only between packets, since the
marker pattern can occur inside scrambled data.

* All lanes marked in the same aligned word start a packet.
* A mark on some lanes but not all, or a misplaced mark on any lane,
  means that a lane has slipped or the transmitter has restarted with
  another skew. The FIFOs are flushed, the deskew error counter counts
  one, and the search starts again.
* Two packets in a row that fail (bad header type or bad CRC) also flush
  and restart the search, so that a slip inside a packet is recovered.

Every flush counts one deskew error, whatever its cause. A header error
and a CRC error in a row count as two failures, and the failure count is
cleared by a good packet or by a flush. A single symbol slip therefore
loses at most two lines, and the core never needs a reset to realign.

4.5 Descrambler and packet parser
---------------------------------

The parser waits between packets for an aligned word that all lanes
mark. It resets the descrambler, checks the header type, passes the P
payload words to the line writer and checks the CRC word. A header with
another type ends the packet at once and counts a header error. Only the type
bits 7 to 0 of the header are checked. A packet with a bad CRC is written
to the line store, with bit 16 of its descriptor 0, but not published, and
counts a CRC error. A good packet counts a line. The CRC word is
descrambled as part of the same stream.

4.6 Line writer and line map
----------------------------

The line is 1,440 channels of 10 bits. Channel c occupies line bits 10c to
10c+9 (bit 10c is its least significant bit). Channels 3g, 3g+1 and 3g+2
form RGB group g. The mapping fields reverse_scan and rgb_order are
sampled when a header is accepted, so a change always lands on a line
boundary.

RGB order permutes the channels inside each group. The channel written at
position 3g+k is received channel 3g + perm[k].

=========  ===========  ==============
rgb_order  Name         perm[0..2]
=========  ===========  ==============
0          RGB          0 1 2
1          RBG          0 2 1
2          GRB          1 0 2
3          GBR          1 2 0
4          BRG          2 0 1
5          BGR          2 1 0
6, 7       RGB          0 1 2
=========  ===========  ==============

Reverse scan then mirrors the channel order about the line. The mapped
line channel c is the permuted channel 1439 - c when reverse_scan is 1 and
the permuted channel c otherwise. The mirror is taken about the 14,400-bit
line, never about the 57-word slot.

The map is computed on the write side, on 64-bit words. Mapped word m (0
to 224) holds mapped line bits 64m to 64m+63. It needs only received
64-bit words 223-m to 225-m in reverse scan, or m-1 to m+1 otherwise, so
a three-word window and a per-bit select indexed by the word's phase serve
both. Received words are formed from the aligned payload words by a
gearbox (a pass-through at four lanes). In reverse scan the mapped words
are produced and written in descending order.

Mapped word m of the line in slot s is written to address 64s +
floor(m/4) in bank pair m mod 4 (banks 2p and 2p+1, bank 2p holding the
low 32 bits). The write sequence of one line is:

=============  ======================  ======================================
Order          Forward                 Reverse scan
=============  ======================  ======================================
first          m = 0: address 0, p 0   m = 224: address 56, pair 0
second         m = 1: address 0, p 1   m = 223: address 55, pair 3
third          m = 2: address 0, p 2   m = 222: address 55, pair 2
...            ...                     ...
225th          m = 224: address 56, 0  m = 0: address 0, pair 0
226th          descriptor              descriptor
=============  ======================  ======================================

Addresses are relative to 64s. The descriptor is written to address
64s + 63, pair 0: bits 11 to 0 the line number, bit 12 reverse_scan, bits
15 to 13 rgb_order, bit 16 the CRC result (1 for good), other bits 0.

The writer keeps the line index, an 8-bit binary count of published lines
of which the low two bits select the slot being written. After the
descriptor of a good line is written, the count steps by one and its Gray
code is published to the lclk domain. A line with a bad CRC is not
published, and the next line is written to the same slot. The write bus
crosses the die, so it has a pipeline register beside each write channel.

4.7 Line store
--------------

The store is eight sky130_sram_1kbyte_1rw1r_32x256_8 macros behind the
``iprx_sram`` wrapper. Port 0 writes on rxclk and port 1 reads on lclk.
Bank b holds bits 32b to 32b+31 of each 256-bit word. The ring has four
slots at addresses 64s to 64s+56, with the descriptor at 64s+63. Addresses
64s+57 to 64s+62 are not used.

Port 1 takes the reader's next address at the lclk edge that issues the
read, so a word is read in the cycle of its issue. The data leave the
macro after lclk's falling edge. A capture register beside the bank's read
pins takes them at the next rising edge, and a hold register one edge
later, which drives the reader. The hold stage gives the reader one cycle
to judge each word against an index sampled after the read (section 4.8).

4.8 Latch fill
--------------

The latch fill synchronises the Gray index with two lclk flops and accepts
a value when two successive samples agree. The reader keeps a base B, the
index of the next line it will read. Let d = (I - B) mod 256 for the
accepted index I.

=========================  ==================================================
Reader state and d         Action
=========================  ==================================================
no base                    B = I (after any lclk reset, and after the write
                           side has been in reset)
idle, d = 0                wait
idle, d = 1 or d = 2       read line B from slot B mod 4, then B = B + 1
idle, 3 <= d <= 127        lines were lost: count an overrun, B = I
idle, d >= 128             resynchronise: B = I
reading, d >= 3            end the line at once with fill_strobe low, count
                           an overrun, B = I
reading, a word fails the  drop the word and every read behind it, count an
word check                 overrun, B = the sampled index, then wait two
                           lclk cycles
=========================  ==================================================

A line is read as the descriptor, then its 57 words, one 256-bit read per
lclk. fill_strobe is high for the 57 consecutive cycles in which the words
leave, and low for at least one cycle between lines. Word w carries mapped
line bits 256w to 256w+255 on fill_data, and fill_data bits 255 to 64 of
word 56 are 0. The line number from the descriptor is kept as LAST_LINE.
While fill_enable is 0 no line is started, and d = 1 or d = 2 steps move
the base on by one line per cycle without changing LAST_LINE and without
counting. Pairs 1 to 3 of address 64s+56 are never written, so the reader
forces fill_data bits 255 to 64 of word 56 to 0. fill_data leaves from a
register in the north strip.

The writer overwrites the slot being read only when the index reaches
B + 4 (line B+4 being written into slot B mod 4), which happens at about
the index step that publishes line B+3. The reader ends the line one line
earlier, at d >= 3.

After an lclk stall the agreed index is older than the reads that follow
it, because agreement takes four rises. Each word of line L is therefore
also judged by a word check, against the index that the synchroniser's
first flop samples at the first lclk rise after the word's read (the
sample, not the agreed index). When that index is three or more lines past
L, the writer may have begun to write line L+4 into the slot of line L.
The word and every read behind it are then dropped, so fill_strobe is low
from that word on, one overrun is counted, B takes the sampled index, and
the reader waits two lclk cycles for the agreed index to catch up before
it starts or skips any line. A dropped word may have been read while the
writer wrote the same address, and the macro's read data are then
undefined, but such a word never leaves. The check runs on every word,
also while lclk runs, and it can end a line up to its last word, so an
ended line has at most 56 strobed words. Every burst of 57 strobed words
is one published line, whole, in either scan order, and no strobed word
belongs to another line, after a stop of any length up to the longest
stall whose loss is still counted (section 11.3).

A line is read in 58 lclk cycles plus the synchroniser. The limits on lclk
stalls and on the average lclk rate that follow are given in section 11.3.

4.9 Register ring and bridges
-----------------------------

The core is one node of a ring of nodes. Each node passes the ring
through eight cfg_clk flops, takes the packets addressed to its position,
and answers reads by replacing the data field as the packet passes. The
packet format and register map are given in the interface description.

The first of the eight stages are the pin registers of ring_frame_in and
ring_data_in, which have no reset. The node leaves reset two cfg_clk
rising edges after cfg_rst_n rises (two-flop reset synchroniser), and the
pin registers capture the bit sent in the first cycle after the release at
the second edge. A packet whose frame rises in that cycle is therefore
received whole from bit 0. A frame that is already high at the first
rising edge after the release belongs to a packet that the host began
before it. The node drops that packet whole, writes nothing, keeps
ring_frame_out low for it, and takes the next packet whose frame rises
after a low cycle. The interface description defines the first cycle
after the release.

Configuration reaches the rxclk and lclk domains through ``iprx_cfg_bridge``:
a toggle request through a two-flop synchroniser, with the data held
stable until acknowledged. Status returns the same way as a snapshot, taken
continuously. When either end of a bridge leaves reset, one complete
transfer of the whole register set is forced. An rxclk or lclk reset
therefore keeps the programmed configuration, and a cfg reset restores the
defaults everywhere.

4.10 Status counters
--------------------

Five 16-bit counters report the traffic. Each counts in its own domain, is
cleared only by a reset of that domain and reaches the register ring in the
domain's status snapshot. The counters are listed below.

==============  ======  ===================================================
Counter         Domain  Counts one for
==============  ======  ===================================================
LINES           rxclk   each published line (section 4.5)
CRC_ERRORS      rxclk   each packet with a bad CRC (section 4.5)
DESKEW_ERRORS   rxclk   each flush of the lane FIFOs (section 4.4)
HEADER_ERRORS   rxclk   each header of another type (section 4.5)
OVERRUNS        lclk    each overrun of the reader (section 4.8)
==============  ======  ===================================================

LINES wraps from 0xFFFF to 0 in every release. In release 1.0 the four
error counters wrap in the same way. From release 1.1 an error counter
holds at 0xFFFF until its domain is reset, because a host that polls the
counters slowly could not otherwise tell 65,536 errors from none.

5. Crossings
============

Every crossing of the design is listed below.

===============  ============  ==============================  ===================================
From             To            What                            Scheme
===============  ============  ==============================  ===================================
rxclk            lclk          line index, 8-bit Gray          two-flop synchroniser, agreement
rxclk            lclk          line data                       SRAM ports, qualified by the index
cfg_clk          rxclk, lclk   configuration                   toggle synchroniser, data qualified
rxclk, lclk      cfg_clk       status snapshot                 toggle synchroniser, data qualified
scan_en pin      OCC clocks    capture trigger                 two-flop synchroniser
reset pins       each domain   reset                           reset synchroniser per domain
rxclk_rst_n      lclk          write side has been in reset    catch flop and two flops
===============  ============  ==============================  ===================================

Every crossing path is bounded by set_max_delay -ignore_clock_latency of at
most the destination period, with set_false_path -hold. No clock groups
and no blanket false paths are used.

6. Pipeline
===========

The registered stages of each unit are listed below. Latencies are in
cycles of the unit's clock.

======================  =========================================================
Unit                    Stages
======================  =========================================================
Lane                    edge 0 pin registers, edge 1 levels and votes, edge 2
                        lane word and scaled vote sums, edge 3 integral and
                        phase, edge 4 fe_pi_code
Adaptation              signs summed at edge 1, added to the counters one cycle
                        later, codes registered at the word boundary
Marker search           match registered one cycle after the window is complete
Deskew                  FIFO write in the marked cycle, read all lanes together
Packet parser           outputs registered one cycle after each aligned word,
                        line_end the cycle after the last payload word
Line writer             mapped word n two cycles after received word n+1,
                        descriptor a few cycles after line_end, index published
                        two cycles after that
Line store              one write register per write channel, read address taken
                        at the edge that issues the read, read data captured at
                        the rising edge after lclk's falling edge and held one
                        edge more
Latch fill              index agreed at the fourth lclk edge after a Gray step,
                        descriptor read at the next edge, word 0 one edge later,
                        fill_strobe high five edges after the agreed step, each
                        word judged against the first synchroniser flop's sample
                        at the rise after its read
Ring node               eight cfg_clk stages, frame and data alike, the first of
                        them pin registers without reset
======================  =========================================================

7. Floorplan
============

The outline is 3:1 with the long edge north. Utilisation is the standard
cell area of the synthesised netlist plus the macro area, over the core
area, before taps, scan, clock tree and repair, and its target is 45%. At
four lanes the cells measure 0.243 mm2 and the eight macros 1.526 mm2, so
45% would give a core 3,434 um wide. A row of eight turned macros (397.5 um
each) with nine channels of at least 40 um needs 3,540 um, so the row sets
the width and the utilisation is 42.2%.

The channel width follows from the nets that use a channel. A write
channel carries the write data of its two banks (64 nets), their write
addresses, masks, selects and clocks, about 94 nets in all, and a read
channel about 80. A channel holds no logic, so every one of these nets runs
along it from a macro face to the mouth. At 40 um a channel has 87 met2 and
43 met4 tracks, so the busiest channel uses about three quarters of them.
At 34 um global routing overflowed in every channel. A read data pin may
drive 27.56 fF, about 150 um of wire, while the far pins of a face lie up
to 480 um from the mouth, so the SRAM pins' nets are buffered inside the
channel.

The following table gives the outline as built by the floorplan stage, in
the layout of run record "Padded north strip".

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die                    3,564.08 x 1,204.96 um
Core                   3,543.84 x 1,183.20 um, 10.12 um inside the
                       die east and west, 10.88 um north and south
Macro row              y = 625.07 to 1,104.85 um, banks 0 to 7
                       from west to east
North strip            89.23 um above the row
Channels               40.02 um at the west end, 40.88 um at the
                       east end, 40.42 um elsewhere
Utilisation            42.2%
=====================  ==========================================

The row is first set 0.15 um above a multiple of 0.68 um below a 90 um
strip, which puts every macro pin centre on a met3 track. It is then moved
by whole pin steps until the macros' top edge lies 0.6 to 1.5 um above a
line of the 6.9 um global routing grid (0.85 um as built), because read
pins in a gcell wholly over the macro overflowed. The strip therefore
measures 89.23 um and not 90 um.

Each macro is turned a quarter turn, even banks R90 and odd banks MXR90,
so that the write ports of banks 2p and 2p+1 face the same channel. Write
channels (rxclk) and read channels (lclk) alternate, and the end channels
are read channels. Each macro has a hard placement halo of 2.0 um. Rows run
through the channels under a soft placement blockage that reaches 20 um
beyond the row at each end, so the global placer keeps logic out of them,
and legalisation places there the cells that repair adds, beside the pins.
In the layout of run record "Padded north strip" the channels hold 789
buffers and 32 ties within the row, most of them on the SRAM pins' nets,
and the read-enable inverters of four banks.

The bands are listed from north to south.

============  ===================================================================
Band          Contents
============  ===================================================================
North strip   latch fill, read capture registers above their read channels,
              read address, fill_data pins (bits 32b to 32b+31 above bank b),
              lclk pin and u_occ_l at the middle. The strip's cells stand
              from 5 um above the row to 6 um below the core's edge and are
              padded by one site on each side.
Macro row     eight SRAMs and their channels
South band    lanes in the south-west beside their pins, with the register
              file, ring node and bridges beside them, deskew, framing and
              mapping west of the middle, line writer and the write channel
              registers under the row, rxclk pin and u_occ_rx at the middle
              of the south edge, cfg_clk pin, u_cfg_clk_mux and the ring
              pins at 80% of the width
============  ===================================================================

The register file and ring node stand in the west, about 2.3 mm from the
ring pins, which the 50 ns ring budget allows.

The 344 front-end pins lie lane by lane on every second met3 track
(1.36 um) from y = 16.66 to 483.14 um on the west edge, so that every rxclk
register and write clock pin is within about 2.0 mm of the rxclk pin
(1.85 mm at most in a straight line as built). fill_data, lclk and
fill_strobe leave on the north edge. rxclk with the test and reset pins
west of it, cfg_clk with the ring pins, and 16 scan port pairs spread along
the edge are on the south edge. The east edge has no pins. Pins are on met3
on the west edge and on met2 on the north and south edges. Signals route on
met1 to met4 and clocks on met3 and met4, the clock trunks at double
spacing.

The power grid has met1 rails, met4 vertical straps (1.6 um at a pitch of
27.14 um) and met5 horizontal straps (1.6 um at 27.2 um), and the met5
straps are the supply pins. They cover the south band (22 per net) and the
north strip (3 per net) and keep 5 um clear of the row. The turned macros'
met4 supply bars run east to west, so four met5 straps 1.74 um wide are
laid exactly on the four bars of the row (VSS and VDD 1.66 um apart) and
carried across the channels to the core's met4 straps, with 3,954 via4
cuts in the layout of run record "Padded north strip".

8. Budgets
==========

The timing budgets at ss, 100 C, 1.60 V follow from the port delays, the
periods and the uncertainties.

=====================================  ==================================================
Path                                   Budget
=====================================  ==================================================
fe inputs to the pin registers         12.121 - 4.8 - 0.3 = 7.02 ns, hold 1.0 - 0.05 =
                                       0.95 ns
code registers to fe outputs           12.121 - 5.5 - 0.3 = 6.32 ns
fill registers to fill outputs         15.151 - 8.3 - 0.4 = 6.45 ns, hold at least
                                       0.5 + 0.05 = 0.55 ns
SRAM read data to capture registers    half an lclk period (7.58 ns) less the macro's
                                       clock-to-output with the 10% typical-only derate
integral and phase update              one carry-save stage and one adder in
                                       12.121 - 0.3 ns, less scan and derate
rxclk insertion                        3.0 ns from the pin, the rxclk port registers at
                                       or just under it
lclk insertion                         3.5 ns on the same plan from the north edge, the
                                       fill registers at or just under it
skew                                   0.6 ns per domain, every other sink within 0.6 ns
                                       below the port registers
partners' trees at the ports           front end 3.0 ns and latch row 3.5 ns at ss, 0.40
                                       of these at ff
static IR drop                         3% of the supply per rail, each SRAM at 3 mW
=====================================  ==================================================

Each tree is built in four clkbuf_16 levels below its OCC mux, or below the
test clock mux for cfg_clk. Each fast clock first passes a clkbuf_8 port
buffer at its pin, which also clocks the OCC's own registers. A root buffer
beside the mux feeds one trunk buffer for each hub. The trunk buffers stand
side by side beside the root buffer, and each drives a single wire to its
hub, where the branch drivers stand. A hub takes up to eight branch drivers
within 800 um, and a branch driver up to eight leaf buffers or gate copies
within 300 um. A leaf buffer drives at most 24 registers within 120 um. A
clock gate is copied for every group of up to eight of its registers within
80 um and drives that group itself, so gated registers sit at the same
depth as free ones. A hub or branch whose leaves end more than 0.42 ns
ahead of the clock's latest leaf is delayed by a clkbuf_2 ahead of its
buffer, in up to three rounds at the hubs and two at the branches. The
following table gives the trees of the layout of run record "Padded north
strip".

========  ====  ==============  ============  ===========  ======================
Clock     Hubs  Branch drivers  Leaf buffers  Gate groups  clkbuf_2 at hubs and
                                                           branches
========  ====  ==============  ============  ===========  ======================
rxclk     10    67              171           123          5 and 17
lclk      8     34              75            60           7 and 22
cfg_clk   3     11              16            41           3 and 3
========  ====  ==============  ============  ===========  ======================

The stages of the earliest and the latest rxclk sink of that layout are
given below as arrival times at ss on its extracted parasitics.

=============================  =====================  ======================
Stage output                   Earliest sink (ns)     Latest sink (ns)
=============================  =====================  ======================
clkbuf_8 port buffer           0.264                  0.264
OCC output mux (mux2_2)        0.606                  0.606
root buffer                    0.932                  0.932
clkbuf_2 ahead of the trunk    none                   1.145, 1.348
trunk buffer                   1.452                  1.717
clkbuf_2 ahead of the branch   none                   2.027
branch driver                  1.968                  2.354
leaf buffer                    2.279                  2.717
sink                           2.282 (lane 0          2.723 (bank 5 write
                               register)              clock pin)
=============================  =====================  ======================

The longest trunk wire runs about 1.75 mm to the west lanes. On routed
parasitics the lanes' unpadded hubs are the earliest, and the clkbuf_2
cells that level the near hubs, 0.2 to 0.31 ns each, set the insertion
delay. A stage of the four levels takes 0.31 to 0.52 ns on rxclk, and the
pin, port buffer and OCC mux together 0.61 ns.

The port registers are brought up to the other sinks of their clock, the
whole clock is then delayed as far as its insertion limit allows, and the
hold that remains against the partners' trees is padded on the data paths.
The port registers, which are the front-end pin registers, the registers
that drive fe_pi_code, fe_thresh and fe_gain, and those that drive
fill_data and fill_strobe, get leaves and branches of their own. A port
branch whose latest leaf lies a whole clkbuf_1 step (0.25 ns) or more
ahead of the latest other branch of its clock gets a clkbuf_1 ahead of its
driver, so that no port register passes the other sinks. A chain of
clkbuf_8 ahead of the root buffer then delays the whole clock until its
latest leaf, at placement estimates, comes within a stage of 3.18 ns for
rxclk and 3.58 ns for lclk. The estimates read about 10% over the routed
arrivals, so the routed trees stay under 3.0 and 3.5 ns. A port register
that arrives earlier than its partner's tree costs hold at the fe and fill
outputs by the difference at ff. The flow's constraints add virtual clocks
at the partners' fast-corner trees with minimum output delays alone, so
every hold repair pads those outputs, and ask 0.20 ns more than the port
check, for the drift between global-route and extracted parasitics. A
trunk wire longer than 2,200 um gets clkbuf_16 repeaters spaced evenly to
its hub; only cfg_clk's two longest trunks have one. In the layout of run
record "Closure run 2" the rxclk port registers arrived at 2.53 to 2.79 ns
and the fill registers at 2.76 to 3.19 ns at ss, lclk's skew was 0.490 ns,
and with the padded data paths hold at ff against the partners' trees
passed at every port (worst +0.158 ns, at the fill outputs).

Every leaf buffer and gate copy is then balanced against its clock's
latest sink, which is taken once as the mark. A leaf whose registers are
clocked more than 0.20 ns ahead of the mark gets a clkbuf_1, clkbuf_2 or
clkbuf_8 ahead of its clock input, chosen by the median delay of the
buffers placed so far (0.22 to 0.25 ns at ss) to land it near the middle
of that reach. A leaf that a buffer takes more than 0.03 ns past the mark
loses it again. After the repair that follows the tree, the stage stops
with an error if any clock's sinks spread wider than 0.25 ns at placement
estimates. Between placement estimates and extracted parasitics the
leaves of one branch drift alike, and the branches of one clock drifted
apart by up to 0.26 ns in closure run 4, so the window leaves 0.09 ns of
the 0.6 ns limit. The balance adds no delay to a clock's latest sink.

At ff the partners' trees are taken as 0.40 of their ss values (1.20 ns and
1.40 ns). A partner tree is built of the same library's clock buffers, so
it scales from ss to ff as they do, and the share is the largest ff-to-ss
delay ratio of clkbuf_2, clkbuf_4, clkbuf_8 and clkbuf_16. The largest is
taken because a later partner clock makes hold at the outputs harder. The
ratio is read from the cell_rise and cell_fall tables of
sky130_fd_sc_hd__ss_100C_1v60.lib and sky130_fd_sc_hd__ff_n40C_1v95.lib.
The two corners tabulate different input transitions, so each cell is
taken as one stage of a chain of its own kind. At each load of the ff table
its input transition is the one it gives itself at that load and corner
(rise_transition and fall_transition tables), and delay and transition are
interpolated bilinearly. For the rising edge, which clocks the port
registers, the ratios over the loads of the ff tables (0.0005 pF up to
0.36 pF for clkbuf_2 and 1.95 pF for clkbuf_16) are given below.

==========  ===============  ====================
Cell        ff/ss ratio      Load at the largest
==========  ===============  ====================
clkbuf_2    0.350 to 0.375   0.013 pF
clkbuf_4    0.350 to 0.378   0.061 pF
clkbuf_8    0.360 to 0.389   0.089 pF
clkbuf_16   0.374 to 0.404   0.124 pF
==========  ===============  ====================

The ratios run from 0.35 to 0.40, and the share is 0.40. The falling edge
reaches 0.41, on clkbuf_16 at 0.49 pF and above. The block's own trees,
wires included, stay below the share. In the layout of run record "Padded
north strip" the latest register of each clock arrives at ff, on the ff
parasitics, at 0.36 to 0.37 of its arrival at ss (rxclk 1.012 against
2.722 ns).

9. Test
=======

Full scan uses sky130_fd_sc_hd__sdfrtp, sdfstp and sdfxtp flops, inserted
by the flow (2,116, 98 and 2,270 of them in the layout of run record
"Padded north strip"). Each chain stays in one clock domain and is at most
about 400 flops long. That layout has 12 rxclk chains of 286 and 287
flops, 2 lclk chains of 329 and 330 and 2 cfg_clk chains of 191. Clock
gates take scan_en on their test enable. The scan ports are declared in the
RTL, scan_out tied low until insertion. The SRAMs and the OCC registers are
not scanned. In shift mode the functional inputs of scan flops are not
sampled, which is the reason for any shift-mode false path between domains.

10. RTL freeze
==============

The RTL is frozen at commit 673fe5d. Every later change to rtl/ must name
the report, review finding or failing test that calls for it. The first
routed layout and its sign-off run called for no RTL change: its open items
lie in the layout and the flow.

The following table gives the figures at freeze, from synthesis of the
frozen RTL at four lanes.

=========================================  ==========================================
Item                                       Value
=========================================  ==========================================
Standard cells                             34,188 cells, 243,056 um2 (4,492 flops)
Macros                                     8 x sky130_sram_1kbyte_1rw1r_32x256_8,
                                           1,525,700 um2
Core at 45% and 3:1                        3,433.9 x 1,144.6 um (3,930,569 um2)
Width the macro row needs                  3,540 um (40 um channels)
Core as built                              3,543.84 x 1,183.20 um, 42.2%
=========================================  ==========================================

11. Speed grade 100 MHz
=======================

The speed grade runs rxclk at 100 MHz (10.000 ns). Each lane then carries
1.6 Gb/s and the core 6.4 Gb/s. lclk stays at 66 MHz (15.151 ns), and
cfg_clk and scan_clk are as in section 2.1. Release 2.1 has the function
of sections 1 to 10, as release 1.3 does, and release 2.0 (level
iprx-100) has that of release 1.1, with the errata of section 11.4. Both
carry the deskew FIFO of section 11.1. Release 2.0 has the outline, macro
row, pins, power grid and clock plan of release 1.1, and release 2.1 keeps
1.1's die, pins and pin order. Port budgets, insertion caps, skew,
uncertainty and derates are those of the base grade in ns.

11.1 Deskew FIFO read
---------------------

A trial placement of release 1.1's netlist at 10.000 ns had its twenty
worst rxclk paths start at a deskew FIFO read pointer. Each spent 3.1 to
3.3 ns in the FIFO's 16-to-1 read multiplexer and its buffers before the
descrambler and the CRC. The grade therefore moves the multiplexer ahead
of a register, without a new stage on the payload path.

Each lane FIFO of the grade holds its head word in a register. In every
cycle the register is loaded with the entry at the read pointer that the
edge produces (0 on a clear, the pointer plus one on a read, else the
pointer), or with the write data when that cycle's write goes to the same
entry. read_data is the register, so it equals the entry at the read
pointer in every cycle, as in release 1.1, and the read multiplexer
ends at a flop. The entries, the pointers and the write side are those of
release 1.1. The head register has no reset. An asynchronous reset clears
the pointers at once, and the head follows at the first clock edge in
reset, which loads entry 0 because the read enable is cleared by the same
reset. Until the reset synchroniser releases, every register that takes
the head is held in reset or disabled.

The read is written as a 16-way case on the next pointer. Written as an
indexed read, synthesis folds the head register into a registered read
address and puts the multiplexer back behind it. The equality of read_data
with release 1.1's in every cycle after the first is proved by
k-induction on the two modules side by side, given equal initial pointers
and entries and a read enable that is low while the reset is asserted. The
first cycle of a reset is left out, since the head follows the pointers at
the next edge. In test mode, where the reset synchroniser is bypassed, a
reset pulse without an rxclk edge leaves the head on its old word until
the next edge, while no register takes it.

Each lane gains 18 flops, 72 in all. The error counters keep release
1.1's logic. A register before CRC_ERRORS is added only where the grade's
own timing report shows a path that needs one.

11.2 Cycle counts
-----------------

Every cycle count at the ports and in the publish and flush loops is that
of the base grade, in every release. The table lists those that the
testbench checks.

=====================================  ===========================================
Count                                  Value
=====================================  ===========================================
Phase loop, sample pins to             at most 5 rxclk cycles, integral updated in
interpolator code                      one cycle
Payload                                64 bits per rxclk cycle
Line index step                        10 or 11 rxclk cycles, depending on the
                                       lanes' symbol offsets, after the rising
                                       edge that captures the last symbol of the
                                       CRC word on the latest lane
First fill word                        9th lclk rise after the index step
Fill bus                               57 lclk cycles per line
Parser flush after a second failed     the FIFOs are emptied in the cycle after
packet                                 the failing word is read from them, so a
                                       marker that completes in the cycle after
                                       the flush is kept
=====================================  ===========================================

11.3 Interface figures
----------------------

With T the line time at full rate (229 rxclk cycles at four lanes) and Pl
the lclk period, the reader's limits are given in the table below for lclk
at 15.151 ns, by release. The 82.5 MHz column holds for the base grade
(releases 1.0 to 1.3) and the 100 MHz column for the speed grade (releases
2.0 and 2.1). Stalls are counted in whole lclk periods at the worst phase.
The channel array's longest lclk stop and slowest average lclk must be
checked against the rows of its release at integration. The 8-bit index
aliases after 256 lines, so a stall longer than the last row must be
followed by lclk_rst_n.

============================================  ===========  ==============  ==========  ==========
Figure                                        Releases     Formula         82.5 MHz    100 MHz
============================================  ===========  ==============  ==========  ==========
Line time at full rate                        all          T = 229 cycles  2.776 us    2.290 us
lclk stall in mid-line or from idle, no       1.3, 2.1     2T - 63 Pl      4.597 us    3.625 us
line lost
lclk stall in mid-line, no line lost          1.0 to 2.0   2T - 59 Pl      4.658 us    3.686 us
lclk stall from idle, no line lost (E1)       1.0 to 2.0   T - 2 Pl        2.745 us    2.260 us
Lowest average lclk                           all          58 / T          20.90 MHz   25.33 MHz
Longest stall whose loss is still counted     all          127 T - 2 Pl    352.5 us    290.8 us
============================================  ===========  ==============  ==========  ==========

In releases 1.3 and 2.1 line B is read whole when lclk rises at least 63
times between the index steps that publish lines B and B+2, in mid-line or
from idle. A line read from idle issues its last read at the 62nd rise
after its index step, and the word check judges that read against the
sample of the 63rd. With 62 rises between those steps, just over the
limit, line B ends after 56 words with one overrun, lines B+1 and B+2 are
skipped and line B+3 is read.

11.4 Errata of releases 1.0 to 2.0
----------------------------------

Releases 1.0 to 2.0 share the ring node's and the line reader's RTL, which
differs from sections 4.7 to 4.9 in the following points. Every cycle
count at the ports is that of releases 1.3 and 2.1.

* The ring node has no pin registers, so ring_frame_in and ring_data_in
  enter its logic directly.
* The macros take the read address from the reader's address register,
  one edge after the read is issued, and the capture registers drive the
  reader with no hold stage.
* The reader has no word check. It ends a line only at d >= 3 by the
  agreed index, and a line can be ended until its last read is issued, so
  an ended line has at most 54 strobed words.
* The idle reader takes d = 2 as lost lines, counts an overrun and sets
  B = I. With fill_enable 0 only d = 1 steps move the base on.

These give three errata, two under lclk stops and one after a cfg reset.
Releases 1.3 and 2.1 have none of them. Section 11.3 gives the stall
limits of releases 1.0 to 2.0.

* E1. An lclk stall that starts while the reader is idle and covers two
  line index steps loses both lines, although they are still in the
  store, and counts one overrun. It sets the limit on a stall from idle in
  section 11.3, which is shorter than the limit in mid-line.
* E2. When lclk runs again after a stop in mid-line, the reader needs four
  lclk rises to agree the new index (two synchroniser flops and two equal
  samples). Until then it goes on issuing reads of the slot of line B, the
  line it was reading, and their words leave on fill_data as words of line
  B. If the writer has written a later line into that slot during the stop,
  these words are that line's (line B+4, or line B+8 or a later one after a
  stop of eight line times or more). When the read of word 56 is issued
  before the index is agreed, the line is not ended and leaves with all 57
  strobed words. Otherwise two or three such words leave before the line is
  ended. For example, a stop of 4.6 line times that begins just after the
  read of word 54 is issued lets a complete line leave with words 55 and 56
  of line B+4, and a stop of 8.1 to 8.9 line times at word 19 or word 35
  lets two or three words of line B+8 leave before the line is cut at 22 or
  37 words.

  The writer starts line B+4 in the slot of line B at the index step that
  publishes line B+3, about 3T after the step that publishes line B and
  starts its read. A stop in mid-line begins about 6 to 62 lclk periods
  after that step, at the reads of words 0 to 56 (section 6). Forward scan
  fills the slot from word 0 up, so E2 needs a stop of more than about 3T,
  and more for a stop later in the line. Reverse scan fills it from word 56
  down, so a stop late in the line needs only about 3T - 62 Pl (7.39 us at
  82.5 MHz and 5.93 us at 100 MHz, at four lanes). A stop in mid-line
  shorter than about 3T - 62 Pl is therefore free of E2 in either scan
  order, and so is every stop within the mid-line limit of releases 1.0
  to 2.0 in section 11.3. Dropping every line of fewer than 57 strobed
  words does not catch E2, since the line can leave complete.
* E3. The ring node leaves reset two cfg_clk rising edges after cfg_rst_n
  rises, so its first active edge is the third rising edge after the
  release. A packet sent from the first cycle after the release has its
  bit 0 at the second edge, while the node is still in reset, and is
  parsed from bit 1. ring_frame_out is then high for 31 cycles, one cycle
  late. For example, a read of LOOP sent so leaves reading 0x0010c042, a
  read of CONTROL, where releases 1.3 and 2.1 return 0x00060082 (done,
  address 0x02, data 0x0018) eight cycles after the input, and a write
  sent so is not written. A frame that is high when the node leaves reset
  is taken from its middle. The host must therefore start no packet before
  the second cycle after the release. A packet whose bit 0 is at the third
  rising edge is received whole.

11.5 Spare cells
----------------

The grade carries spare-cell groups for metal-only ECOs, about 1% of the
standard-cell area. Each group holds two inv_2, one inv_4, two nand2_2,
two nor2_2, one mux2_2, one sdfrtp_1 and a tie cell, with inputs tied. A
group's flop belongs to one clock domain and lies where that domain's
registers may lie (rxclk within 2.0 mm of its pin, lclk in the north
strip and the read channels, cfg_clk beside the ring). It is clocked from
the nearest leaf of its tree and counted in the insertion and skew
figures. The integration notes list every group by domain and location.

12. Releases 1.3 and 2.1
========================

Release 1.3 is the base grade (rxclk 82.5 MHz, 12.121 ns) with the
function of release 1.1, and release 2.1 the 100 MHz speed grade (rxclk
10.000 ns) with the function of release 2.0. Both have the ring node, line
store and reader of sections 4.7 to 4.9, so neither has errata E1 to E3.
Each has a layout of its own that keeps release 1.1's die, pins and pin
order. Nothing differs at the ports. The port list, register map and
packet format of the interface description and every cycle count of
section 11.2 are those of releases 1.1 and 2.0. Against those releases,
the stall limit of section 11.3 is longer from idle and 4 Pl shorter in
mid-line.

The changes add 448 cells to the synthesised netlist at LANES = 4, 275 of
them flops (256 hold registers behind the banks' capture registers), and
6,238 um2 of cell area (34,612 cells and 248,349 um2 against release 1.0's
34,164 cells and 242,111 um2). The hold registers are placed with the
north strip's cells, because global placement alone puts them south of
the macro row, where their read data nets cross the channels twice.
