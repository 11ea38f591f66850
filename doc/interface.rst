.. ===========================================================================
.. interface.rst    IPRX ports, registers and packet formats
.. ===========================================================================

==============================
IPRX receiver core: interface
==============================

1. Ports
========

The top module ``iprx`` has the parameters LANES (4) and SCAN_CHAINS (16).
Per-lane buses are packed lane by lane, lane 0 in the low bits, and within
a lane symbol by symbol, symbol 0 (the earliest) in the low bits. Widths
are given for any LANES, with the value at four lanes in parentheses.

=========================  ====  ===================  ========  ==========================================
Port                       Dir   Width                Clock     Function
=========================  ====  ===================  ========  ==========================================
fe_data                    in    24 x LANES (96)      rxclk     thermometer bits t[2:0] of each symbol,
                                                                lane l symbol s at bits 24l + 3s + i
fe_edge                    in    24 x LANES (96)      rxclk     edge comparator bits e[2:0] of the
                                                                transition into each symbol, same order
fe_err                     in    8 x LANES (32)       rxclk     error comparator bit of each symbol,
                                                                lane l symbol s at bit 8l + s
fe_pi_code                 out   7 x LANES (28)       rxclk     interpolator code, lane l at 7l
fe_thresh                  out   18 x LANES (72)      rxclk     threshold codes, lane l threshold i at
                                                                bits 18l + 6i to 18l + 6i + 5
fe_gain                    out   5 x LANES (20)       rxclk     gain code, lane l at 5l
fill_data                  out   256                  lclk      fill word
fill_strobe                out   1                    lclk      high for the 57 words of one line
ring_data_in               in    1                    cfg_clk   ring data from the previous node
ring_frame_in              in    1                    cfg_clk   ring frame from the previous node
ring_data_out              out   1                    cfg_clk   ring data to the next node
ring_frame_out             out   1                    cfg_clk   ring frame to the next node
rxclk                      in    1                              82.5 MHz receive clock
lclk                       in    1                              66 MHz latch clock
cfg_clk                    in    1                              10 MHz register ring clock
scan_clk                   in    1                              25 MHz scan shift clock
rxclk_rst_n                in    1                    async     rxclk domain reset, active low
lclk_rst_n                 in    1                    async     lclk domain reset, active low
cfg_rst_n                  in    1                    async     cfg_clk domain reset, active low
test_mode                  in    1                    static    test mode
scan_en                    in    1                    static    scan shift enable
scan_in                    in    SCAN_CHAINS (16)     scan_clk  scan chain inputs
scan_out                   out   SCAN_CHAINS (16)     scan_clk  scan chain outputs
=========================  ====  ===================  ========  ==========================================

Reset values of the outputs are: fe_pi_code 0, fe_thresh 16, 32 and 48
for thresholds 0, 1 and 2 of every lane, fe_gain 16, fill_data 0,
fill_strobe 0, ring_data_out 0 and ring_frame_out 0.

2. Front end
============

The front end presents the eight symbols of each lane once per rxclk cycle.
The samples are captured at the rising edge of rxclk. The codes on
fe_pi_code, fe_thresh and fe_gain change only just after a rising edge of
rxclk. fe_pi_code responds to a change of the votes of a word at the
fifth rising edge after the word is presented (section 4.2 of the
specification). fe_thresh and fe_gain change only in the first cycle of an
adaptation word, by one step at a time.

3. Fill bus
===========

For each published line, fill_strobe is high for exactly 57 consecutive
lclk cycles. In the w-th of them (w = 0 to 56), fill_data carries mapped
line bits 256w to 256w + 255 (fill_data[k] is bit 256w + k). In word 56
only bits 63 to 0 carry the line, and bits 255 to 64 are 0. fill_data is
0 whenever fill_strobe is low. Between two lines fill_strobe is low for at
least one cycle.

The reader ends a line whose slot the writer may be overwriting, after an
lclk stall or a slow average lclk. Each word is checked against the line
index sampled at the first lclk rise after its read (specification,
section 4.8). An ended line has fill_strobe low from its first dropped
word, which is the earlier of the first word that fails this check and the
word at the lclk edge after the one at which the reader agrees an index
three or more lines past the line. An ended line has at most 56 strobed
words and counts one in OVERRUNS. In releases 1.3 and 2.1 every burst of
57 strobed words is one published line, whole, in either scan order, and
no strobed word belongs to another line, after an lclk stop of any length
up to the longest stall whose loss is still counted (specification,
section 11.3).

Lines leave in the order in which they were published, and each published
line leaves at most once.

Releases 1.0 to 2.0 differ. They have no word check, so an ended line has
at most 54 strobed words, and after a long stop a burst of 57 strobed
words can carry words of a later line (errata E1 to E3, specification,
section 11.4).

4. Register ring
================

4.1 Packet format
-----------------

A ring packet is 32 bits, sent least significant bit first on ring_data_in
while ring_frame_in is high. Between packets ring_frame_in is low for at
least one cycle.

=======  ===========  ===================================================
Bits     Field        Meaning
=======  ===========  ===================================================
0        write        1 for a write, 0 for a read
1        done         set by the node that takes the packet
5..2     hop          number of nodes to pass before the target
13..6    address      register address
29..14   data         write data, or read data once done
31..30   reserved     0
=======  ===========  ===================================================

