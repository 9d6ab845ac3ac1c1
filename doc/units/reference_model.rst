===============
Reference model
===============

The reference model is plain Python 3 with numpy, in ``model/``. It makes a donor gNB's signal as the DFE would
deliver it, runs the block's receive function on those samples as the specification states it, and writes each
testbench case into ``tests/cases/``. The detectors that decide a case's expected cell and index work in floating
point, and an integer model of the FFT unit repeats its arithmetic bit for bit, so that the testbench can compare the
SSB quality and the PBCH words exactly. The correlator and the peak tracker are exact integer models too, because the
threshold that a case loads must sit between the same powers that the RTL computes.

.. list-table:: Files
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - model/sequences.py
     - PSS, SSS, Gold sequence and PBCH DMRS (TS 38.211 7.4.2.2, 7.4.2.3, 5.2.1 and 7.4.1.4.1), DMRS and PBCH
       resource elements of the SSB (7.4.3.1), SSB first symbols for cases A, B and C, symbol starts with the long
       cyclic prefixes
   * - model/donor.py
     - donor signal at 7.68 or 3.84 Msps, packing into 64-bit sample words
   * - model/receiver.py
     - correlator, peak tracker, beam sequencer, capture, derotation, FFT, SSS and DMRS detectors, timing loop
   * - model/ssb_fixed.py
     - the FFT unit in integers: derotation, FFT, 8-bit bins, SSS and DMRS metrics, quality, storage rule, PBCH
       words and their CRC-32
   * - model/gen_cases.py
     - case table, layout of each case, threshold choice, self-checks and the writers of the case files
   * - model/store_ratio.py
     - best-to-second metric ratios of noise windows and of a donor from -9 to +20 dB SNR, and the share that each
       STORE_RATIO stores, from which the reset value is chosen

Donor
=====

A donor has a cell (NID1, NID2), a pattern, Lmax, a list of beams (SSB index, gain, frequency offset), a frame
length in clk_dfe cycles, the position of its frame boundary against sample 0, a drift and an SNR. Its half frames
follow each other every FRAME_CYCLES / 2 cycles of donor time, and a burst is sent in every half frame or only in
the first or second, in every frame or in one frame out of a given number. An SSB keeps its position from the start
of its half frame even where a short half frame ends before the SSB does. Each SSB of a burst has its PSS, SSS,
PBCH DMRS for i_bar = i_SSB + 4 n_hf (Lmax 4) or the index's three low bits (Lmax 8), and random QPSK on the PBCH data
resource elements.

We build each SSB symbol as the sum of its 240 subcarriers, evaluated at the donor time of every local sample, so a
fractional timing offset and a drift come out exact. Subcarrier k sits at (k - 120) times the subcarrier spacing
(30 kHz at 7.68 Msps, 15 kHz at 3.84 Msps), N is 256, the normal cyclic prefix is 18 samples and the long one 22 at
7.68 Msps and 20 at 3.84 Msps. A sample's donor time is its local cycle scaled by 1 + drift, so +1 ppm means a donor
whose frames take fewer local cycles. Each beam reaches each antenna with its own random complex gain (0.8 to 1.2 in
amplitude) and, when a case asks for it, an echo of 0.3 one sample later. The frequency offset is applied per beam
on local time. Noise is complex Gaussian per antenna at the case's SNR, counted against a beam of 0 dB over the
SSB's own band. The AGC scale puts the strongest beam plus noise at 24 LSB RMS per I and Q component, and I and Q are
rounded and clipped to 8 bits. A burst can be faded by a given gain.

Rate changes come from the sample spacings. An SSB is generated in the numerology of the samples that carry it, and
an SSB that would straddle a rate change is not sent.

Receiver
========

