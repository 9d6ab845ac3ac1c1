Timing loop
===========

The timing loop (``timing_loop``) turns each resolved SSB into a position of the donor's frame boundary on the
timeline, compares it with the local frame and keeps it in a 256-record history. A least-squares fit over the
history gives the drift of the free-running oscillator, and the loop asks the frame timer for frame and
oscillator corrections through the correction handshake. It runs on clk_core, sequentially, once per record.
All times are clk_dfe cycles of the timeline, so positions do not change meaning when the sample rate or the
core clock rate changes.

The history sits in one ``sram_256x64`` (instance ``u_history``), and its read data passes two registers before
any logic. The fit uses one sequential multiply-accumulate unit (``timing_multiplier``) and one sequential divider
(``timing_divider``). The multiplier keeps its accumulator in 14-bit sections whose carries are registered, and
the divider does each trial subtraction in three sections on consecutive cycles. The loop splits its own 32-bit
adds, subtracts and compares into 16-bit halves in the same way, so no cycle needs more than a 16-bit add.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pattern``
     - in
     - 2
     - CONTROL.PATTERN (0 case A, 1 case B, 2 case C, 3 treated as A)
   * - ``frame_cycles``
     - in
     - 32
     - FRAME_CYCLES (F below)
   * - ``ssb_period``
     - in
     - 32
     - SSB_PERIOD
   * - ``holdover_frames``
     - in
     - 16
     - HOLDOVER_FRAMES[15:0]
   * - ``corr_deadband``
     - in
     - 16
     - CORR_DEADBAND[15:0]
   * - ``hf_timeout``
     - in
     - 8
     - HF_TIMEOUT[7:0]
   * - ``hf_write``, ``hf_bit``, ``hf_burst``
     - in
     - 1, 1, 8
     - one-cycle pulse on a HALF_FRAME write, with its bit [0] and burst [15:8]
   * - ``corr_enable``
     - in
     - 1
     - CONTROL.CORR_ENABLE
   * - ``window_number``
     - in
     - 8
     - current search-window number (``burst_number`` of the beam sequencer)
   * - ``pass_strobe``, ``pass_time``, ``pass_spacing``, ``pass_frame_start``, ``pass_wrap_phase``
     - in
     - 1, 32, 6, 1, 5
     - pass broadcast of the correlator
   * - ``ssb_valid``, ``ssb_index``, ``ssb_half_frame``, ``ssb_hf_known``, ``ssb_rate``, ``ssb_peak_time``,
       ``ssb_quality``, ``ssb_burst``, ``ssb_late``, ``ssb_stored``
     - in
     - 1, 6, 1, 1, 1, 32, 16, 8, 1, 1
     - SSB record of ``ssb_fft`` (pulse, always accepted), ``ssb_late`` = 1 for a capture two SSB periods ahead,
       ``ssb_stored`` = 0 when it failed the storage rule
   * - ``corr_request``
     - out
     - 1
     - one-cycle request pulse toward the correction handshake
   * - ``corr_frame``, ``corr_osc``
     - out
     - 32, 24
     - request data, held until the next request
   * - ``corr_busy``
     - in
     - 1
     - high from the cycle after ``corr_request`` until the handshake completes
   * - ``corr_report_valid``, ``corr_report_ready``
     - out, in
     - 1, 1
     - correction report toward ``report_stream``
   * - ``corr_report_state``, ``corr_report_osc``, ``corr_report_frame``
     - out
     - 2, 24, 32
     - report fields (loop state at the request, ``corr_osc``, ``corr_frame``)
   * - ``loop_state``
     - out
     - 2
     - 0 search, 1 locked, 2 holdover (STATUS.LOOP)
   * - ``status_drift``, ``status_osc_corr``
     - out
     - 32, 32
     - DRIFT and OSC_CORR in ppb, sign-extended from 24 bits
   * - ``status_frame_error``
     - out
     - 32
     - FRAME_ERROR, the frame error e of the last stored record
   * - ``status_record_count``
     - out
     - 9
     - RECORD_COUNT, records in the history (0 to 256)
   * - ``status_hf_discards``
     - out
     - 16
     - HF_DISCARDS, wrapping

Local frame and steering phase
------------------------------

