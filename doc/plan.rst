#################################
WETZLAR-OTAS design specification
#################################

WETZLAR-OTAS is the over-the-air synchronization receiver of our small-cell baseband SoC. The SoC has no GNSS
receiver, so it takes its radio frame timing and its reference frequency from a donor gNB that it can hear. The block
listens to the donor's SSBs on four receive antennas, finds the cell and the beam, and measures where the donor's
radio frame starts against our own frame timer and how fast our oscillator drifts. It sends frame and oscillator
corrections to the SoC's timing unit, and when the donor is lost it keeps extrapolating the drift it has learned
(holdover).

The block is one flat level, ``wetzlar_otas``, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with 14 SRAM macros and
about 113,000 cells at synthesis. The requirements give about 50,000 cells as an estimate, and we planned the units to
that figure. The first synthesis corrected the planned size to 112,928 cells at FREQ_OFFSETS = 3, the value nearest
the estimate, because the peak tracker, the beam sequencer, the timing loop and the report stream keep their tables
and FIFOs in flip-flops (section Units has the table per unit). The corrected size is the plan from then on, and
the design is neither padded nor cut to meet the estimate.

We keep the block flat because a partition boundary would cut the two paths that matter most, the delay-line fan-out to
the twelve correlator lanes and the core clock tree behind the clock generator. Sign-off has one configuration for
the block, and the rules for hierarchies (a shared IR budget, flat timing across levels, partition port budgets) do
not arise.

What is seen at the ports and registers is specified in the WETZLAR-OTAS interface specification, and the SoC's side
of clocks, power and resets in the WETZLAR-OTAS integration notes.

============
Architecture
============

How samples flow
================

The DFE delivers one sample of four antennas every 16 clk_dfe cycles at 7.68 Msps (30 kHz SSB) or every 32 cycles at
3.84 Msps (15 kHz SSB). The ingress registers the sample, measures its spacing from the previous one, marks the first
sample after each wrap of the frame timer together with the frame counter's value at that sample (the wrap phase),
and passes the sample into the core through an 8-entry FIFO.

In the core the correlator pops one sample per pass of exactly 128 cycles and advances the timeline by the sample's
spacing, so a sample's time is always counted in clk_dfe cycles. It correlates the newest 128 samples of each antenna
against the PSS of the three NID2 values at each of FREQ_OFFSETS frequency offsets. The peak tracker keeps up to eight
peaks per NID2 over a search window of one SSB period (20 ms by default). At each window end the beam sequencer takes
the NID2 with the strongest peak, treats its peaks as beams, predicts where each will appear one SSB period later and
schedules a capture of 1,280 samples around each. Every capture carries the power of the strongest peak of that NID2
in the window that scheduled it, which becomes the power word of the SSB report. The FFT engine derotates and
transforms the captured symbols, finds NID1 from the SSS and the SSB index (and, for Lmax 4, the half frame) from the
PBCH DMRS, and reports the result to the DSP. The same result is a record for the timing loop. The loop turns the
peak's position into the donor's frame boundary, compares it with our local frame, fits the oscillator drift over its
history and requests corrections, which the frame timer applies at its next wrap.

An example shows the numbers. A donor using case C at 30 kHz sends SSB index 1, whose first symbol is symbol 8 of the
half frame. Symbol 8 starts 274 x 8 + 4 = 2,196 samples after the half frame (one long cyclic prefix of 22 samples
precedes it), its useful part starts 18 samples later, and the correlator peaks on the last of the 128 PSS samples, so
the peak lies (2,196 + 18 + 127) x 16 = 37,456 clk_dfe cycles after the start of the half frame. If the peak sample's
time is P and the DMRS says the second half frame, the donor's frame started at P - 37,456 - 614,400 on the timeline.

Units
=====

.. list-table:: Units, clocks and sizes
   :header-rows: 1
   :widths: 18 13 43 13 13

   * - Unit (module)
     - Clock
     - Function
     - Cells, plan
     - Cells, first synthesis
   * - ``clock_gen``
     - clk_pll, clk_scan
     - divide-by-2, glitch-free rate mux with the scan leg, scan muxes for clk_dfe and clk_ring, own reset
       synchronizer, clk_core_out driver
     - 100
     - 51, reset synchronizers included
   * - ``reset_sync`` (one per domain, one in the generator)
     - each domain
     - asynchronous assertion, synchronized release, two plain flops behind
     - 20 each
     - in ``clock_gen``
   * - ``sample_ingress``
     - clk_dfe to clk_core
     - input register, spacing and wrap phase, 8-entry Gray-pointer FIFO of 76-bit words
     - 1,500
     - 3,959
   * - ``frame_timer``
     - clk_dfe
     - 10 ms frame counter, correction apply, timing output registers
     - 600
     - 2,255 with its two crossings
   * - ``pss_correlator`` with ``pss_lane``, ``pss_replica_rom``, ``peak_tracker``
     - clk_core
     - delay line, replica ROM, 12 lanes of FREQ_OFFSETS complex MACs, power and antenna combining, peak tables
     - 30,000
     - 48,559, of which 10,624 in ``peak_tracker``
   * - ``beam_sequencer``
     - clk_core
     - beam table, capture schedule
     - 1,000
     - 10,208
   * - ``ssb_capture``
     - clk_core
     - two windows of five 256x64 macros, write and read control
     - 1,500
     - 3,396
   * - ``ssb_fft`` with its detectors
     - clk_core
     - derotation, 256-point radix-2 FFT in place, SSS (NID1) and PBCH DMRS (SSB index, half frame) detectors
     - 7,000
     - 19,173
   * - ``timing_loop``
     - clk_core
     - history, least-squares drift fit, holdover, Lmax 8 half-frame queue, correction requests
     - 4,000
     - 15,318
   * - ``report_stream``
     - clk_core
     - report formatter, 16-entry FIFO, skid buffer at the port
     - 1,500
     - 6,271
   * - ``ring_node``, ``register_file``
     - clk_ring, clk_core
     - ring protocol, access handshake, configuration and status registers
     - 2,500
     - 3,572
   * - total
     -
     -
     - 50,000
     - 112,928