The model takes two numbers from the RTL sources, so that it cannot drift away from the block: FREQ_OFFSETS, the
default of the top level's parameter in ``rtl/wetzlar_otas.v`` (3, 5 or 7), and ACC_SHIFT from ``rtl/pss_lane.v``.
It stops with an error when either cannot be read. The correlator uses the replica table for FREQ_OFFSETS offsets
from ``tests/cases/replica.txt``, which holds the tables for 3, 5 and 7, and computes the accumulator of every
sample, NID2, antenna and offset in integers, then the arithmetic shift by ACC_SHIFT, the saturation to 16 bits, the
squares and the antenna sum. The best offset of each NID2 goes to the peak tracker, which applies the 64-sample
rule, the 512-sample merge and the eight-entry tables per window, exactly as specified. At each window end the beam
sequencer takes the strongest NID2's entries, predicts them one SSB_PERIOD later and schedules a capture of 1,280
samples from 135 samples before each predicted peak. A beam whose capture would then start less than 104 samples
into its window, before the window's tables reach the sequencer, is predicted two SSB_PERIODs later instead, with
the burst number of the window that it is captured in, and is scheduled after the window's other beams. So is a beam
whose prediction one period ahead lies within 8,192 cycles of the previous table's last capture two periods ahead,
as in the block, and its capture then starts earlier or later by the block's shift (the beam's move over two
periods, or over one when that lies within 4 samples and no earlier move is known). A capture two periods ahead
whose predicted peak lies less than 1,280 samples from that of the window's last capture one period ahead is
skipped, and counts as served when the two lie within 8,192 cycles. The model keeps the block's starved ranks, the
ranks of the previous table that were not served, and as in the block a beam captured one period ahead that is not
starved is skipped when its entry lies less than 1,280 samples from the peak one period ahead of the table's first
starved beam captured two periods ahead. Every capture of the window carries the power of that NID2's strongest
entry, which is the power word of its SSB report. A buffer counts as busy until 400 samples after its capture ends,
and the generator stops with an error if the model skips a beam in any case but beam_pair, whose two SSBs take
turns under the rule above.

Each capture is derotated by its offset at the capture's rate, and its four symbols are transformed from window
samples 8 + 274s. The SSS metric (groups of 8 bins) picks NID1 and the DMRS metric (groups of 4 resource elements)
picks i_bar. ``ssb_fixed.py`` then processes the same 1,280 window samples with the arithmetic of the SSB capture
and FFT specification (rounding, scaling, saturation and the order of the PBCH words), and gives the quality
min(65535, floor((M1 - M2) / 256)), the storage rule at the STORE_RATIO value in force when the capture ends and,
for Lmax 8, the 576 PBCH words. Only captures that meet the storage rule reach the timing loop. The loop turns each
of them into the frame boundary T and measures the error against the local wraps, which are the frame-start cycles
in which the counter reads 0. Sample 0 is on sample_data in the cycle in which the counter reads the case's start
phase (``lead``), so the first wrap lies that many cycles before sample 0. The loop keeps the records with the
steering phase at the measured peak, the capture's predicted peak time minus SSB_PERIOD (two for a capture two
periods ahead), and places every record one SSB_PERIOD after that measured peak, as the block does. It fits the
drift over at least four records and requests a correction when the error exceeds CORR_DEADBAND. It applies a
requested correction at the next local wrap and ignores the error until the wrap after that. The loop counts as
locked once the fit has run, and a locked loop enters holdover at the HOLDOVER_FRAMES-th local wrap after the last
record. The loop sees a wrap only through the first sample at or after it, so wraps after the last sample of a case
do not count. The model places a record 400 samples after its capture ends (600 for Lmax 8, where the PBCH report
and the HALF_FRAME write come first).

Making a case
=============

``gen_cases.py`` holds one table entry per case. For each one it lays out the stream (sample count, start phase,
timed register writes), generates the samples, and then checks its own result before it writes anything:

* the weakest true PSS peak must be at least 2.5 times the strongest spurious local maximum of the donor's NID2, and
  PEAK_THRESHOLD is their geometric mean,
* a faded burst's peak must stay below half the threshold,
* every peak must lie at least 140 samples inside its search window, so that a few samples of ring latency at
  ENABLE or at a timed write change nothing. A case may set a lower margin (beam_pair 50, drift_crossing 0) only
  when ENABLE is set before sample 0 and never written again, so that window 0 starts at sample 0 in the block and
  in the model and every window edge is exact,
