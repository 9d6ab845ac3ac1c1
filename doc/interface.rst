====================================
WETZLAR-OTAS interface specification
====================================

This document gives everything that can be seen at the ports of ``wetzlar_otas`` and in its registers, in enough
detail to verify the block from the outside. Times on the timeline and all frame quantities are in clk_dfe cycles
(8.138 ns). The design behind the ports is in the WETZLAR-OTAS design specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_pll
     - in
     - 1
     - (clock)
     - SoC PLL, 1.0625 GHz. Feeds only the divider and the rate mux.
   * - clk_dfe
     - in
     - 1
     - (clock)
     - radio clock, 122.88 MHz, asynchronous to clk_pll
   * - clk_ring
     - in
     - 1
     - (clock)
     - ring clock, 50 MHz, asynchronous
   * - clk_scan
     - in
     - 1
     - (clock)
     - scan shift clock, 100 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low (clock generator and every clk_core register)
   * - rst_dfe_n
     - in
     - 1
     - async
     - DFE-side reset, active low (ingress write side, frame timer)
   * - rst_ring_n
     - in
     - 1
     - async
     - ring reset, active low (ring node)
   * - sample_data
     - in
     - 64
     - clk_dfe
     - one sample of four antennas (format below)
   * - sample_valid
     - in
     - 1
     - clk_dfe
     - high for one cycle per sample
   * - timing_frame_start
     - out
     - 1
     - clk_dfe
     - one-cycle pulse, the cycle after the frame counter wraps
   * - timing_frame_corr
     - out
     - 32
     - clk_dfe
     - signed frame correction in clk_dfe cycles, valid with timing_corr_valid
   * - timing_osc_corr
     - out
     - 24
     - clk_dfe
     - signed absolute oscillator correction, 1 LSB = 1 ppb, positive asks the oscillator to run faster
   * - timing_corr_valid
     - out
     - 1
     - clk_dfe
     - one-cycle pulse together with the timing_frame_start of the frame that the correction lengthens or shortens
   * - report_data
     - out
     - 64
     - clk_core
     - report word
   * - report_valid
     - out
     - 1
     - clk_core
     - report_data holds a word
   * - report_ready
     - in
     - 1
     - clk_core
     - the DSP takes the word
   * - clk_core_out
     - out
     - 1
     - (clock)
     - clk_core forwarded to the DSP, 1062.5 MHz in n30 and 531.25 MHz in n15
   * - ring_in_data
     - in
     - 8
     - clk_ring
     - ring byte in
   * - ring_in_frame
     - in
     - 1
     - clk_ring
     - high with byte 0 of a frame
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - ring byte out, 20 cycles after it came in
   * - ring_out_frame
     - out
     - 1
     - clk_ring
     - ring_in_frame delayed by 20 cycles
   * - scan_mode
     - in
     - 1
     - static
     - 1 clocks every register from clk_scan through the clock muxes, 0 in functional use
   * - scan_en
     - in
     - 1
     - clk_scan
     - shift enable, also the test enable of every clock gate, 0 in functional use
   * - scan_in
     - in
     - 16
     - clk_scan
     - chain inputs
   * - scan_out
     - out
     - 16
     - clk_scan
     - chain outputs

The report port runs on clk_core, which is clk_pll in n30, clk_pll / 2 in n15 and clk_scan in shift. The DSP is
clocked from clk_core_out, so the port's clock is available at the boundary in both rates.

Sample input
============

A sample is taken in every clk_dfe cycle in which sample_valid is high. The DFE sends one every 16 cycles at
7.68 Msps and one every 32 cycles at 3.84 Msps. Antenna a (0 to 3) occupies bits [16a+15:16a].

.. list-table:: Sample word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [16a+7:16a]
     - I of antenna a
     - two's complement, 8 bits
   * - [16a+15:16a+8]
     - Q of antenna a
     - two's complement, 8 bits

For example antenna 2's I sits in bits [39:32] and its Q in bits [47:40].

The block needs no rate setting. It measures each sample's spacing (clk_dfe cycles since the previous accepted sample,
saturating at 63) and treats a sample with a spacing below 24 as 7.68 Msps and any other as 3.84 Msps. The core keeps
up with a sustained spacing of 15 cycles or more in n30 and 30 or more in n15, and n15 must never be combined with
7.68 Msps. Gaps longer than 63 cycles are counted as 63 on the timeline, so the DFE must not pause the stream while
CONTROL.ENABLE is set.

A sample that arrives while the 8-entry FIFO is full is dropped. It is counted in DROP_COUNT and sets
STATUS.OVERFLOW. The full flag is judged on the DFE side, so a slot freed by the core less than three clk_dfe cycles
before does not count yet. A drop shows in the registers within 16 clk_dfe cycles. Samples that arrive while either
side of the crossing is in reset are dropped without being counted.