A pass sample with ``pass_frame_start`` = 1 marks a local wrap. Its wrap time is
W = ``pass_time`` - ``pass_wrap_phase`` (modulo 2^32), which is the timeline time of the cycle in which the frame
counter reads 0 and timing_frame_start is high, and the local frame number m (16 bits, wrapping) counts wraps from
reset. Records that arrive before the first wrap are dropped.

The loop steers the oscillator that clocks the radio, so the timeline itself runs faster or slower by the
applied oscillator correction c (ppb). The steering phase accumulates what that steering adds to the timeline.
At every pass sample the product c times ``pass_spacing`` is added to an accumulator A, in units of
1e-9 cycles. A is kept as a 32-bit integer part P (wrapping) and a remainder R with 0 <= R < 10^9, and the
carry between them is exact.

The applied value c is 0 after reset. When a correction handshake completes, the osc value of that request
becomes c at the first local wrap that follows, and it is first used for the sample after the wrap sample.
This is the wrap at which the frame timer applies the correction, unless a lone rst_dfe_n has lost or dropped
it, in which case the loop still counts it as applied. The loop needs at least 13 core cycles
between pass strobes, which the 128-cycle pass guarantees.

A record needs the steering phase at the time its peak was measured, which lies one SSB period or more in the
past when the record arrives. Because c changes only at wraps, the loop keeps the recent phase as a log of up to
four segments, newest first. A segment holds its c, its start s (the ``pass_time`` of the wrap sample at which c
took effect) and a reference (t_r, P_r, R_r): the ``pass_time`` of a wrap sample in the segment and A after that
sample's own step. At every local wrap the newest segment takes that wrap sample as its reference. A wrap that
applies a correction starts a new segment with s = t_r = that wrap sample, and the oldest of four is dropped.
After reset the log holds one segment with c = 0, P_r = R_r = 0 and no start, which reaches back to the release.
The steering phase at a time t of a segment is

   Φ(t) = P_r + floor((R_r + 5 * 10^8 + c (t - t_r)) / 10^9), modulo 2^32,

with t - t_r taken as a signed 32-bit value. At a sample time this is A after that sample's step rounded to the
nearest cycle, half up. Because the reference moves on at every wrap, t - t_r stays within a few frames. For
example, with c = -1,000,000 ppb, a reference with P_r = 7 and R_r = 200,000,000 and a time 20,736 cycles after
it, Φ = 7 + floor((200,000,000 + 500,000,000 - 20,736,000,000) / 10^9) = 7 - 21 = -14, which is 7.2 - 20.736
rounded to the nearest cycle.

Record intake
-------------

A record with ``ssb_stored`` = 0 (it failed the storage rule of ``ssb_fft``) or ``ssb_index`` >= 8 is ignored. It
takes no slot, is not counted in HF_DISCARDS and changes nothing in the loop, so it neither ends holdover nor leads to
a correction. For the others the first symbol l of the SSB is taken from ``ssb_index[2:0]`` and PATTERN.

.. list-table::
   :header-rows: 1

   * - Index i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - l, case A and C
     - 2
     - 8
     - 16
     - 22
     - 30
     - 36
     - 44
     - 50
   * - l, case B
     - 4
     - 8
     - 16
     - 20
     - 32
     - 36
     - 44
     - 48