Each node delays the ring by exactly eight cfg_clk cycles, frame and data
alike. A packet with done = 1 passes unchanged. A packet with done = 0 and
hop not 0 passes with hop decreased by one. A packet with done = 0 and hop
= 0 is taken: it leaves with done = 1, a read leaves with data set to the
register's value, and a write is written to the register once bit 29 has
been received. A packet that ends before bit 29 writes nothing. It leaves
with done = 1 if it was taken (the done bit leaves before bit 29 arrives),
and unchanged if it ended before its hop field was complete. A read that
ends early carries the register's bits up to its end. Data between frames
pass with the same delay. A frame that stays high for more than 32 bits
is one packet: bits after bit 31 pass unchanged. Writes to read-only or
unused addresses have no effect, and reads of unused addresses return 0.

The first cycle after cfg_rst_n is released is the cfg_clk cycle that
starts at the first rising edge of cfg_clk after the release. The node's
pin registers capture the bit sent in it at the second rising edge. A
packet whose frame rises in that cycle or later is received whole from
bit 0. A frame that is already high at the first rising edge after the
release belongs to a packet that the host began before the release. The
node drops that packet whole. It writes nothing, ring_frame_out stays low
for it, and the node takes the next packet whose frame rises after a low
cycle. The host must not send a packet across a cfg reset. In releases
1.0 to 2.0 the host must start no packet before the second cycle after
the release (erratum E3, specification, section 11.4).

4.2 Register map
----------------

All registers are 16 bits wide. Bits not listed read 0 and are not
writable. Status registers are snapshots taken in their own domain, so a
read returns a value at most about 1 us old, counted to the cycle in which
the node inserts the data, or the register's reset value until the first
snapshot after cfg_rst_n. While lclk is stopped, reads of its status
return the last snapshot taken before the stop, or 0 if cfg_rst_n has been
asserted since, until about 1 us after lclk runs again.

=======  =============  ====  ==========  ===========================================
Address  Name           Kind  Reset       Fields
=======  =============  ====  ==========  ===========================================
0x00     ID             RO    0x4900 +    bits 3..0 LANES, bits 15..8 0x49
                              LANES
0x01     CONTROL        RW    0x0043      bit 0 loop_enable, bit 1 adapt_enable,
                                          bit 2 reverse_scan, bits 5..3 rgb_order,
                                          bit 6 fill_enable
0x02     LOOP           RW    0x0018      bits 3..0 Kp, bits 7..4 Ki
0x03     ADAPT          RW    0x4100      bits 9..0 adapt_bound, bits 15..12
                                          rt_latency
0x08     STATUS         RO    0x0000      bit 0 aligned: the lane FIFOs are being
                                          read (rxclk), bit 1 reading a line: the
                                          reader is issuing the reads of a line,
                                          descriptor to word 56 (lclk)
0x09     LINES          RO    0x0000      published lines (rxclk)
0x0A     CRC_ERRORS     RO    0x0000      lines with a bad CRC (rxclk)
0x0B     DESKEW_ERRORS  RO    0x0000      flushes of the lane FIFOs (rxclk)
0x0C     HEADER_ERRORS  RO    0x0000      headers of another type (rxclk)
0x0D     OVERRUNS       RO    0x0000      overruns of the reader, one for each
                                          ended line and each skip of lost lines
                                          (lclk, section 3)
0x0E     LAST_LINE      RO    0x0000      bits 11..0 line number of the last line
                                          started on the fill bus (lclk)
0x10+l   LANE_PI        RO    0x0000      bits 6..0 fe_pi_code of lane l
0x20+4l  LANE_THRESH0   RO    0x0010      bits 5..0 threshold 0 of lane l
0x21+4l  LANE_THRESH1   RO    0x0020      bits 5..0 threshold 1 of lane l
0x22+4l  LANE_THRESH2   RO    0x0030      bits 5..0 threshold 2 of lane l
0x23+4l  LANE_GAIN      RO    0x0010      bits 4..0 gain of lane l
=======  =============  ====  ==========  ===========================================

LINES wraps from 0xFFFF to 0. The error counters CRC_ERRORS,
DESKEW_ERRORS, HEADER_ERRORS and OVERRUNS wrap in the same way in release
1.0, and hold at 0xFFFF from release 1.1. A reset of a counter's own
domain clears it, and resets of the other domains leave it unchanged.

The reset values of the configuration are loop_enable 1, adapt_enable 1,
reverse_scan 0, rgb_order 0 (RGB), fill_enable 1, Kp 8, Ki 1, adapt_bound
256 and rt_latency 4.

A write reaches the rxclk and lclk domains within about eight cfg_clk
cycles. While lclk is stopped, the time counts from when it runs again. A
write whose transfer has not arrived when cfg_rst_n is asserted may be
lost. Mapping settings take effect from the next line header, the
others from the cycle in which they arrive. A read of a status register
in the same packet time as a write has no defined order with it.

5. Timing at the ports
======================

Budgets at ss, 100 C, 1.60 V are counted from the mean clock arrival at
the port registers.

===========  ==========================  ===============================
Ports        External delay              Note
===========  ==========================  ===============================
fe_* in      4.8 ns max, 1.0 ns min      rxclk
fe_* out     5.5 ns max                  rxclk
fill_* out   8.3 ns max, hold 0.5 ns     lclk, the latch row spans the
                                         die
ring_*       50 ns in and out            cfg_clk
===========  ==========================  ===============================

The front end's launch tree is taken as 3.0 ns and the channel array's
latch tree as 3.5 ns. The core's insertion delay must not exceed these,
and the port registers are also timed against them, so that a core tree
shorter than its partner's cannot cost hold at the latch row or setup at
the front-end inputs.