Timing outputs
==============

The frame counter runs from 0 to FRAME_CYCLES - 1 on clk_dfe (1,228,800 after reset, 10 ms). The wrap is the cycle in
which the counter goes to 0, and timing_frame_start pulses in the cycle after it, the first cycle of the new frame,
in which the counter reads 0. This one-cycle delay is fixed and is within the three cycles that the timing unit
compensates.

A correction from the loop is applied at the first wrap that comes at least one clk_dfe cycle after the correction has
reached the frame timer, so one that reaches it in the wrap cycle itself waits for the following wrap. The frame that
starts at that wrap lasts FRAME_CYCLES + corr cycles, and timing_corr_valid pulses with its timing_frame_start while
timing_frame_corr and timing_osc_corr show the correction. The outputs keep their values until the next correction.
A positive correction moves our frame later. The loop keeps the magnitude of corr below FRAME_CYCLES / 2.

For example, a correction of +100 that reaches the frame timer at counter value 500,000 is applied at the next wrap.
In the cycle after that wrap timing_frame_start and timing_corr_valid are both high, timing_frame_corr reads 100 and
timing_osc_corr the loop's current correction, and the next timing_frame_start comes 1,228,900 cycles later.

The loop measures the donor against the start of our frame, which is the cycle in which the counter reads 0 and
timing_frame_start is high. The first sample of each frame carries its wrap phase, the counter value c in the cycle
in which that sample is on sample_data, so the block knows the timeline time W of the frame-start cycle exactly.
The frame error is e = T - W, reduced into [-FRAME_CYCLES/2, FRAME_CYCLES/2), where T is the timeline time of the
cycle in which the donor's frame starts, found from the SSB's peak time. A positive e means that the donor's frame
starts e cycles after ours. For example, timing_frame_start is high in the cycle at timeline time 50,000, and the
first sample after it is on sample_data 13 cycles later, at 50,013, with wrap phase 13, so W = 50,000. An SSB that
places the donor's frame start at T = 50,007 gives e = +7. A correction of +7 lengthens the frame that starts at the
next wrap to FRAME_CYCLES + 7 cycles, every timing_frame_start after it falls in a cycle in which a donor frame
starts, and later records give e = 0.

The block and the reference model both compute e, and from it FRAME_ERROR, timing_frame_corr and the frame field of
the correction report, in integers from the same sample times and without rounding. Verification therefore compares
these values exactly, with a tolerance of 0 cycles. This presumes that the testbench knows the counter value at each
of its samples, which it does when it changes sample_valid and sample_data after a clk_dfe edge with the input delay
of the DFE and not at the edge itself, where the block's clock insertion delay could let that edge take the new value.

Seen from the loop, a correction reaches the frame timer within four clk_dfe cycles of its request, so
timing_corr_valid comes with the first or the second timing_frame_start after the request. The loop leaves the frame
error alone for two local wraps after each correction, which covers both. timing_osc_corr changes only together with a
frame correction. A frame correction is requested only when CONTROL.CORR_ENABLE is 1, the loop is not in holdover and
the magnitude of the frame error exceeds CORR_DEADBAND.

A new FRAME_CYCLES value takes effect in the frame under way, two clk_dfe cycles after it reaches the frame timer.
That frame then ends when the counter reaches the new length plus the correction applied at its start, or, if the
counter is already past that point, in the first cycle in which the frame timer uses the new length. The testbench
relies on this to shorten the first frame after reset.
When a new length and a correction meet at one wrap, that frame lasts the new FRAME_CYCLES + corr.

A ring write reaches the frame timer through a toggle handshake into clk_dfe. Counted from the clk_core edge at
which the write takes effect, the frame timer uses the new length from the fifth, sixth or seventh rising clk_dfe
edge on, which is at least one clk_core cycle plus four clk_dfe cycles and at most one clk_core cycle plus six
clk_dfe cycles after the write (33.5 to 50.7 ns). The seventh edge occurs only when the first synchronizer flop
resolves late, so a zero-delay simulation shows the fifth or the sixth. A write that finds an earlier FRAME_CYCLES value still
crossing is sent once that transfer has been acknowledged, and its length then applies at most five clk_core cycles
plus eleven clk_dfe cycles after the write (95 ns in n30, 99 ns in n15). These bounds hold while both sides of the
crossing are out of reset.

Records
=======

