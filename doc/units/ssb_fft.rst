=====================
SSB capture and FFT
=====================

Two capture windows hold the samples around a predicted SSB, and the FFT engine turns them into a cell identity and
an SSB index. For every window we derotate one OFDM symbol at a time by the correlator's coarse offset, transform it
with a 256-point radix-2 FFT in the working store, and keep the SSS or PBCH DMRS bins at 8 bits in the bins store.
The SSS detector then scores all 336 NID1 and the DMRS detector all eight i_bar. Every step is integer arithmetic
with the scaling and rounding given below, so a model that repeats them gets the same bins, metrics and results bit
for bit.

Capture
=======

``ssb_capture`` has two windows of five sram_256x64 macros (``u_window0_0`` to ``u_window0_4`` and
``u_window1_0`` to ``u_window1_4``). Sample j of a window (0 to 1,279) goes to macro j/256 at address j mod 256.
A capture command arms its window, which is then busy until the FFT releases it. A command for a busy window is
ignored. The broadcast sample is held for its pass, compared with the capture time in two 16-bit halves, and written
three cycles after pass_strobe. The first sample written is the first one whose pass_time is at or after cap_time,
taken as a signed 32-bit difference, so the timeline may wrap. The window's rate is taken from the spacing of its
first sample (3.84 Msps when the spacing is 24 or more).

After sample 1,279 the window pulses capture_done with its metadata. When both windows finish in the same cycle,
window 0 reports first and window 1 one cycle later. A read request (cap_rd_en, cap_rd_buffer, cap_rd_addr) returns
cap_rd_data three cycles later. The data is registered at each macro, selected, and registered again at the
window, so the word that crosses the elbow leaves a register.

Processing of a window
======================

The FFT takes windows in the order their captures finished. For each window it works through a fixed list.

.. list-table:: Steps of one window
   :header-rows: 1
   :widths: 34 46 20

   * - Step
     - Work
     - Cycles
   * - setup
     - derotation step and its multiples
     - 5
   * - symbol 2
     - FFT, SSS bins (127 and one zero pad)
     - 5,235 + 525
   * - SSS search
     - 336 NID1 hypotheses
     - 22,900
   * - symbols 1, 2, 3
     - FFT, DMRS bins (60, 24 and 60)
     - 3 x 5,235 + 615
   * - DMRS search
     - eight i_bar hypotheses
     - 4,400
   * - result
     - record to the timing loop and the report stream
     - 1 or more
   * - Lmax 8 only: symbols 1, 2, 3
     - FFT, 576 PBCH bins to the report stream
     - 3 x 5,235 + 7,100
   * - release
     - fft_release for the window
     - 1

From capture_done to the result takes 49,389 cycles when the engine is idle, and the Lmax 8 stream adds about 22,800
with a ready report port. Both are far inside the 177,000 core cycles in which the other window fills. Symbol 2 is
transformed first because the DMRS positions depend on NID mod 4, which is known only after the SSS search. It is
transformed again for its DMRS bins, which costs one more FFT but keeps the bins store at 136 words.

One symbol takes 5,235 cycles. Three of them dispatch the step and set the start phase, 1,040 derotate (256 samples,
one antenna per cycle through the multiplier, and the pipeline tail), and each of the 8 stages takes 524 (128
butterflies of four antennas and three slots of tail, so that a stage never reads a word that the previous stage has
yet to write). Bin extraction issues one bin of four antennas per slot (one per three slots for the PBCH stream) and
ends four slots after its last issue.

Derotation
==========

Symbol s (1, 2 or 3) starts at window sample n0 = 8 + 274 s. Sample n of the window (n = n0 + m, m = 0 to 255) is
multiplied by exp(-j 2 pi f n / fs), where f is the offset of the correlator's index i and fs the capture's rate.
The phase is kept in units of 2^-20 cycle.