The correlator dominates. Its size is set by FREQ_OFFSETS (odd, 3 to 7), which is 3, so the offsets are -15, 0 and +15
kHz in both rates and index 0 is always -15 kHz. We fixed the value after the first synthesis. One step moves about
11,300 cells (one complex MAC in each of the twelve lanes, and the replica ROM) rather than the 5,500 we had planned,
and the block came to 135,478 cells at 5 and 112,928 at 3. The first-synthesis run record (runs/first_synthesis.rst)
has the counts per unit. A donor halfway between two grid points (7.5 kHz) loses about 0.2 dB of correlation at 7.68
Msps and 0.9 dB at 3.84 Msps, and the FFT's derotation still removes the coarse offset that the correlator reports.

Even at 3 offsets the block is about 2.3 times the 50,000 cells of the first estimate, so the last column is the
planned size from the first synthesis on. The lanes match their estimate per MAC, but the peak tracker, the beam
sequencer, the timing loop and the report stream hold their tables and FIFOs in flip-flops with an enable mux per
bit, and each of them is several times its estimate. Moving those tables and the report FIFO into a register-file
macro would bring the count closer to the estimate. It has not been tried, because it changes the macro count that
the floorplan is built on.

The ingress measures ``spacing``, the clk_dfe cycles since the previous accepted sample (6 bits, saturating at 63, and
63 for the first sample after a reset). The first sample at or after each frame-counter wrap carries
``frame_start`` and its ``wrap_phase``, the counter's value at that sample (5 bits, saturating at 31). When that
sample is dropped, the mark moves to the next sample that is written, with its own wrap phase. The FIFO word is
{spacing, wrap_phase, frame_start, data} (76 bits). A sample that finds the FIFO full is dropped and counted, and
samples that arrive while either side of the crossing is in reset are dropped without being counted.

The correlator keeps the 32-bit timeline. It adds the popped sample's spacing to it, and the result is the sample's
time (``pass_time``). At cycle 0 of the pass it broadcasts the sample with its time, frame-start flag, wrap phase and
spacing to the capture unit and the timing loop. A sample is taken to be at 7.68 Msps when its spacing is below 24 and
at 3.84 Msps otherwise. That rate selects the replica table, independently of the rate of clk_core.

Each lane (one NID2, one antenna) holds FREQ_OFFSETS complex MACs. The accumulator for offset f is the sum over the
128 taps of x[n-k] times the conjugate of c(n2, f, k), where c is the 4-bit I/Q quantization of the PSS sample
p[127-k] rotated by the offset at the sample's rate. The replica is the first 128 useful samples of the time-domain
PSS at N = 256, which serves both rates because the FFT size stays at 256 when the subcarrier spacing halves. The ROM
is generated by a script that also writes the same table for the reference model. After each pass the accumulators
are shifted right by ACC_SHIFT, saturated to 16 bits and squared, the four antennas are summed, and the best offset of
each NID2 goes to the peak tracker during the next pass. ACC_SHIFT is 3, and the replica has one scale for every
table, which puts the largest sample magnitude of the three NID2 at 7, with I and Q rounded half up and kept in the
range -7 to 7.

The peak tracker makes a sample's best power of a NID2 a candidate when it exceeds PEAK_THRESHOLD and is the largest
value of that NID2 within 64 samples either side (strictly larger than the earlier ones, at least as large as the
later ones). A candidate enters the NID2's table of eight entries. When an entry lies within 512 samples (512 x
spacing cycles on the timeline) only the stronger of the two stays, and in a full table a candidate replaces the
weakest entry if it is stronger. An entry holds the peak sample's time, its power and its offset index. A window lasts
SSB_PERIOD clk_dfe cycles of the timeline from the first sample after CONTROL.ENABLE rises. At each window end the
tables are emitted one entry per cycle and cleared. Windows are numbered from 0 after ENABLE rises (the burst number,
8 bits).

The tracker keeps the 64-sample rule with a queue of four earlier values per NID2, non-increasing from the front,
which holds the values that can still bound a new one. A value enters only when it exceeds the threshold and a place
is free. This matches the exact rule unless more than four falling values above the threshold lie within 64 samples.
Then a value is left out of the queue, and a later sample can pass as a left-side maximum although the value left out
was larger. We accept this as a known approximation.

The beam sequencer takes the NID2 with the strongest entry and its entries (up to eight beams) as the beam table. It
predicts each beam's next peak at time + SSB_PERIOD and starts a capture at the predicted peak minus (127 + 8) x
spacing, because the PSS useful part begins 127 samples before the peak and we keep 8 samples of guard. A window's
tables come out 65 samples after its end, once the tracker has confirmed its last peaks, so for a beam less than
about 200 samples into its window that start has passed before the table that schedules it exists. Such a beam is
predicted at time + 2 x SSB_PERIOD instead and served after the table's other beams, so a beam kept in a window's
table is captured wherever it lies in the window. The next table takes the same beam two periods ahead too, since
its SSB one period ahead is the one already captured, so a beam whose position moves by a sample around the boundary
is captured once in every window. From the beam's second capture two periods ahead on, that capture starts earlier
or later by the beam's move measured between the latest tables, over two periods once three tables have held it, so
it lies on its SSB as closely as a capture one period ahead, and only the first capture two periods ahead of a beam
lies off by twice the move. A capture two periods ahead is skipped when it would take the SSB of the table's
last capture one period ahead, as happens when a beam moves earlier across its window start and appears at both
ends of one window. A capture holds 1,280 samples. The two buffers alternate. A beam is skipped in a
window when no buffer is free at its start or when it overlaps the previous capture, and skipped beams are served
first in later windows. Overlap does occur, for example in case B, where the SSBs of index 0 and 1 start 4 symbols
(1,096 samples) apart, closer than one capture. It also occurs between a beam captured two periods ahead and a
later beam of the same table captured one period ahead, when the first lies early in its window and the second at
the end, as index 1 and the next burst's index 0 do when index 0 lies about 2,700 samples into a window of 3,780.
There the starved one of the two is served, so the two take turns as a fresh table's pair does.