Every SSB that the FFT resolves is reported (type 0x1), counted in SSB_COUNT and shown in LAST_CELL, but it becomes a
record of the timing loop only when it meets the storage rule. With n = STORE_RATIO[1:0] and K = 2^n, the best SSS
metric must exceed K times the second best, and the best DMRS metric must exceed K times its second best. The metrics
are the integers that the design specification defines for the FFT unit (section SSB capture and FFT), and the
comparisons are exact and strict, so a window whose metrics are all 0 is never stored. The stored bit of the report
(word 0 bit 28) gives the outcome. An SSB that fails the rule has no other effect. RECORD_COUNT, FRAME_ERROR, DRIFT,
OSC_CORR and STATUS.LOOP stay as they were, holdover does not end and no correction is requested.

With the reset value K = 2 no noise window is stored, and a donor at 0 dB SNR per antenna, the weakest that the loop
must hold, has most of its SSBs stored. The design specification derives K from the reference model's ratios.

The loop acquires a donor at 0 dB as long as the free-running oscillator moves its SSB by at most 4 samples per
SSB_PERIOD (about 26 ppm at 20 ms and 7.68 Msps, 52 ppm at 3.84 Msps). With a larger error few SSBs or none are
stored, and from 6 samples on the loop stays in search.

A record is also not stored when its SSB index is 8 or more, when it arrives before the loop has seen a local wrap
after a core reset, or when an Lmax 8 record is discarded without its half-frame bit (HF_DISCARDS).

Report stream
=============

A word is transferred at a rising clk_core edge at which report_valid and report_ready are both high. Once
report_valid is high it stays high, and report_data stays unchanged, until the word is transferred. report_ready may
be high or low at any time, whether report_valid is high or not. report_valid and report_data come straight from
registers, and report_ready reaches only the skid buffer's control, so there is no combinational path from
report_ready to any output.

Every report starts with a header word whose bits [63:60] give its type. The words of one report are consecutive and
no report is split by another. Reports from the FFT leave in the order of their SSBs, and for an Lmax 8 SSB the SSB
report comes before its PBCH report. Correction reports leave in the order of the corrections. Between a correction
report and an SSB or PBCH report that are ready at the same report boundary the order is free.

When the DSP holds report_ready low the 16-entry FIFO fills, and the FFT then waits before it starts the next SSB. No
SSB or PBCH report is dropped. Captures are skipped while both buffers stay busy, so a long stall ends in holdover.
The loop requests no new correction while its last correction report has not entered the FIFO, so no correction
report is lost either, and a stalled stream delays corrections instead.

.. list-table:: Type 0x1, SSB report, word 0
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - type
     - 0x1
   * - [59:52]
     - burst
     - window number of the capture, counted from 0 after CONTROL.ENABLE rose
   * - [51:50]
     - nid2
     - 0 to 2
   * - [49:41]
     - nid1
     - 0 to 335
   * - [40:35]
     - ssb index
     - i_SSB, 0 to 3 for Lmax 4 and 0 to 7 for Lmax 8
   * - [34]
     - half_frame
     - 1 for the second half frame, 0 when hf_known is 0
   * - [33]
     - hf_known
     - 1 when the DMRS gave the half frame (Lmax 4)
   * - [32:30]
     - freq
     - offset index, -15 kHz + index x 30 / (FREQ_OFFSETS - 1) kHz. With FREQ_OFFSETS 5 or 7 the index may be
       one step from the grid point nearest the donor's offset.
   * - [29]
     - rate
     - rate of the captured samples, 1 for 3.84 Msps
   * - [28]
     - stored
     - 1 when the SSB met the storage rule (section Records), 0 when it failed and gave no record
   * - [27:16]
     - reserved
     - 0
   * - [15:0]
     - quality
     - margin of the best SSS metric over the second best, divided by 256 and saturated at 0xFFFF

.. list-table:: Type 0x1, SSB report, word 1
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [63:32]
     - peak time
     - timeline time of the PSS peak sample, clk_dfe cycles
   * - [31:0]
     - power
     - combined correlator power of the strongest peak of the cell's NID2 in the search window that scheduled the capture

.. list-table:: Type 0x2, PBCH report, word 0
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - type
     - 0x2
   * - [59:52]
     - burst
     - as in the SSB report
   * - [51:50]
     - nid2
     -
   * - [49:41]
     - nid1
     -
   * - [40:35]
     - ssb index
     -
   * - [34:16]
     - reserved
     - 0
   * - [15:0]
     - count
     - 576, the number of words that follow

The 576 words that follow carry one PBCH resource element each, for the four antennas in the sample word format
(8-bit I and Q). Their order is symbol 1 for k = 0 to 239, symbol 2 for k = 0 to 47 and then 192 to 239, and symbol 3
for k = 0 to 239, where k is the subcarrier of the SSB. These words carry no type field.