.. list-table:: Derotation arithmetic
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Definition
   * - offset
     - f = -15000 + i x floor(30000 / (FREQ_OFFSETS - 1)) Hz, an integer for FREQ_OFFSETS 3 to 7
   * - step
     - s7 = sign(f) x floor((512 abs(f) + 1875) / 3750), which is abs(f) x 2^20 / 7.68e6 rounded half up. The step is
       s7 at 7.68 Msps and 2 s7 at 3.84 Msps.
   * - phase
     - phi(n) = (n x step + 2048) mod 2^20
   * - angle
     - a(n) = floor(phi(n) / 4096), 8 bits, so the angle is n x step / 4096 rounded half up
   * - rotation
     - W(a) as in the twiddle table below
   * - product
     - the 8-bit sample (x_I, x_Q) enters the multiplier as (128 x_I, 128 x_Q)

For FREQ_OFFSETS = 5 the steps at 7.68 Msps are -2048, -1024, 0, 1024 and 2048, and at 3.84 Msps twice that.

The twiddle table is W(a) = (round(16384 cos(2 pi a / 256)), round(-16384 sin(2 pi a / 256))) with rounding half
away from zero (no value falls on a half). scripts/gen_twiddle_rom.py writes it into rtl/twiddle_rom.v.

Every complex product in the engine, in the derotation, the butterflies and the bin scaling, is formed the same way.
For data (A, B) and coefficient (C, D)::

    P_re = floor((A C - B D + 8192) / 16384)
    P_im = floor((A D + B C + 8192) / 16384)

The derotated sample is P, which stays within +-23,171 because abs(x) <= 128 sqrt(2) and abs(W) is 16384 to within one
part in 16,000. It is stored as 16-bit I and Q per antenna (antenna a: I at [32a+15:32a], Q at [32a+31:32a+16]) at
the bit-reversed address of m.

FFT
===

The transform is decimation in time, in place, with bit-reversed input and natural-order output, so after the eight
stages word k of the working store holds bin k. Stage t (0 to 7) runs butterflies i = 0 to 127 in order, with
h = 2^t, j = i mod h, top address p = 2h floor(i/h) + j, bottom address q = p + h and twiddle W(j x 2^(7-t)).
With P the product of the bottom value and the twiddle, each part is::

    top'    = floor((top + P + 1) / 2)
    bottom' = floor((top - P + 1) / 2)

Every stage divides by 2 with rounding half up, so the transform computes X(k) = (1/256) sum x(n) e^(-j 2 pi k n / 256)
of the derotated samples. Since abs(top + P) <= 2 max(abs(top), abs(bottom)), no magnitude grows past the derotated maximum
of 23,171 plus one LSB of rounding per stage, and no part can overflow 16 bits. In units of the 8-bit input the
result is the DFT divided by 2.

Bins
====

Subcarrier k of the SSB (0 to 239) is word (k + 136) mod 256 of the working store. A bin is reduced to 8 bits per
part by a product with W = (2048, 0), which is floor((v + 4) / 8), and then limited to -128..127. The bins store
holds two bins per word, the first in [63:0] and the second in [127:64], each in the sample format (antenna a:
I at [16a+7:16a], Q at [16a+15:16a+8]).

.. list-table:: Bins store layout
   :header-rows: 1
   :widths: 18 82

   * - Words
     - Contents
   * - 0 to 63
     - SSS bins n = 0 to 126 (k = 56 + n, symbol 2), word 63's second bin is zero
   * - 64 to 93
     - DMRS m = 0 to 59, symbol 1, k = 4m + v
   * - 94 to 99
     - DMRS m = 60 to 71, symbol 2, k = 4(m - 60) + v
   * - 100 to 105
     - DMRS m = 72 to 83, symbol 2, k = 192 + 4(m - 72) + v
   * - 106 to 135
     - DMRS m = 84 to 143, symbol 3, k = 4(m - 84) + v

Here v = NID mod 4 and NID = 3 NID1 + NID2, with NID1 from the SSS search.

SSS search
==========

For each NID1 from 0 to 335 the sequence d(n) of TS 38.211 7.4.2.3 is formed with the window's NID2, and the bins
Y_a(n) of antenna a are split into 16 groups of 8 (n = 8g to 8g + 7, the last group with the zero pad). The metric is::

    M(NID1) = sum over a = 0..3, g = 0..15 of  (sum_n d(n) Y_a,I(n))^2 + (sum_n d(n) Y_a,Q(n))^2