* every capture one period ahead must start at least 104 samples into its window, because the tracker confirms a
  peak 64 samples after it and a window's tables come out about 65 samples after the window end, and a beam
  captured two periods ahead must have its start one period ahead less than 40 samples into that window, so that
  the block, which decides by the time at which the tables arrive, takes the same period as the model,
* every record must lie at least 100 samples from any local wrap, because the record times are estimates,
* every capture must decode to the true NID1, SSB index and half frame, with an offset index in the accepted range
  (the nearest grid point, or both neighbours for a beam 0.4 of a step or more from every grid point),
* the integer model must decode every capture to the same NID1 and i_bar as the floating-point detectors,
* the beam sequencer must not skip a beam, except in beam_pair, where every skip must be a turn of the pair, each
  of its two SSBs must be captured at least three times and no SSB twice,
* in drift_crossing, DRIFT after the eleventh record must lie within 5,000 ppb of the oscillator error, and the
  records up to it must change from captures two periods ahead to captures one period ahead,
* the loop must be in holdover at the sample where the case reads STATUS for it,
* a timed STORE_RATIO write must lie at least 100 samples from the record before it and from the end of the capture
  that it is meant for,
* in a drifting case, moving any record of the last fit that updated DRIFT by one sample must leave that fit
  updating, because the DRIFT tolerance is the largest change that such a move gives.

``meta.txt`` also lists the report words that the model would give in the format of the interface specification, the
quality and the stored bit included. ``expected.hex`` carries the quality and the stored bit of every SSB report (the
second and third fields of its type 6 record) and a CRC-32 of the 576 words of every PBCH report, which the testbench
compares exactly.

A case places its donor either by its frame error or by the sample of its first PSS peak, and the frame error then
follows. The start phase keeps the donor's frame boundary on the sample grid, so peak times and frame errors are
exact, with drift too, because both sides take T from the same peak times. ``expected.hex`` therefore gives the frame
corrections and FRAME_ERROR with a tolerance of 0. The expected records come from the
truth (cell, index, half frame, peak sample) and from the loop model (corrections, final registers). Seeds are fixed
per case, so the files are the same on every run on the same numpy version.

Regenerating and checking
=========================

``python3 model/gen_cases.py`` writes every case, and ``--case NAME`` limits it to one. ``python3 model/gen_cases.py
--check`` writes every case into ``build/reference_model/check/``, compares each generated file with the one in
``tests/cases/`` byte for byte, prints ``CHECK FAIL`` for each missing or different file and exits with status 1. A
model error or a failed self-check also ends the run with a non-zero status. With a case file changed by hand it
reports, for example::

    CHECK FAIL wrap_phase/expected.hex: differs
    1 generated files differ from tests/cases/; run python3 model/gen_cases.py

A full run takes about 2 seconds on two threads.

Limits
======

The cell and index that a case expects come from the floating-point detectors and the donor's truth, and the
decoding margins in ``meta.txt`` (best against second-best metric, about 3 for the SSS and 2.5 to 3 for the DMRS)
protect them. The quality and the PBCH words are only as right as the integer model's reading of the specification,
so a mismatch there points at either side. The loop model
places records 400 samples after their captures and does not model the correction handshake's latency, so only
values and counts of corrections are expected, not their times. The testbench cannot steer the sample clock, so no
case shows a closed frequency loop pulling in, and the drift fit is shown open loop in holdover with an exaggerated
drift and a correction without an oscillator term. The steering phase is therefore 0 in every case, so the cases
do not compare the model's phase log with the block's.

At the reset value every capture of the cases meets the storage rule, the weakest being holdover's faded burst (SSS
ratio 2.66, DMRS 2.68). holdover therefore raises STORE_RATIO to 3 for one capture to show an SSB that is reported but
not stored, which tests the rule's outcome and not its margin against noise. The holdover donor fades below the
threshold instead of falling silent. The beam table predicts peaks measured at the old rate after a rate switch, so
rate_switch raises PEAK_THRESHOLD for the windows around the switch back.