.. list-table:: Type 0x3, correction report
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - type
     - 0x3
   * - [59:58]
     - loop state
     - 0 search, 1 locked, 2 holdover, at the request
   * - [57:56]
     - reserved
     - 0
   * - [55:32]
     - osc_corr
     - signed, ppb, as it will appear on timing_osc_corr
   * - [31:0]
     - frame corr
     - signed, clk_dfe cycles, as it will appear on timing_frame_corr

Register ring
=============

A frame is 8 bytes on consecutive clk_ring cycles, with ring_in_frame high during byte 0 only.

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 10 45 45

   * - Byte
     - Request
     - Answer from this node
   * - B0
     - node id
     - unchanged
   * - B1
     - [7] 1 write, 0 read, [6:2] passed on unchanged, [1:0] 00
     - [1:0] status
   * - B2
     - register address
     - unchanged
   * - B3 to B6
     - write data, least significant byte first
     - read data or the written data for status 01, unchanged for 10 and 11
   * - B7
     - XOR of B0 to B6
     - XOR of the outgoing B0 to B6

.. list-table:: Status codes
   :header-rows: 1
   :widths: 12 88

   * - B1[1:0]
     - Meaning
   * - 00
     - request, not yet answered
   * - 01
     - done, the access was made
   * - 10
     - check error, no access
   * - 11
     - not accepted because the core domain is in reset, no access to core registers

Every byte leaves on ring_out_data exactly 20 clk_ring cycles after it arrived on ring_in_data, and ring_out_frame is
ring_in_frame delayed by the same 20 cycles. The node answers a frame when B0 is RING_NODE_ID (0x5A) and B1[1:0] is
00. Frames for other ids, frames with another status and bytes outside frames pass unchanged. Frames may follow each
other back to back, one every 8 cycles, and their accesses are made in order, so a read in the frame after a write
returns the written value.

The answer is decided in this order:

1. A bad check byte gives status 10.
2. Address 0xF0 (RING_STATUS) is answered by the node itself with status 01, also while the core is in reset.
3. If the core reset, as seen in clk_ring, is asserted when the access would start (after B7), the status is 11.
4. Otherwise the access is made in the register file through the handshake and the status is 01.

The node starts the access after B7 has arrived and been checked, and the access is made in clk_core at some cycle
before B3 of the answer leaves, that is between byte positions 7 and 23 counted from the arrival of byte 0. A read
returns the register's value at that cycle, and a write takes effect at that cycle. An access that has not been
acknowledged when the answer must be written into the outgoing bytes is answered 11. This happens only when the core
reset arrives while the access is in flight, and a write that has reached the register file is then cleared by that
reset.

A frame is cut short when ring_in_frame rises again before its byte 7. A cut frame passes unchanged and makes no
access, and the new frame is handled normally. RING_STATUS counts cut frames, whatever their id, and frames that this
node would answer with a bad check byte.

Register map
============

The registers sit in the register file on clk_core, except RING_STATUS, which the ring node keeps on clk_ring. Each
one is 32 bits wide, and its address is the ring's B2. A read returns the value that the register holds in the cycle
in which the access is made (section Register ring), and no read changes anything. A write takes effect in that
cycle. Reset values apply after rst_core_n, except for DROP_COUNT, which only rst_dfe_n clears, and RING_STATUS,
which follows rst_ring_n.

.. list-table:: Access types
   :header-rows: 1
   :widths: 10 36 54

   * - Access
     - Read
     - Write
   * - RW
     - the stored bits, reserved bits as 0
     - stores the written value in the stored bits and ignores reserved bits
   * - RO
     - the current value
     - ignored, with status 01
   * - WO
     - 0
     - acts once on the written value, which is not kept
   * - W1C
     - the current value of the bit
     - 1 clears the bit and 0 leaves it