The capture unit writes sample j of a window (0 to 1,279) into macro j/256 at address j mod 256. It starts with the
first broadcast sample whose time is at or after the capture time, and a buffer stays busy until the FFT releases it.
Read data for the FFT is registered at the window, three cycles after the request, before it crosses the elbow of the
floorplan.

The FFT engine takes symbol s of the SSB (0 PSS, 1 PBCH, 2 SSS, 3 PBCH) from window sample 8 + 274s, so the FFT window
begins exactly at the useful part when the peak estimate is right and the cyclic prefix absorbs an early error. It
first derotates by the correlator's best offset at the capture's rate, then runs the 256-point radix-2 transform of
the four antennas in place in the working store with one pipelined complex 16x16 multiplier. Subcarrier k of the SSB
(0 to 239) is bin (k - 120) mod 256. The SSS (k = 56 to 182) and DMRS bins are rounded to 8-bit I/Q and stored two
bins per word in the bins store (136 words). The SSS detector scores every NID1 (0 to 335) non-coherently over groups
of 8 bins, and the DMRS detector scores the eight i_bar hypotheses over groups of 4 resource elements (TS 38.211
7.4.2.3 and 7.4.1.4.1). For Lmax 4, i_bar = i_SSB + 4 x n_hf gives both the index and the half frame. For Lmax 8,
i_bar is the index, the half frame is unknown, and the PBCH resource elements (576 of them) go to the DSP, which
decodes the payload and writes the half-frame bit back over the ring.

The transform takes about 5,100 cycles per symbol, about 20,400 for four, and the detectors add their own passes over
the bins store. The budget for a whole SSB is the time in which the other buffer can fill, 1,280 samples, which
is 1,280 x 138.35 = 177,000 core cycles in either mode because clk_core scales with the sample rate.

The timing loop and the frame timer are described in their own section below. The report stream formats the SSB,
PBCH and correction reports (their words are in the interface specification), keeps them whole in a 16-entry FIFO and
drives the port from a skid buffer, so that report_ready reaches only the skid buffer's control. The ring node
forwards every byte after exactly 20 clk_ring cycles and makes the accesses addressed to it through a handshake into
the register file.

Pipeline and sample schedule
============================

The sample rate divides clk_core the same way in both modes::

    1062.5 MHz / 7.68 Msps  =  531.25 MHz / 3.84 Msps  =  138.35 core cycles per sample

so 138 whole cycles are available per sample, a pass uses 128, and 10 are spare. The spare cycles are not scheduled
work. A pass starts when a sample is waiting at the end of the previous pass and otherwise waits for one, so in steady
state the correlator idles about 10 cycles per sample and the FIFO absorbs the phase between clk_dfe and clk_core. In
clk_dfe terms a pass lasts 14.8 clk_dfe cycles against the 16 between samples at 7.68 Msps (29.6 against 32 at 3.84
Msps).

.. list-table:: One pass of the correlator
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Correlator
     - Other units in the same cycles
   * - before 0
     - smp_pop takes the FIFO head into the correlator's sample register, and its spacing is added to the timeline
     -
   * - 0
     - broadcast the sample with its time, write it into the delay-line slot of the oldest sample, use it for tap 0
       from the sample register
     - capture writes the broadcast sample if a window is open, timing loop sees frame_start and wrap_phase
   * - 1 to 127
     - read tap k (the sample k older) from the delay line, one per cycle
     - power, antenna sum and best offset of the previous sample, peak-table update
   * - after 127
     - next pass at once if a sample was popped in cycle 127, else idle (about 10 cycles on average)
     - accumulators hand over to the holding registers as the last tap drains

smp_pop is asserted in cycle 127 of the previous pass when a sample waits, or else in the first idle cycle in which
the FIFO head holds one. Each tap runs through the same lane pipeline, and a pass's first tap enters the accumulators
in the cycle after the previous pass's last tap, so passes follow each other without a bubble.

.. list-table:: Lane pipeline for one tap
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - delay-line address and replica ROM address for tap k
   * - 2
     - macro read data registered at the macro (every SRAM read is registered before any logic), ROM word registered
   * - 3
     - copy of the sample registered in each lane, so that no net drives all twelve lanes
   * - 4
     - 8-bit by 4-bit complex products registered
   * - 5
     - accumulators add (one 24-bit add closes in the cycle), at tap 0 they load instead and hand the old sums on

The power of sample n is computed during the pass of sample n + 1, and the tracker confirms a peak 64 samples later,
when it knows that no later sample in the window beats it.

Timing loop and frame timer
===========================

The frame timer counts clk_dfe cycles from 0 to FRAME_CYCLES - 1 (1,228,800, 10 ms). The wrap is the cycle in which
the counter goes to 0, and timing_frame_start is registered from it, so the pulse leaves one clk_dfe cycle after the
wrap, within the three-cycle limit that the timing unit compensates. A correction received from the loop is applied
at the next wrap. The frame that starts there lasts FRAME_CYCLES + corr cycles, so a positive correction moves our
frame later. The timing outputs show the correction and timing_corr_valid pulses with the timing_frame_start of that
frame. A new FRAME_CYCLES value, by contrast, ends the frame under way. That frame ends at the new length plus the
correction applied at its start, or, if the counter is already past that point, in the first cycle in which the frame
timer uses the new length (interface specification, section Timing outputs).

The loop works on records. From each broadcast sample with frame_start it knows a local wrap at W = pass_time -
wrap_phase on the timeline. For each SSB result it finds the symbol l(i) of the SSB index from the pattern, the
expected peak offset (S(l) + 18 + 127) x spacing from the start of the half frame, and the donor's frame boundary
T = peak_time - offset - half_frame x FRAME_CYCLES / 2. The frame error e is T - W wrapped into
[-FRAME_CYCLES/2, FRAME_CYCLES/2).

.. list-table:: SSB symbol positions
   :header-rows: 1
   :widths: 22 78

   * - Pattern
     - First symbol l(i) of SSB index i
   * - case A, case C
     - l = 2 + 6 x (i mod 2) + 14 x (i div 2)
   * - case B
     - l = {4, 8, 16, 20}[i mod 4] + 28 x (i div 4)