The beam sequencer predicts each peak at the peak that the tracker measured plus SSB_PERIOD, or plus twice
SSB_PERIOD for a beam in the first samples of its window (``ssb_late`` = 1), and ``ssb_peak_time`` is that predicted
time, also when the capture itself starts earlier or later by the beam's move. The donor was therefore seen at t_m =
``ssb_peak_time`` - SSB_PERIOD, or - 2 SSB_PERIOD when ``ssb_late`` is 1 (modulo 2^32, with SSB_PERIOD as it is at
the record's arrival), and everything that the loop's steering added to the timeline after t_m is bookkeeping of the
prediction, not a property of the donor.

The peak offset in samples is O = 274 l + X + 145, with X = 4 ceil(l/14) when ``ssb_rate`` = 0
(7.68 Msps) and X = 2 ceil(l/7) when ``ssb_rate`` = 1 (3.84 Msps). Every record is placed one SSB_PERIOD after its
measured peak, so the boundary for half-frame 0 is T0 = t_m + SSB_PERIOD - 16 O (7.68 Msps) or - 32 O (3.84 Msps),
modulo 2^32. For a capture one period ahead this is ``ssb_peak_time`` - 16 O, for one two periods ahead it lies one
SSB_PERIOD before its predicted peak. A record placed at its predicted peak would put the records of a beam that
changes from captures two periods ahead to captures one period ahead, as a beam that moves across its window start
does, one period apart in frame number but two periods apart in measurement, and the fit would read the beam's move
over the extra period as drift. When SSB_PERIOD is a whole number of frames, the frame error e below does not depend
on the period that T0 is placed after.

At its arrival the record takes the newest log segment whose start s is at or before t_m (t_m - s as a signed 32-bit
value is 0 or more, or the segment has no start). It keeps that segment's c, P_r and R_r, and t_m - t_r. A record
for which no segment qualifies is ignored like one with an SSB index of 8 or more. That takes four corrections
applied between t_m and the record's arrival, which is about one SSB period (two for a late record). SSB_PERIOD must
not be written between a window and the record of a capture that the window predicts, because the record would then
be placed with the new value.

Records wait in eight slots. A record with ``ssb_hf_known`` = 1 is released at once with its
``ssb_half_frame``. A record with ``ssb_hf_known`` = 0 (Lmax 8) waits until a HALF_FRAME write carries its
burst number. Each ``hf_write`` pulse releases every waiting record whose ``ssb_burst`` equals ``hf_burst``, with
half-frame = ``hf_bit``. A record that arrives while all eight slots are in use is dropped. Whenever
``window_number`` changes, every waiting record with (``window_number`` - burst) mod 256 > HF_TIMEOUT is
discarded. Each dropped or discarded record adds one to HF_DISCARDS. With HF_TIMEOUT = 4, a record of burst 10
is discarded when window 15 begins. Released records are processed one at a time, lowest slot first.

Record processing
-----------------

For a released record the loop forms, with F = FRAME_CYCLES, read at each step, and H = floor(F/2):

1. T = T0 - H if the half-frame is 1, else T = T0 (modulo 2^32).
2. d = T - W as a signed 32-bit value, with W and m of the latest wrap at this moment.
3. While d >= F - H, d = d - F and k = k + 1. While d < -H, d = d + F and k = k - 1 (k starts at 0). After
   eight such steps a record still out of range is dropped. A record of a capture two periods ahead arrives about
   one SSB_PERIOD after T, so with an SSB_PERIOD of more than about seven frames it is dropped here.
4. The frame error is e = d, the frame number is n = (m + k) mod 2^16 and the steering-corrected position is
   x = T - Φ(t_m), modulo 2^32, with the segment that the record took at its arrival.

Frame corrections never enter x, because they move the local wraps and not the timeline. The record is written
at the write pointer as [63:32] x, [31:16] n, [15:0] ``ssb_quality``. The pointer wraps at 256, so the oldest
record is replaced, and RECORD_COUNT counts up to 256. FRAME_ERROR takes e. A stored record ends holdover.

Drift fit
---------

After every stored record the loop reads the whole history, newest record first. The newest record gives the
reference (x_r, n_r). For each record, u = (n - n_r) mod 2^16 read as a signed 16-bit value. A record is used
only if -1023 <= u <= 0. Its residual is y = (x - x_r - u F) mod 2^32 read as a signed 32-bit value, and it is
used only if -2^23 <= y < 2^23. Over the N used records the loop sums u, u^2, y and u y exactly.

The fit is the least-squares line y = a + b u, where b is the drift in cycles per frame. With
D = N Σu² - (Σu)² and M = N Σuy - Σu Σy, nothing is updated when N < 4 or D = 0. Otherwise the loop computes,
with integer division rounding down:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Computation
     - Format
   * - q1
     - floor(\|M\| 2^22 / D), saturated at 2^35 - 1
     - 35 bits
   * - s
     - min(floor((q1 + 1) / 2), 2^34 - 1), which is \|b\| rounded half up
     - 34 bits, 21 fraction bits, cycles per frame
   * - q2
     - floor(floor(s 5^9 / 2^11) / F), saturated at 2^35 - 1 (also for F = 0)
     - 35 bits
   * - \|drift\|
     - min(floor((q2 + 1) / 2), 2^23 - 1)
     - 23 bits, ppb
   * - DRIFT
     - \|drift\| with the sign of M
     - 24-bit signed, ppb
   * - OSC_CORR
     - -DRIFT
     - 24-bit signed, ppb

Since 10^9 = 2^9 5^9, this is drift = b 10^9 / F rounded half away from zero, with the slope rounded first.
For example, F = 1,228,800 and b = 1.2288 cycles per frame give s = 2,577,011, q2 = 2000 and DRIFT = 1000.
The first update moves the loop from search to locked. Because x is the measured peak's time on the
free-running oscillator plus a fixed SSB_PERIOD and offset, the fitted drift does not depend on the loop's own
steering, so the oscillator correction neither overshoots nor withdraws once the correction has been applied. A
phase taken at any later time, such as the latest wrap at the record's arrival, adds c times the distance from
t_m to that time. That term steps whenever c changes, and the fit reads the step as drift. In a closed loop at
+1,000,000 ppb with 20,736-cycle frames it drove OSC_CORR to -1,369,043 ppb. The processing and fit take about
60 core cycles per stored record plus about 1,100 cycles, which is about 15 us for a full history at 1.0625 GHz.

Positions have a resolution of one cycle, because the phase is rounded. Peak times are quantized to the sample
spacing (16 or 32 cycles), so this rounding does not limit the fit.

T takes the half-frame and the peak offset at their nominal length on the timeline. On the free-running
oscillator they last (h + o)(1 + drift 10^-9) cycles, where h + o is the distance from the frame boundary to the
peak, so records of different SSB indices or half-frames sit (h + o) drift 10^-9 cycles apart. With a 1 ppm
drift and F = 1,000,000, a record of half-frame 1 sits half a cycle later than one of half-frame 0, and a fit
over a history that changes half-frames can move by a few tens of ppb.

Frame corrections
-----------------

After every processed record, whether or not the fit updated, the loop requests a correction when all of these
hold:

- no correction was pending when the record's processing started, and none is pending now,
- CORR_ENABLE = 1 and the loop is not in holdover,
- the previous correction report has been accepted by ``report_stream``,
- CORR_DEADBAND < \|e\| < F - H.

The request pulses ``corr_request`` with ``corr_frame`` = e and ``corr_osc`` = OSC_CORR after this record's fit,
and loads the correction report (type 3) with the loop state at that moment. A correction is pending from the
request until two local wraps have passed after the handshake completed. The frame timer applies the frame
correction and the oscillator correction at the first of these wraps, and the second one ends the pending
time, so no record measured against the old frame is acted on.

The oscillator correction travels only with a frame correction. Once the applied value matches the drift, the
frame error stops growing and no further requests are made.

Holdover
--------

The loop counts local wraps since the last stored record. In the locked state, the wrap that makes this count
reach HOLDOVER_FRAMES moves the loop to holdover, unless a record is stored in the same cycle. In holdover
OSC_CORR holds its value, no frame corrections are requested and STATUS.LOOP shows 2. The next stored record
returns the loop to locked before its fit and its correction decision.

Rate switch
-----------

T, W and x are clk_dfe cycles, and the peak offset uses the rate of the record's own samples, so a rate switch
moves neither the frame error nor the drift. The wrap phase places every wrap to the cycle.

Reset
-----

The synchronous reset clears the slots, the history pointer and RECORD_COUNT, the steering phase and its log
(back to the one segment with c = 0), the applied oscillator correction, the status values and any pending
correction. It does not clear the history memory, which is read only up to RECORD_COUNT.

A core reset may be held for any time, and the frame timer keeps counting meanwhile. While rst_core_n holds the
core in reset the loop neither stores nor requests anything, and the ring answers RECORD_COUNT reads with status 11.
After the release the loop has no local wrap until the first frame start after the release, and the engine drops
every record that reaches it before the loop has a wrap. So from the release until the first sample marked
``pass_frame_start`` after that frame start RECORD_COUNT reads 0, FRAME_ERROR, DRIFT and OSC_CORR read 0, the loop
stays in search and no correction is requested. This needs the sample input to mark only frame starts that come
after the release, so a frame start that falls inside the reset must not be carried to the first sample after it.
A correction that had reached the frame timer before the reset is still applied there, as the interface
specification states, but the loop does not know of it. For example, with
FRAME_CYCLES = 20,736 and the core released 5,000 cycles into a frame, an SSB resolved 3,000 cycles later gives no
record, and the first record can be stored only after the next frame start, 15,736 cycles after the release.