Every address that the table below does not list (0x0A, 0x0C to 0x0F, 0x1A to 0xEF and 0xF1 to 0xFF) reads 0 and
ignores writes, with status 01. Reserved bits read 0 and ignore what is written to them. In the fields column a
signed value is two's complement.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 13 55

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5A7A_0001
     - [31:0] block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] ENABLE, [1] RATE (0 n30, 1 n15), [3:2] LMAX (0 Lmax 4, 1 Lmax 8, 2 and 3 act as 1), [5:4] PATTERN (0
       case A, 1 case B, 2 case C, 3 acts as 0), [6] CORR_ENABLE. Bits [31:7] are reserved.
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - [0] RATE_ACTIVE (RO, the n15 leg drives clk_core), [2:1] LOOP (RO, 0 search, 1 locked, 2 holdover), [3]
       OVERFLOW (W1C, a sample was dropped since the bit was last cleared). Bits [31:4] are reserved.
   * - 0x03
     - FRAME_CYCLES
     - RW
     - 0x0012_C000
     - [31:0] frame length in clk_dfe cycles (1,228,800), to be written even
   * - 0x04
     - SSB_PERIOD
     - RW
     - 0x0025_8000
     - [31:0] search window and beam prediction period in clk_dfe cycles (2,457,600, 20 ms)
   * - 0x05
     - PEAK_THRESHOLD
     - RW
     - 0x0001_0000
     - [31:0] power that the combined power of a peak candidate must exceed. Set it above the correlation of the
       donor's own SSB, up to about 22% of its strongest beam's peak power, and below the weakest beam to be
       tracked. A clean SSB at 24 LSB RMS per I or Q component gives a peak power of about 10,000,000, so the
       reset value must be raised for any donor above about 4 LSB RMS.
   * - 0x06
     - HOLDOVER_FRAMES
     - RW
     - 0x0000_0008
     - [15:0] local frames without a record before holdover, 0 acts as 1. Bits [31:16] are stored and not used.
   * - 0x07
     - CORR_DEADBAND
     - RW
     - 0x0000_0008
     - [15:0] largest frame error in clk_dfe cycles that causes no correction. Bits [31:16] are stored and not used.
   * - 0x08
     - HALF_FRAME
     - WO
     - reads 0
     - [0] half-frame bit, [15:8] burst number. The other bits are ignored.
   * - 0x09
     - HF_TIMEOUT
     - RW
     - 0x0000_0004
     - [7:0] windows that an Lmax 8 record may wait for its half-frame bit. Bits [31:8] are stored and not used.
   * - 0x0B
     - STORE_RATIO
     - RW
     - 0x0000_0001
     - [1:0] n of the storage rule, K = 2^n (section Records), taken when the FFT starts a window. Bits [31:2] are
       reserved.
   * - 0x10
     - SAMPLE_COUNT
     - RO
     - 0x0000_0000
     - [31:0] samples processed by the correlator, wrapping
   * - 0x11
     - BUSY_CYCLES
     - RO
     - 0x0000_0000
     - [31:0] clk_core cycles spent inside passes (128 per sample), wrapping
   * - 0x12
     - DROP_COUNT
     - RO
     - 0x0000_0000
     - [31:0] samples dropped at a full FIFO, wrapping. Counted on the DFE side and cleared by rst_dfe_n only. After
       rst_core_n it reads 0 until the DFE side has sent its total again, within 16 clk_dfe cycles.
   * - 0x13
     - DRIFT
     - RO
     - 0x0000_0000
     - [31:0] fitted drift of the free-running oscillator, signed, ppb
   * - 0x14
     - OSC_CORR
     - RO
     - 0x0000_0000
     - [31:0] current oscillator correction, signed 24 bits sign-extended, ppb
   * - 0x15
     - FRAME_ERROR
     - RO
     - 0x0000_0000
     - [31:0] last frame error e, signed, clk_dfe cycles
   * - 0x16
     - RECORD_COUNT
     - RO
     - 0x0000_0000
     - [8:0] records held in the history, 0 to 256. Bits [31:9] are reserved.
   * - 0x17
     - SSB_COUNT
     - RO
     - 0x0000_0000
     - [31:0] SSB results since reset, stored or not, wrapping
   * - 0x18
     - LAST_CELL
     - RO
     - 0x0000_0000
     - [10:2] nid1, [1:0] nid2 of the last SSB result, stored or not. Bits [31:11] are reserved.
   * - 0x19
     - HF_DISCARDS
     - RO
     - 0x0000_0000
     - [15:0] Lmax 8 records discarded without a half-frame bit, wrapping. Bits [31:16] are reserved.
   * - 0xF0
     - RING_STATUS
     - RO
     - 0x0000_0000
     - [15:0] ring errors, saturating at 0xFFFF, kept in the ring node. Bits [31:16] are reserved.

FRAME_CYCLES, SSB_PERIOD and PEAK_THRESHOLD use all 32 bits. Where a field is narrower, the bits above it are
stored and read back but not used, except in STORE_RATIO. The testbench shortens FRAME_CYCLES, SSB_PERIOD,
HOLDOVER_FRAMES and HF_TIMEOUT to keep runs short.

Most writes only change a setting that a unit reads when it next needs it. The table gives when that is, and the
writes that do more.