S(l) = 274 l + 4 ceil(l/14) at 7.68 Msps (a long cyclic prefix of 22 at every 14th symbol) and S(l) = 274 l +
2 ceil(l/7) at 3.84 Msps (20 at every 7th). The rate is the rate of the SSB's own samples.

Each record stores the steering-corrected position x = T + phi, the frame number and the quality in the 256-record
history. The fit is the least-squares slope of x against the nominal frame grid over the stored records (at least
four), which gives the drift of the free-running oscillator in ppb. The oscillator correction is absolute,
osc_corr = -drift. When the magnitude of e exceeds CORR_DEADBAND and no correction is pending, the loop requests
corr = e together with the current osc_corr and gives a correction report. It then leaves e alone until two local
wraps have passed after the frame timer has taken the correction. The loop is in search until its first fit and
locked afterwards. When HOLDOVER_FRAMES local wraps pass without a record it enters holdover, holds osc_corr, makes
no frame corrections, and leaves holdover with the next record.

Four rules keep the history consistent. Each of them answers a failing case of the design review (DR-14 to DR-17).

* The fit removes the loop's own oscillator steering. The oscillator that the loop steers also clocks clk_dfe, so
  the timeline runs at the steered rate. phi is the phase that our steering has added, taken with the opposite sign
  (the integral of -osc_corr x 10^-9 over the timeline, each correction counted from the wrap at which it takes
  effect). Each record takes phi at the time its peak was measured, which is its report's peak time minus SSB_PERIOD
  (minus two for a capture two periods ahead, which the beam sequencer marks and the capture carries), so that x is
  on the free-running oscillator's time. The record itself is placed one SSB_PERIOD after that time for every
  capture, so the records of a beam whose captures change between one and two periods ahead stay on one scale.
  Steering added after that time only moves the capture that the beam sequencer predicted, not the donor, and a
  phase taken later, at the record's arrival or its last wrap, steps with every change of osc_corr and is read as
  drift. For example, -100 ppb held for one frame of 1,228,800 cycles adds +0.123 cycles to phi. Without phi the fit
  sees the steered rate, finds almost no drift once the steering works, and the absolute correction withdraws the
  steering. Frame corrections are not subtracted from positions, because they move only the frame timer and never
  the timeline.
* The SSB pattern is configured, not detected. CONTROL.PATTERN (case A, B or C) is read wherever an SSB index is
  turned into a symbol position, in the timing loop and in the reference model. The beam sequencer needs no pattern,
  because it predicts each beam from that beam's own peak one or two SSB periods earlier. At 30 kHz the PSS, SSS and
  DMRS cannot tell case B from case C, and reading one as the other puts SSB index 0 at symbol 2 instead of 4, a
  frame error of two symbols (8,768 clk_dfe cycles).
* Lmax 8 records wait for the half-frame bit in a queue of eight. The HALF_FRAME write carries the burst number, and
  it resolves only the waiting records of that burst. A record still waiting when window burst + HF_TIMEOUT ends is
  discarded and counted in HF_DISCARDS, so a missing write never blocks later records. The outcomes of writes that
  meet the queue's own events are given in the interface specification (sections Register map and Requests that
  meet).
* Positions are kept in clk_dfe cycles in both rates. The timeline advances by each sample's own measured spacing, so
  a rate switch changes nothing in the units of the history and the fit never mixes time units.

Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 18 20 8 16 14 24

   * - Group
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - delay line
     - fakeram7_128x64
     - 1
     - 16.72 x 21.60
     - 361
     - 128 samples of four antennas
   * - capture
     - fakeram_256x64
     - 10
     - 16.72 x 42.00
     - 7,022
     - two windows of five, ping-pong
   * - FFT store, bins
     - fakeram_256x128
     - 2
     - 16.72 x 84.00
     - 2,809
     - working store (four antennas of 32-bit complex), SSS and DMRS bins
   * - history
     - fakeram_256x64
     - 1
     - 16.72 x 42.00
     - 702
     - 256 timing, frequency and quality records

The macro area is 361.2 + 11 x 702.2 + 2 x 1,404.5 = 10,895 um2. All macros are single-port, with their signal and
clock pins on the west edge on M4 and supply pins on M4 across the macro. Their Liberty is typical-only, so a 10%
derate applies to them and figures that rest on them are estimates. The read access is 218 ps. Each macro sits
behind a wrapper (``sram_128x64``, ``sram_256x64``, ``sram_256x128``) with a behavioural model, because the kit has no
model for the 128x64. Read data appears after the rising edge that follows a read and is registered in the requesting
unit before any logic.

Clocking
========

.. list-table:: SDC clocks per mode
   :header-rows: 1
   :widths: 14 30 16 16 24

   * - Clock
     - Source
     - n30 (ns)
     - n15 (ns)
     - shift
   * - clk_pll
     - port clk_pll
     - 0.941176
     - 0.941176
     - not defined
   * - clk_div2
     - generated, divide-by-2 of clk_pll, at the n15 leg's gate
     - 1.882353
     - 1.882353
     - held
   * - clk_core
     - generated at the rate mux output
     - from clk_pll
     - from clk_div2
     - from clk_scan, 10
   * - clk_dfe
     - port clk_dfe, in shift generated at its scan mux
     - 8.138021
     - 8.138021
     - from clk_scan, 10
   * - clk_ring
     - port clk_ring, in shift generated at its scan mux
     - 20
     - 20
     - from clk_scan, 10
   * - clk_scan
     - port clk_scan
     -
     -
     - 10

Setup uncertainty is 3% of each clock's period and hold uncertainty 8 ps. Derates are 5% on cells and nets and 10% on
the macros. The corners are the kit's SS, TT and FF. The n30 and n15 SDCs select the leg by case analysis on the
mux's enable pins, and the shift SDC puts a generated clock with the original name at each scan-mux output
(clk_core, clk_dfe, clk_ring), so each tree is judged as its own domain.

The generator is built from kit SLVT cells instantiated by name::

    clk_pll --+-------------------------- NAND3 (en30, functional) --+
              |                                                      |
              +-- DFF, QN fed back to D - NAND3 (en15, functional) --+-- NAND3 --> clk_core tree
                                                                     |
    clk_scan ---------------------------- NAND2 (scan_mode) ---------+