A group sum fits 12 bits and the metric stays below 2^28. The winner is the first NID1 with the largest metric, so a
later hypothesis replaces it only when strictly larger. The second metric M2 is the largest metric of all other
hypotheses (equal to the winner's when two are tied).

DMRS search
===========

For i_bar = 0 to 7 the Gold sequence c of TS 38.211 5.2.1 (Nc = 1600) is started with
c_init = 2^11 (i_bar + 1)(floor(NID/4) + 1) + 2^6 (i_bar + 1) + (NID mod 4). With s0 = 1 - 2c(2m) and
s1 = 1 - 2c(2m + 1), element m of antenna a contributes Y conj(s0 + j s1), which is::

    T_a(m) = (s0 Y_I + s1 Y_Q,  s0 Y_Q - s1 Y_I)

The 1/sqrt(2) of the sequence is left out. The 144 elements form 36 groups of 4 consecutive m, which never cross a
symbol or a band edge, and the metric is the sum over antennas and groups of the squared magnitude of the group sums,
below 2^29. The winner is again the first i_bar with the largest metric, and its second metric is formed as for the
SSS.

For Lmax 4 the index is i_bar mod 4, the half frame floor(i_bar / 4), and hf_known is 1. For Lmax 8 the index is
i_bar, the half frame 0 and hf_known 0.

Storage rule
============

An SSB becomes a record of the timing loop only when both searches found a clear winner. With n = STORE_RATIO[1:0],
taken when the window starts::

    ssb_stored = (M1_SSS > 2^n M2_SSS) and (M1_DMRS > 2^n M2_DMRS)

M1 and M2 are the winner's and the second metric of each search as exact integers, so 2^n M2 needs up to 32 bits. The
comparison is strict because a silent window has every metric at 0 and would pass M1 >= K M2 at any K. With n = 0
every SSB is stored whose winners are not tied.

We compare a ratio because both metrics scale with the received power. A margin M1 - M2 that still holds a weak donor
is passed by a strong noise burst, while the ratio of noise stays near 1 at any level. The ratio of a donor is bounded
as well, because every wrong hypothesis still collects part of the signal within its groups of 8 (SSS) or 4 (DMRS)
elements, so even a clean donor reaches only about 4 (SSS) and 3 (DMRS). ``model/store_ratio.py`` gives these ratios
for the reference model's donor (case C, two-tap channel, SNR per antenna as the reference model defines it):

.. list-table:: Best over second metric, and the share stored with K = 2
   :header-rows: 1
   :widths: 34 22 22 22

   * - Windows
     - SSS ratio
     - DMRS ratio
     - stored
   * - noise at 1.5, 24 and 80 LSB RMS, 700 each
     - 1.00 to 1.20
     - 1.00 to 1.21
     - none
   * - donor at -9 dB, 400 (398 decoded)
     - 1.02 to 1.77
     - 1.01 to 1.50
     - none
   * - donor at -6 dB, 400
     - 1.28 to 2.28
     - 1.23 to 1.78
     - none
   * - donor at -3 dB, 400
     - 1.78 to 2.84
     - 1.53 to 2.13
     - 6.5 %
   * - donor at 0 dB, 400
     - 2.25 to 3.42
     - 1.88 to 2.48
     - 96.0 %
   * - donor at +3 dB, 400
     - 2.69 to 3.74
     - 2.21 to 2.85
     - all
   * - donor at +10 dB, 400
     - 3.33 to 4.00
     - 2.66 to 3.20
     - all

The weakest donor that the loop must hold is at 0 dB SNR per antenna. K = 2, the reset value n = 1, is the only power
of two that separates it from noise. It stores 96 % of that donor's SSBs and none of the 2,100 noise windows, and a
locked donor at +10 dB that fades by 10 dB keeps storing as long as its faded peak stays above PEAK_THRESHOLD. K = 4
would reject every donor, since the DMRS ratio stays at 3.2 or below. The rule costs sensitivity, because the
detectors still decode a donor at -9 dB that is never stored. The model's SNR counts the SSB's power over its 240
subcarriers against the noise over the 256 bins of the sample rate, which is 0.3 dB below the SNR per subcarrier.
Ratios computed for a coherent correlation over the whole sequence are several times larger and do not apply to these
grouped metrics.

The rule also bounds the oscillator error at which the loop acquires. The beam sequencer places each capture at the
peak measured one SSB_PERIOD earlier, or two for a beam in the first samples of its window, moved by that beam's move
over its latest tables, so a free-running oscillator error moves the SSB inside its capture by at most the error
times SSB_PERIOD. Only the first capture two periods ahead of a beam lies off by twice that. The FFT window then
starts off the useful part, the linear phase over the 16 subcarriers of a DMRS group cancels part of each group sum,
and the DMRS ratio falls below K. The reference model gives the share stored with K = 2 when the capture of a donor
at 0 dB is moved by m samples, for the donor of the table above and two more cells at 7.68 Msps, the same three
cells in case A at 3.84 Msps, and the first donor with a flat channel (200 or 400 windows each, the SSB moved
earlier and later):

.. list-table:: Share stored with K = 2 when the SSB moves inside its capture, donor at 0 dB
   :header-rows: 1
   :widths: 50 50

   * - Move (samples per SSB_PERIOD)
     - stored
   * - 0
     - 83.5 to 97.5 %
   * - 3
     - 25.0 to 84.5 %
   * - 4
     - 1.5 to 57.0 %
   * - 5
     - 0 to 21.5 %
   * - 6
     - 1 window of 3,200
   * - 7 and 8
     - none

Every cell still stores SSBs at a move of 4 samples, and from 6 samples on the loop never collects the four records
of its first fit. The loop therefore acquires a donor at 0 dB up to N = 4 samples per SSB_PERIOD. At the reset
SSB_PERIOD of 20 ms (2,457,600 clk_dfe cycles) this is 4 x 16 / 2,457,600 = 26 ppm at 7.68 Msps and 4 x 32 /
2,457,600 = 52 ppm at 3.84 Msps, and the limit falls in proportion at longer periods (3.3 ppm at 160 ms and 7.68
Msps). A stronger donor stores a larger share at each move (at +10 dB, 97 to 100 % at 5 samples and 7 to 90 % at
6).

Results
=======

The record goes to the timing loop as a one-cycle result_valid and to the report stream with ssb_valid held until
ssb_ready. Its fields stay valid until the next window's record, so the report stream also takes the header fields of
the PBCH report from them.

.. list-table:: Result record
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Value
   * - ssb_nid2, ssb_freq, ssb_rate, ssb_peak_time, ssb_burst, ssb_late
     - 2, 3, 1, 32, 8, 1
     - from the capture command and the window's rate
   * - ssb_power
     - 32
     - combined correlator power of the peak, from cap_power
   * - ssb_nid1
     - 9
     - winner of the SSS search
   * - ssb_index, ssb_half_frame, ssb_hf_known
     - 6, 1, 1
     - from the DMRS winner and Lmax as above
   * - ssb_quality
     - 16
     - min(65535, floor((M1 - M2) / 256)) of the SSS search, M1 being the winner's metric
   * - ssb_stored
     - 1
     - the storage rule above, 0 when the SSB gives no record

For Lmax 8 the symbols are transformed again after the record has been taken, and the bins go out on pbch_valid,
pbch_ready and pbch_data in the order symbol 1 k = 0 to 239, symbol 2 k = 0 to 47 and 192 to 239, symbol 3 k = 0
to 239. Each word is one subcarrier of four antennas at 8 bits in the sample format, and pbch_last marks word 576.
A word is held until it is taken, and the engine waits meanwhile.

Interfaces
==========

.. list-table:: ssb_capture ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - clk, rst_n
     - in
     - clk_core and its synchronized reset
   * - pass_strobe, pass_data[63:0], pass_time[31:0], pass_spacing[5:0]
     - in
     - correlator's sample broadcast
   * - cap_start, cap_buffer, cap_time[31:0], cap_nid2[1:0], cap_freq[2:0], cap_peak_time[31:0], cap_power[31:0],
       cap_burst[7:0], cap_beam[2:0], cap_late
     - in
     - capture command from the beam sequencer
   * - buffer_busy[1:0]
     - out
     - window b busy from its command until released
   * - capture_done, capture_buffer, capture_nid2, capture_freq, capture_rate, capture_peak_time, capture_power,
       capture_burst, capture_beam, capture_late
     - out
     - one-cycle completion with the window's metadata
   * - cap_rd_en, cap_rd_buffer, cap_rd_addr[10:0]
     - in
     - FFT read request
   * - cap_rd_data[63:0]
     - out
     - read data, three cycles after the request
   * - fft_release[1:0]
     - in
     - one-cycle release of window b

.. list-table:: ssb_fft ports (parameter FREQ_OFFSETS)
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - clk, rst_n
     - in
     - clk_core and its synchronized reset
   * - lmax[1:0]
     - in
     - CONTROL.LMAX, 0 for Lmax 4, any other value for Lmax 8, sampled when a window starts
   * - ratio_shift[1:0]
     - in
     - STORE_RATIO[1:0], sampled when a window starts
   * - capture_done and metadata (without capture_beam)
     - in
     - from ssb_capture
   * - cap_rd_en, cap_rd_buffer, cap_rd_addr[10:0], cap_rd_data[63:0]
     - out, in
     - capture read port, the request registered
   * - fft_release[1:0]
     - out
     - end of the window's processing
   * - result_valid
     - out
     - one-cycle record pulse to the timing loop
   * - ssb_valid, ssb_ready
     - out, in
     - record handshake with the report stream
   * - ssb_nid2, ssb_nid1, ssb_index, ssb_half_frame, ssb_hf_known, ssb_freq, ssb_rate, ssb_peak_time, ssb_power,
       ssb_quality, ssb_burst, ssb_late, ssb_stored
     - out
     - record fields
   * - pbch_valid, pbch_ready, pbch_data[63:0], pbch_last
     - out, in
     - PBCH bin stream for Lmax 8

Implementation notes
====================

The complex multiplier is pipelined so that no stage holds more than about one 16-bit add and a mux.

.. list-table:: Multiplier stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 0
     - operand register
   * - 1
     - radix-4 Booth digits of both coefficient parts, with the digits of D negated for the real part
   * - 2
     - 16 Booth rows per complex part, their correction bits and the rounding constant, 18 rows reduced to 4 by
       carry-save adders
   * - 3
     - 4 rows reduced to a sum and a carry word
   * - 4 to 6
     - carry propagate add of 11, 10 and 10 bits, the carry registered between them
   * - 7
     - butterfly sum and difference from the product and the top operand

Every result leaves eight cycles after its operands enter the multiplier. That is a whole number of slots, so the
writes keep their phases and never meet a read. One butterfly of four antennas uses a slot of four cycles, in which
the working store reads the bottom word, reads the top word and writes the two results of the butterfly three slots
earlier. The top operand is taken at stage 2 and carried alongside the product.

The SSS and DMRS metrics use the same multiplier, fed one antenna per cycle with (S_I, S_Q, S_I, S_Q) in a mode that
returns S_I^2 + S_Q^2 unrounded. The metric is accumulated in two halves of 15 and 14 bits with the carry between
them registered, and the carry is folded in one cycle after the last energy of the hypothesis. The SSS margin for
ssb_quality is formed the same way from the stored best and second metrics.

The storage rule is one registered stage on the running best and second metrics. It shifts the second metric left by n,
compares the upper 16 bits of the best metric with it for greater and equal and the lower 16 bits for greater, and
registers the results, which are combined as the record is taken. The best and second metrics settle in the cycle after
the last comparison of a search and the record is taken two cycles later, so the DMRS result has a cycle to spare. The
SSS result is taken when the DMRS search starts, thousands of cycles later.

A PBCH bin is issued every three slots but reaches the port 14 cycles later, so the next bin is already in the
multiplier when a word is presented. A finished word that finds the port busy waits in the assembly register, and
the held port stops further issues until it is taken.