.. list-table:: Effects of a write
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Effect
   * - CONTROL.ENABLE
     - a rise starts a search and a fall ends it, as described below. Writing the value that it already has changes
       nothing.
   * - CONTROL.RATE
     - a change moves clk_core to the other leg without a short phase (the WETZLAR-OTAS integration notes, section
       Rate switch). clk_core stays low for at most four clk_pll cycles during the change, and STATUS.RATE_ACTIVE
       shows the new leg well before the next ring frame can read it.
   * - CONTROL.LMAX
     - taken by the FFT when it starts an SSB
   * - CONTROL.PATTERN
     - taken by the loop when a record enters it
   * - CONTROL.CORR_ENABLE
     - read when the loop decides whether a record asks for a correction. A correction already requested is still
       delivered.
   * - STATUS.OVERFLOW
     - a written 1 clears it
   * - FRAME_CYCLES
     - every write sends the value to the frame timer, even an unchanged one, and section Timing outputs gives when
       the frame timer uses it. The loop reduces frame errors with the new value from the next record on; a write
       that lands while a record is processed or fitted may give that record's frame error and fit any mix of the
       old and new value.
   * - SSB_PERIOD
     - applies from the next window, to its length and to the beam predictions made at its start
   * - PEAK_THRESHOLD
     - applies from the next sample that the peak tracker judges
   * - HOLDOVER_FRAMES
     - compared at every local wrap with the frames since the last record, so a locked loop whose count has
       already reached the new value enters holdover at the next wrap
   * - CORR_DEADBAND
     - applies from the next record that the loop decides
   * - HALF_FRAME
     - resolves the waiting Lmax 8 records of the named burst, as described below
   * - HF_TIMEOUT
     - applies at the next window end to every waiting record, those that were already waiting included

CONTROL.ENABLE starts a search when it rises. The first window begins with the first sample after the rise and the
burst number starts at 0. While ENABLE is 0 the correlator still processes every sample, so the timeline and the
counters stay true, but no window ends, no capture is scheduled, and the loop receives no records. Clearing ENABLE
drops the peak tables and the scheduled captures. A capture in progress and its SSB are completed. Clearing ENABLE
does not touch the loop, which keeps its history and goes to holdover as usual.

The loop is in search after reset until its first drift fit, which needs four records, and locked afterwards. It
enters holdover at the HOLDOVER_FRAMES-th local wrap after the last record and returns to locked with the next
record.

A HALF_FRAME write resolves the Lmax 8 records of the named burst that are waiting at the time of the write. Records
of the same burst that arrive later wait for a later write, so the DSP writes the bit after each PBCH report that it
decodes. Up to eight records wait. A record still waiting when the window numbered burst + HF_TIMEOUT (modulo 256)
ends is discarded and counted in HF_DISCARDS, and a record that finds eight already waiting is discarded and counted
at once.

Requests that meet
==================