The divider's QN drives the n15 leg directly, and clk_div2 is defined on that leg's gate. The mux is made of
inverting stages (NAND into NAND), and the scan leg is folded into the output gate, so every path from a source to
clk_core has exactly two gates. CONTROL.RATE is synchronized onto clk_pll. Each functional leg has an arm flop on the
rising clk_pll edge, which waits until the other leg's enable has dropped, and an enable flop on the falling edge, so
an enable changes only while its leg's clock is low. The n15 enable loads only inside a low phase of the divider. The
output therefore stays low between the two legs and no phase is cut short. The divider and the enables are held in
shift and kept out of the scan chains. clk_dfe and clk_ring each pass a NAND-NAND scan mux at their roots.

The generator has its own reset synchronizer on the free-running clk_pll, released before clk_core's. Reset requests
the n30 leg through the same break-before-make path and holds the divider with QN low, which can only lengthen a
clk_div2 phase. No enable is ever cleared asynchronously, so clk_core keeps running through a core reset and the
core's own synchronizer can release. rate_active is the n15 enable synchronized into clk_core and appears as
STATUS.RATE_ACTIVE. clk_core_out is driven from the clk_core tree at the top edge.

The insertion target counts from the clk_pll pin, through divider and mux, to every clk_core sink. In n15 the
generator costs about 140 ps at SS (the divider's clock-to-QN and two NAND3 stages, all SLVT), and in n30 about half
of that. Of the 420 ps this leaves about 280 ps, and with the few picoseconds of wire from the pin at the inner corner
the tree itself gets about 275 ps. The clock buffers and clock gates are SLVT for the same reason. clk_dfe gets 350 ps
from its pin through its scan mux. Skew is held to 80 ps in each domain and mode over every sink, the SRAM clock pins
included. Insertion and skew are reported at the clock-tree stage in every mode, so that a miss shows before routing.

A clk_pll half period is 941.176 / 2 = 470.59 ps, and the specification allows no phase shorter than 470 ps at the mux
output. The n30 path therefore has only 0.59 ps for all duty-cycle distortion, that of clk_pll included. One AND2
stage at SS would take 2.4 ps, so the n30 path uses two matched inverting stages (NAND3, entered on the same pin, with
equal loads), whose rise and fall delays cancel to first order. The rate-switch simulation reads the phases at the mux
output pin with layout delays at the slow and fast corners, and the integration notes state the duty cycle that
clk_pll must arrive with.

The divided clock follows the usual convention for a controller that runs one sequencer at two clock ratios
(HyperRAM controller with 2:1 and 4:1 clock ratios, sections HyperRAMPHY, Clk Gen and HyperRAM, Parameters). The
schedule is written in cycles of the clock that the logic runs on, and only the clock is chosen by the ratio, so the
128-cycle pass is the same in both modes.

Resets and crossings
====================

Every domain has its own active-low reset input. Each ``reset_sync`` has two flops with asynchronous clear followed by
two plain flops, and the output of the plain pair is the domain's synchronous reset. Assertion reaches the domain at
the second clock edge after the input falls and release at the fourth edge after it rises. All other registers use
the synchronized reset synchronously, because the kit's scan flops have no asynchronous reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 18 66

   * - Input
     - Synchronized on
     - Covers
   * - rst_core_n
     - clk_core, and clk_pll for the generator
     - correlator, peak tracker, sequencer, capture, FFT, timing loop, report stream, register file, core halves of
       every crossing
   * - rst_dfe_n
     - clk_dfe
     - ingress write side, frame timer, clk_dfe halves of the crossings
   * - rst_ring_n
     - clk_ring
     - ring node, clk_ring half of the access crossing

The two plain flops are there because of DR-18. A reset that is asserted asynchronously straight into synchronous
resets arrives at an arbitrary point of a cycle, so some flops of a crossing take it at one edge and others at the
next. A toggle could then be reset while its held data still changes, and the partner would take a corrupted
correction. Behind the plain pair the assertion is an ordinary synchronous signal that timing analysis covers, so
every flop of a domain sees it at the same edge and a lone reset gives either the whole transfer or none of it.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 22 56

   * - Crossing
     - Direction
     - Scheme
   * - samples
     - clk_dfe to clk_core
     - 8-entry FIFO of 76-bit words in flops, Gray pointers through ``sync_2ff``
   * - corrections
     - clk_core to clk_dfe
     - ``toggle_handshake`` with held data (frame correction and oscillator correction)
   * - FRAME_CYCLES
     - clk_core to clk_dfe
     - ``toggle_handshake`` with held data, sent after each write and after each reset of the crossing
   * - ring accesses
     - clk_ring to clk_core and back
     - ``toggle_handshake`` with held address and data, acknowledged with the read data
   * - drop count
     - clk_dfe to clk_core
     - counted on the clk_dfe side, the total sent through a ``toggle_handshake`` after each drop and after each reset
       of the link
   * - rate select
     - clk_core to clk_pll
     - ``sync_2ff`` onto clk_pll, then the legs' arm and enable flops inside the generator
   * - rate_active
     - generator to clk_core
     - ``sync_2ff``
   * - resets
     - pin to each domain, and each domain to its partners
     - ``reset_sync``, and ``sync_2ff`` for a domain's reset into its partner

A crossing is reset as a unit. A domain's synchronized reset is synchronized into each partner domain and resets both
halves of every crossing between them, and the sender resumes only after the partner's reset-done has crossed back.
This follows the gearbox and asynchronous FIFO of FPGA clock and reset generators with gearboxes (the gearbox and
FIFO constructors, where either domain's reset drives a reset synchronizer in both domains). Without it a lone
``rst_dfe_n`` with both pointers at 5 made the read side replay entries 5 to 7, and a lone reset after an odd number
of toggles repeated the last correction (DR-2).

What each reset alone does to the ports and to traffic in flight is specified in the interface specification
(section Resets). In short, a core reset keeps clk_core running at the n30 rate, clears every core unit and the
FIFO, refuses ring accesses with status 11 and leaves the timing outputs alone. A DFE reset restarts the frame timer
and clears the FIFO but leaves the core's state. A ring reset loses the frames on the ring and nothing else. A
correction, a sample or a ring access in flight is either delivered whole or not at all.

Modes and the rate switch
=========================

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 22 24 42

   * - Mode
     - clk_core
     - Samples
     - Use
   * - n30
     - clk_pll, 1062.5 MHz
     - 7.68 Msps, 30 kHz SSB
     - donors at 30 kHz
   * - n15
     - clk_pll / 2, 531.25 MHz
     - 3.84 Msps, 15 kHz SSB
     - donors at 15 kHz, same schedule at half the clock power
   * - shift
     - clk_scan, 100 MHz
     - none
     - scan shift, every register on clk_scan through the clock muxes

All three modes are signed off on the one layout. The block never configures the sample rate. The ingress measures
each sample's spacing and the correlator picks the replica table from it, so during a switch every sample is scored
with the table of its own rate.

n15 at 7.68 Msps is the one illegal combination. It leaves 69 core cycles per sample against a 128-cycle pass, and
the FIFO overflows within about 17 samples (DR-19). The switch order keeps the clock fast enough at every moment.

* When slowing down, the DFE goes to 3.84 Msps first, then CONTROL.RATE is written to 1, and then STATUS.RATE_ACTIVE
  reads 1.
* When speeding up, CONTROL.RATE is written to 0, software waits until STATUS.RATE_ACTIVE reads 0, and only then the
  DFE goes to 7.68 Msps.

RATE_ACTIVE confirms that the n15 leg actually drives clk_core. The frame timer counts clk_dfe cycles, so the switch
cannot disturb it, and the timeline counts clk_dfe cycles as well, so the history keeps its units.

.. include:: units/ssb_fft.rst

=============================================
Beam sequencer, timing loop and report stream
=============================================

.. include:: units/beam_sequencer.rst

.. include:: units/timing_loop.rst

.. include:: units/report_stream.rst

==============
Implementation
==============

Floorplan
=========

The outline is an L, a bounding box of aspect 1.6 with its lower-right quarter notched out for the DFE's decimator.
We count utilization as standard-cell plus macro area over the L-shaped core area, as ``initialize_floorplan`` does,
and aim at 53%. The floorplan script derives the outline from the synthesized netlist, counting every flop as its
scan twin because the scan stage swaps them before placement. For run r1::

    cells   15,164 um2 synthesized, after the scan-flop swap      16,645 um2
    macros                                                      10,895 um2
    L       (16,645 + 10,895) / 0.53                          = 51,962 um2
    box     51,962 / 0.75                                     = 69,283 um2
    sides   sqrt(1.6 x 69,283) = 333.0 um,  333.0 / 1.6       = 208.1 um

The script keeps the die's box at 1.6 around a 1.08 um core margin and rounds each half of the core up to the site and
row grid, which gives a core of 333.072 x 208.440 um and a die of 335.232 x 210.600 um (aspect 1.59). The notch is
166.536 x 104.22 um in the lower right, each of the three quadrants has the same size, and the L holds 52,069 um2 of
core. Utilization is then 52.9% at the floorplan stage after the scan swap and 53.2% after placement repair. The die
and core are drawn as the L polygon, and every stage so far, through detailed placement, takes it as it is.

This outline was frozen with the RTL, and the floorplan script now takes the die from its settings
(``die_size_x`` and ``die_size_y``) instead of deriving it again, so the edges, the notch and the pin positions that
the SoC floorplan counts on stay where they are. The RTL fixes made after the freeze for failing tests (the storage
rule, the steering phase at the peak and the ingress reset) add 448 um2 of cells, so the same L started at 54.26%
for RTL 24fb7b7 with the synthesized netlist as it came. That netlist held 8,878 buffers that ABC puts on nets for
a load it guesses (649 um2); the timing-driven global placement took most of them out again (2,155 BUFx2 were left
after placement on r7). The floorplan script now removes them before it counts the cells, so that the start is
the logic alone and placement's repair buffers each net for the load it sees. The same L then starts at 53.01%
after the scan swap, within the 53% target.

The beam sequencer's and timing loop's mends after that (pending beams, records placed one period after their
measured peak) took the same L to 53.56% after the scan swap, over the half point that the target allows. The
die, the notch and the pins stay where they are, and the core's outer edges moved out instead. The core margin is
0.81 um on the four outer edges, one row and five sites closer to the die edge than before, while the notch's edges
and every pin stay pin_margin (1.08 um) from the core's inner corner and the frozen core edges, as drawn at the
freeze. Each half of the core is then 166.806 x 104.49 um, the L holds 52,288 um2 of core, and the same netlist
starts at 53.33%. The macros move with the core's edges by 0.27 um.

.. list-table:: Regions (die coordinates, area placed in r1 with tap cells)
   :header-rows: 1
   :widths: 16 20 42 12 10

   * - Region
     - Extent (um)
     - Contents
     - Area used (um2)
     - Local use
   * - lower-left arm (SW)
     - x 0 to 168.7, y 0 to 104.2
     - ingress by the sample pins, the correlator lanes around the delay line, capture window 1 as a row of five
       macros on the bottom edge
     - 9,164
     - 53%
   * - elbow (NW)
     - x 0 to 168.7, y 104.2 to 210.6
     - FFT engine and detectors with the two 256x128 stores upright at the left edge, peak tracker, beam sequencer,
       ring node
     - 9,128
     - 53%
   * - upper-right arm (NE)
     - x 168.7 to 335.2, y 104.2 to 210.6
     - capture window 0 and the history as a row of six macros on the notch's horizontal edge, timing loop,
       register file, report stream and frame timer under the top-edge pins
     - 9,591
     - 55%
   * - inner corner
     - near (168.7, 104.2)
     - clock generator, with clk_pll and clk_scan beside it on the notch's horizontal edge
     - (in NE)
     -

The macros are placed by query and fixed, and the logic is left to the timing-driven placer, so the contents above
are where r1 put the units. The inner corner lies about 34 um from the centroid of the L (140, 123), so clk_core's
root stays near the middle of its sinks.

.. list-table:: Macro placement (lower-left corners)
   :header-rows: 1
   :widths: 26 20 54

   * - Macros
     - Orientation
     - Position (um)
   * - capture window 1, five 256x64
     - MY, R0, MY, R0, MY
     - a row at the bottom of the SW arm, x 0.81 to 100.4, y 0.816
   * - capture window 0 and the history, six 256x64
     - MY, R0, MY, R0, MY, R0
     - a row on the notch's horizontal edge in the NE arm, x 210.1 to 334.4, y 105.3, flush right
   * - FFT store and bins store, two 256x128
     - MY, MY
     - upright at the left edge of the elbow, x 0.81 and 25.5, y 115.58
   * - delay line, 128x64
     - R0
     - (75.87, 63.22) in the SW arm, between the window 1 row and the elbow

Every macro has its signal and clock pins on M4 on its west edge, which MY turns to the east. In the rows the
neighbours pair up mirrored, MY then R0, so that the pins of both face one 8 um channel that leads to the logic, and
the backs of the pairs abut.
The two stores are both MY, each with its own 8 um channel on the east side. Macros carry a 2 um hard halo, and the
pin channels are soft blockages. The window 1 row is 99.6 um long and leaves the rest of the SW arm to the lanes and
the ingress. The NE row starts at x 210.1, which keeps the inner corner clear for the clock generator and its two
pins. The stores are 84 um tall in a 104.2 um elbow, and the ring pins sit below them on the left edge. Capture read
data is registered at each window before it crosses to the FFT. At the clock-tree stage the macro clock pins are to
be left off the tree builder's nets and joined afterwards to the nearest leaf buffer of the register tree, so that
they fall within the 80 ps skew (DR-10).

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 30 54 16

   * - Edge
     - Pins
     - Count
   * - notch, vertical edge
     - sample_data, sample_valid, clk_dfe (y 2 to 103)
     - 66
   * - top, over the elbow
     - timing_frame_start, timing_frame_corr, timing_osc_corr, timing_corr_valid (x 52 to 164)
     - 58
   * - top, over NE
     - report_data, report_valid, report_ready, clk_core_out (x 172 to 330)
     - 67
   * - left, between the window 1 row and the stores
     - ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, clk_ring, rst_core_n, rst_dfe_n, rst_ring_n,
       scan_mode, scan_en, scan_in, scan_out (y 46 to 112)
     - 56
   * - notch, horizontal edge at the inner corner
     - clk_pll, clk_scan
     - 2

Pins are on M4 on the vertical edges and on M5 on the horizontal ones. The densest span is the left edge, 56 pins
over 66 um, a pitch of about 1.2 um.

Power grid and IR
=================

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 16 40 14 18

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - horizontal
     - rails on every row
     - 0.018
     - 0.54 (pair)
   * - M5
     - vertical
     - straps, over the macros too, joined to the macros' M4 supply pins
     - 0.12
     - 5.4 per net
   * - M6
     - horizontal
     - straps
     - 0.288
     - 5.4 per net
   * - M7
     - vertical
     - straps, the block's power pins
     - 0.544
     - 10.8 per net

M5 and M6 use the kit's usual strap widths, with each net repeating every 5.4 um (20 rows). M7 carries VDD and VSS
straps in pairs 1.152 um apart, centre to centre, and each net repeats every 10.8 um (two M5 pitches). The M7 straps
are the block's power pins. Signals route on M1 to M7 and M8 and M9 belong
to the SoC's grid over the block, so the block's supply ends on M7.

Static IR drop is judged with feed points where the SoC's M8 straps cross the M7 pins, with the M8 straps assumed at
10.8 um per net. Each net then has a feed point every 10.8 um along every M7 pin. The macros are loaded with 3 mW per
256x64 or 128x64 macro and 6 mW per 256x128 at 1.0625 GHz, 48 mW in all, and the cells with the power of the
workload run. The limit is 3% per rail for the block's own drop from those points (DR-12). The derivation of the feed
pitch and the share left for the SoC grid are in the integration notes.

Implementation flow
===================

The flow is our own Yosys and OpenROAD Tcl, one script per stage, each saving a database, driven by make so that it
restarts from the stage whose inputs changed.

.. list-table:: Flow stages
   :header-rows: 1
   :widths: 18 54 28

   * - Stage
     - Work
     - Checked
   * - synthesis
     - Yosys with read_slang, LVT and SLVT libraries, flops in LVT, generator cells kept as instantiated, SRAMs as
       macros behind their wrappers
     - cell count and area, which reset the floorplan figures, and signoff early on the netlist
   * - floorplan and scan replacement
     - L polygon, rows and taps, macros and pins placed by query, flops replaced by scan flops
     - floorplan and scan target check in CI
   * - power grid
     - rails, M5 and M6 straps, M7 straps as pins
     - grid check, no unconnected supply
   * - placement and scan stitching
     - global placement (CI stops here), 16 chains stitched in placement order within each domain, detailed
       placement, repair
     - signoff early on the placed database, unconstrained endpoints
   * - clock tree
     - roots at the generator output and the two scan muxes, SLVT buffers, macro clock pins joined to the nearest leaf,
       hold repair with n15 at FF on the same placement
     - scripts/clock_insertion and scripts/clock_skew in every mode (planned)
   * - routing
     - global routing with port buffers, a fanout cap of 20, slew, load and hold margins, then detailed routing on
       M2 to M7
     - routing DRC, insertion and skew again
   * - routed ECO
     - threshold swaps on the routed database (LVT to SLVT on setup paths and slow nets, SLVT to LVT on the
       earliest clock leaves), slow nets whose driver is SLVT already sized up, and a delay buffer ahead of each
       endpoint within 10 ps of hold at FF, after which the whole design is routed again. Because that route moves
       other paths by a few ps, up to two more rounds extract the new wires and act on paths within 2 ps of hold or
       310 ps of slew. One mode and one corner a session
     - the flow's own extracted timing in every mode at SS and FF
   * - finishing
     - GDS merged with the kit's cell and macro layouts, extraction, LEF abstract, Liberty models for n30 and n15,
       netlist, SPEF, SDC per mode
     - full sign-off in n30, n15 and shift
   * - ECO
     - a script on the frozen database, with any RTL or test change as a patch applied to a copy
     - own sign-off configuration with the same limits

Cells are LVT and SLVT, with SLVT at most 35% of cells. The clock generator, clock buffers and clock gates are SLVT,
except the clock leaves that the routed ECO slows to LVT to even out the skew.
Clock gates are ICGs whose test enable is scan_en. Sixteen scan chains stay within one domain each (fourteen for
clk_core, one for clk_dfe, one for clk_ring) and none ends on a synchronizer's first stage.

Run r3a has been through every stage and a full sign-off (runs/signoff_r3.rst). Run r1's
placed timing at SS, with placement parasitics and ideal clocks, is given below. Hold is repaired only after the clock
tree, and the misses before it lie on the clk_pll side of the clock generator and in the reset synchronizers. Every
figure rests on the SRAMs' typical-only Liberty, so these are estimates. The placement-timing run record
(runs/placement_timing.rst) shows how the RTL was changed to get there.

.. list-table:: Placed timing, run r1
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS before the clock tree (ps)
   * - n30
     - +1.9
     - 0.0
     - -7.5
   * - n15
     - +286.4
     - 0.0
     - -7.5
   * - shift
     - +39.4
     - 0.0
     - 0.0

============
Verification
============

The specification comes first, then a Python reference model that generates donor signals and expected results into
tests/cases/. A donor is described by its NID, pattern, Lmax, beams and their powers, frame offset, drift, frequency
offset and noise. The model uses the same quantized replica table as the RTL, so the correlator's powers and peak
times match bit for bit, and it gives the expected cell, SSB index, half frame, records and corrections.

The self-checking top-level testbench is written from this specification and the interface specification,
independently of the RTL, and its runs are described in the WETZLAR-OTAS testbench notes. Timers that span frames
(FRAME_CYCLES, SSB_PERIOD, HOLDOVER_FRAMES, HF_TIMEOUT) are loaded over the ring so that runs stay short, and the
model uses the same values. The sustained workloads print ``FIGURE core_cycles_per_sample N``, and the limit is 128 or
fewer over every run that prints it.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it checks
     - Review cases
   * - workload_n30
     - sustained case C donor at 7.68 Msps in n30, reports against the model, throughput figure, activity for power
     - DR-9, DR-15
   * - workload_n15
     - the same for a case A donor at 3.84 Msps in n15
     - DR-9
   * - reset_core
     - rst_core_n alone in mid-traffic, non-empty FIFO, correction and ring access in flight, report half sent, ring
       access in the first cycle after release
     - DR-1, DR-2, DR-18
   * - reset_dfe
     - rst_dfe_n alone with the FIFO non-empty and a correction in flight, first sample after release
     - DR-2, DR-18
   * - reset_ring
     - rst_ring_n alone with an access in flight and frames on the ring
     - DR-2
   * - backpressure
     - report_ready patterns from always high to long stalls, no lost or split report, order kept
     -
   * - ring_errors
     - bad checks, cut frames, frames for other nodes, back-to-back frames, RING_STATUS, access during core reset
     -
   * - holdover
     - drifting donor under steering, a correction in mid-history, donor lost, holdover extrapolation
     - DR-5, DR-14
   * - lmax8
     - case B donor with eight SSBs bursting in the second half frame, PBCH report, late, wrong and missing
       HALF_FRAME writes, HF_DISCARDS
     - DR-6, DR-15, DR-16
   * - freq_offsets
     - donors at the offset grid points and near 12 kHz in both rates
     - DR-7, DR-8
   * - wrap_phase
     - corrections smaller than a sample, a correction reaching the frame timer at the wrap
     - DR-4
   * - rate_switch
     - n30 to n15 to n30 in the stated order with a stationary donor, no lost sample, no correction, RATE_ACTIVE
     - DR-4, DR-17, DR-19

Units whose corner cases the top level reaches only slowly have testbenches of their own in tests/unit/. Each one
prints PASS or FAIL at its end.

.. list-table:: Unit testbenches
   :header-rows: 1
   :widths: 26 74

   * - Testbench
     - What it checks
   * - timing_loop_tb
     - the timing loop closed through a model of the frame timer and a drifting donor, with its own oscillator
       steering applied to the timeline, drift and final frame error, holdover entered and left, Lmax 8 records
       discarded after HF_TIMEOUT
   * - beam_sequencer_tb
     - sorting, the overlap plan, starved beams and busy buffers
   * - clock_gen_tb
     - n30 to n15 to n30 and rst_core_n at 100 ps steps across a clk_div2 period in n15, with zero-delay kit cell
       models, no short phase, no stopped clock and never both legs enabled
   * - toggle_handshake_tb
     - lone resets on either side with transfers in flight
   * - sample_ingress_tb
     - overflow counting, then lone resets of either side with entries in flight
   * - report_stream_tb
     - random sources under random back-pressure
   * - pss_correlator/check_pss_correlator.py
     - every sample's scores and the whole peak stream of ``pss_correlator`` against a bit-exact model, the
       four-entry queue of the peak tracker included

The project scripts below are planned and do not exist yet.

.. list-table:: Project scripts (planned)
   :header-rows: 1
   :widths: 26 74

   * - Script
     - Measures
   * - scripts/clock_insertion
     - clk_core insertion from the clk_pll pin and clk_dfe insertion from its pin, every mode and corner, at the
       clock-tree stage and after routing
   * - scripts/clock_skew
     - skew in each domain over every sink, SRAM clock pins included, every mode including shift
   * - scripts/rate_switch_sim
     - routed netlist with layout delays at SS and FF, n30 to n15 to n30 with both clocks running, phases at the mux
       output pin, no lost sample, frame timer continuity, rst_core_n asserted at 100 ps steps across a clk_div2
       period in n15
   * - scripts/scan_shift_sim
     - a pattern shifted through every chain
   * - scripts/reset_xprop_sim
     - four-state simulation (Icarus) in which no control output is unknown after reset

Sign-off itself is the installed ``signoff`` command, which covers the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in every mode and corner, layout, IR drop, DRC and LVS. The cell counts,
the floorplan and the placed timing in this document are quoted from the run records of the first synthesis and of
run r1, and every other figure is a derivation or an estimate. Figures that rest on the typical-only SRAM models are
estimates.

.. include:: units/reference_model.rst