The table gives the outcome wherever two requests reach one register or resource at the same time, a ring access
and a reset included.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - HALF_FRAME written while records of that burst wait
     - all of them are resolved with the written bit, one clk_core cycle after the register access
   * - HALF_FRAME written while earlier records of that burst are being released to the fit
     - released records keep the bit they were resolved with, records still waiting take the new one
   * - HALF_FRAME written for a burst with no waiting record
     - ignored, nothing is counted
   * - HALF_FRAME written in the cycle in which the timeout discards that burst's records
     - the timeout wins, the records are discarded and counted
   * - a record enters the queue in the cycle of a HALF_FRAME write for its burst
     - the record is not resolved by that write and waits for the next one
   * - ring write to STATUS bit 3 in the cycle in which a drop sets it
     - the bit stays set
   * - ring read of a register in the cycle a unit updates it
     - the read returns the value before the update
   * - ring write to a register that a unit updates (read-only registers)
     - the write is ignored, status 01
   * - CONTROL.RATE written while a switch is still under way
     - the generator finishes the change in progress and then follows the last value written, without a short phase,
       and RATE_ACTIVE always shows the leg that drives clk_core
   * - SSB_PERIOD written during a window
     - the current window keeps its length and the new value applies from the next window
   * - STORE_RATIO written while the FFT works on a window
     - that window's SSB is judged with the value that STORE_RATIO had when the FFT started the window
   * - FRAME_CYCLES written twice before the first value has crossed
     - the frame timer receives the last value
   * - a correction reaching the frame timer in the wrap cycle
     - applied at the following wrap
   * - a correction and a new FRAME_CYCLES at the same wrap
     - that frame lasts the new FRAME_CYCLES + corr
   * - a correction report and an SSB or PBCH report ready at one report boundary
     - the order is free and both reports stay whole
   * - a frame error that calls for a correction while the last correction report has not entered the FIFO
     - no correction is requested for that record, and a later record requests it
   * - a new ring_in_frame before byte 7 of a frame
     - the earlier frame is cut, counted in RING_STATUS and passed on unchanged, with no access
   * - a ring access in flight when the core reset begins
     - status 11, and any write that was made is cleared by the reset
   * - a ring access while clk_core changes leg
     - made at the next clk_core edge with status 01, because clk_core pauses for at most four clk_pll cycles
   * - a ring access while the core domain is in reset
     - status 11 and no access, except RING_STATUS, which is answered 01 with its count
   * - a ring access whose byte 0 arrives in the first clk_ring cycle after rst_core_n rises
     - made, status 01
   * - rst_core_n after a ring write to a core register
     - the register returns to its reset value
   * - a ring access while rst_ring_n is asserted
     - the frame is lost and makes no access
   * - a ring access in flight when rst_ring_n is asserted
     - made whole or not at all, and its answer is lost
   * - FRAME_CYCLES written while rst_dfe_n is asserted
     - the register takes the value at once, and the frame timer receives it after the release, when the crossing
       is whole again
   * - rst_dfe_n while DROP_COUNT and STATUS.OVERFLOW are set
     - DROP_COUNT reads 0 after the release and OVERFLOW stays set until a 1 is written to it
   * - rst_core_n after samples were dropped
     - DROP_COUNT returns to the DFE side's total, and OVERFLOW stays clear until a new drop
   * - HF_TIMEOUT written while records wait
     - they are judged with the new value at the next window end
   * - CONTROL.LMAX written while the FFT works on an SSB
     - that SSB is decoded with the value that LMAX had when the FFT started it
   * - CONTROL.CORR_ENABLE or CORR_DEADBAND written while the loop decides a record
     - the record is decided with the values that the loop reads at its decision
   * - CONTROL.ENABLE cleared during a capture
     - the capture and its SSB are completed and reported
   * - a sample arriving while the FIFO is full and the core pops in the same cycle
     - the sample is dropped and counted

Resets
======

Each reset input is asserted asynchronously and synchronized in its domain. The domain's registers take their reset
values at the third rising edge of their clock after the input falls. After rst_dfe_n or rst_ring_n rises, they run
again from the fifth rising edge (one edge later if the rise falls within the first synchronizer flop's recovery
window). The core domain takes longer, as described below. A domain's reset reaches the halves of its crossings in the
partner domains two partner edges later. No port accepts a transfer while the logic behind it is in reset, the far
side of a crossing included.

The clock generator must leave reset before the core, so rst_core_n passes two synchronizers in a row. The
generator's own synchronizer on clk_pll takes the rise at the first clk_pll edge and releases at the fourth. Its
released reset and rst_core_n are ANDed into the clear of the core synchronizer, whose first stage takes the release
at the next clk_core edge, and the core registers run from the fourth clk_core edge after that one. A core reset has
moved clk_core to the n30 leg, so in n30 and n15 alike every clk_core edge is made from one clk_pll edge and reaches
the core registers one clk_core insertion later (about 0.4 ns on the routed layout). We count rising clk_core edges at
the core registers, starting with the first one after the rise.

.. list-table:: Core registers after rst_core_n rises, n30 and n15
   :header-rows: 1
   :widths: 75 25

   * - Rise of rst_core_n
     - Registers run from edge
   * - after the clk_core edge made from the last clk_pll edge before the rise, and outside the recovery window of
       the generator synchronizer's first flop
     - 8
   * - between a clk_pll edge and the clk_core edge made from it, or inside that recovery window
     - 9
   * - any position, zero-delay simulation
     - 9

On the routed layout the generator's release reaches the core synchronizer about 0.09 ns after its clk_pll edge, and
the clk_core edge made from that same clk_pll edge follows about 0.3 ns later and takes it. For a rise in the first
row this is the fourth counted edge, so the core runs from the eighth. A rise in the second row either adds one
clk_core edge to the count or moves the generator's release one clk_pll edge later, and the core runs from the ninth.
In zero-delay simulation both clocks rise in the same time step, so the core synchronizer takes the release one edge
later and the core always runs from the ninth. For a testbench this means that a transfer that the core would take at
the fifth edge is refused or ignored, one at the ninth is taken, and one at the eighth is taken only in the first row.
The table assumes that the release reaches the core synchronizer ahead of the clk_core edge made from the same clk_pll
edge, which every new layout has to show again.

rst_core_n must stay low for at least 6 ns and, once it has risen, high for at least 6 ns. In that time the
generator's released reset falls before the pin rises (within three clk_pll cycles), a reset in n15 has moved
clk_core to the n30 leg (within five and a half), and the released reset rises before the pin falls again (within
five), so the two inputs of the gate never switch against each other. A shorter pulse still resets both and releases
the generator first, but the core synchronizer's clear can then rise briefly, and the table does not apply.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 19 27 27 27

   * -
     - rst_core_n
     - rst_dfe_n
     - rst_ring_n
   * - clocks
     - clk_core and clk_core_out keep running, switched to n30 through the glitch-free path because CONTROL.RATE is
       reset
     - no change
     - no change
   * - sample input
     - samples dropped, not counted, FIFO contents lost, and a frame start in the reset marks no sample
     - samples ignored, FIFO contents lost, the next accepted sample has spacing 63
     - no change
   * - timing outputs
     - no change, the frame timer keeps counting
     - timing_frame_start and timing_corr_valid low, timing_frame_corr and timing_osc_corr 0, counter restarts at 0
       with FRAME_CYCLES 1,228,800 until the register's value has crossed again, which then shortens the frame under
       way
     - no change
   * - correction in flight
     - delivered whole or not at all, and one that has reached the frame timer is still applied
     - delivered whole before the reset or dropped, and one waiting for the wrap is lost. The loop does not repeat
       it and measures again after two local wraps. For a lost or dropped correction the loop still counts the
       oscillator value as applied from its next local wrap.
     - no change
   * - report stream
     - report_valid low, report_ready ignored, FIFO emptied, a report in progress is cut
     - no change
     - no change
   * - ring
     - frames pass as usual, core accesses answered 11, RING_STATUS answered 01
     - no change
     - ring_out_data and ring_out_frame 0, frames lost, RING_STATUS 0
   * - ring access in flight
     - answered 11, a write that was made is cleared
     - no change
     - made whole or not at all in the register file, and the answer is lost
   * - registers
     - all at reset values except DROP_COUNT, history cleared, loop in search
     - DROP_COUNT cleared, others unchanged
     - unchanged

A lone rst_dfe_n restarts our frame at an arbitrary point, and the loop sees this as a frame error that it corrects
with its next correction. The gap in the sample stream counts as 63 cycles on the timeline, so the records taken
before the reset are offset from those after it by the unmeasured part of the gap, and the fit is disturbed until
they have left the history. A core reset, which clears the history, avoids this.

The first transfer after each reset is defined as follows.

* After rst_core_n rises, report_valid stays low until a report exists. The core reset as seen by the ring node is
  released within four clk_ring cycles, so a frame whose byte 0 arrives in the first clk_ring cycle after the rise
  is answered 01. Samples written while the core half of the FIFO is in reset are discarded by it without being
  counted. Once the writer side has seen the core reset (two clk_dfe edges after the core registers enter it), it
  takes no sample and counts none until the release has crossed back. After the rise it takes samples again from the
  third, fourth or fifth rising clk_dfe edge, and every sample from the fifth edge on is processed. The timeline
  restarts at 0, so the first sample's time is its spacing (the clk_dfe cycles since the last sample that the
  writer took, at most 63). A frame start (timing_frame_start high) enters the writer at the same edge as a sample
  of its cycle, and one that the writer would not take as a sample is lost, so no sample after the release carries
  a frame start from inside the reset. The first sample marked as a frame start is the first one at or after a
  frame start that the writer takes, which is certain from the fifth edge on, and the timing loop has no wrap
  before it.
* After rst_dfe_n rises, samples are accepted no later than the eighth rising clk_dfe edge. Earlier samples, the one
  in the first cycle after the rise included, are dropped without being counted, and no sample is replayed. The
  counter reads 0 until the fifth rising clk_dfe edge after the rise (the sixth in the recovery window) and counts
  from it, so timing_frame_start is first high FRAME_CYCLES cycles after the fourth edge (the fifth).
* After rst_ring_n rises, the first frame whose byte 0 arrives at or after the fifth rising clk_ring edge is handled
  normally, its register access included. Bytes that arrive before the fifth rising clk_ring edge after the rise do
  not come out, and ring_out_data stays 0 until the bytes that arrived from that edge on reach it 20 cycles later.

Scan
====

scan_mode and scan_en are 0 in functional use. With scan_mode at 1, every register is clocked by clk_scan through the
rate mux and the scan muxes of clk_dfe and clk_ring, and with scan_en at 1 the chains shift at up to 100 MHz. Chain i
runs from scan_in[i] to scan_out[i]. Chains 0 to 13 hold clk_core registers, chain 14 clk_dfe registers and chain 15
clk_ring registers. The divider and the rate mux's enables are held and are in no chain. The RTL ties scan_out low,
and the chains are stitched during placement. Only shift is a signed-off mode.
