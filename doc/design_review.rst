==========================
WETZLAR-OTAS design review
==========================

The architecture was reviewed before design work by working concrete cases through it and recomputing its budgets.
Every finding below has a failing case, and the architecture was fixed before the RTL. A second review of the revised
architecture gave DR-14 to DR-19, and a review of the changes planned for closure gave CR-1 to CR-4. Bench runs, unit testbenches and project scripts are named as in the WETZLAR-OTAS
design specification (section Verification), and flow stages as in its section Implementation flow.

A case is closed by test when the bench runs, unit testbenches or project scripts named under Covered by check its
fix. It is open while a check that it needs has not passed. Where a case is closed at RTL only, the same check on the
routed netlist is the part still open.

.. list-table::
   :header-rows: 1
   :widths: 6 7 27 28 21 11

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - high
     - The generator was reset through a synchronizer clocked by clk_core, its own output. Clearing both enables
       stopped clk_core for good, and clearing the n15 enable asynchronously 900 ps into a clk_div2 phase gave a 41 ps
       clock pulse to the whole core.
     - The generator has its own reset synchronizer on clk_pll, released first. Reset steers to the n30 leg through
       the glitch-free path and never clears a live enable asynchronously, so clk_core runs through a core reset.
       The core synchronizer's asynchronous input is rst_core_n ANDed with the generator's released reset
       (u_core_reset_gate), so the core leaves reset only after the generator, at the eighth or ninth clk_core edge
       after the rise (interface specification, section Resets).
     - clock_gen_tb (rst_core_n at 100 ps steps across a clk_div2 period in n15, zero-delay cell models), reset_core.
       scripts/rate_switch_sweep.sh on r3's routed netlist at SS, with the extracted delays of the generator, both
       reset synchronizers and the clock-tree buffers ahead of them: the core releases before the generator when
       the reset ends 0.3, 0.4, 1.2, 1.3 or 1.4 ns into clk_div2, 5 of 19 points. Both
       synchronizers have four stages on clk_pll-rate clocks and catch the same edge, so the order is a race
       decided by the clk_core tree's insertion. That sweep ran before the gate and has to be repeated on a routed
       layout of the gated RTL. A core released one cycle early sees a steady n30 clock, because CONTROL.RATE resets
       to n30. On r5c's routed and extracted layout of the gated RTL the sweep put the generator first at 19 of 19
       points at SS and at FF (runs/signoff_r5.rst), and again on r6a (runs/signoff_r6.rst), on r7, the first layout
       on the frozen outline (runs/signoff_r7.rst), and on r8 and r9 (runs/signoff_r8.rst; runs/signoff_r9.rst, signed off
       as release 1.2)
     - closed by the routed layout
   * - DR-2
     - high
     - A lone reset cleared only its own half of a crossing. With both FIFO pointers at 5, a lone rst_dfe_n made the
       core replay entries 5 to 7, and after an odd number of toggles a lone reset repeated a correction (325 ns of
       extra frame shift) or invented a ring access.
     - Each crossing is reset as a unit by either domain's reset, synchronized into the partner, and the sender
       waits for the partner's reset-done.
     - reset_core, reset_dfe, reset_ring, toggle_handshake_tb and sample_ingress_tb (lone resets with transfers in
       flight)
     - closed by test
   * - DR-3
     - high
     - clk_core insertion in n15 passed scan mux, divider, its gate and two mux gates (about 235 ps in LVT at SS)
       before a tree of about 300 ps, some 520 ps against 420 ps.
     - Scan leg folded into the NAND rate mux, divider QN straight into the n15 leg, SLVT generator and clock
       buffers, a tree budget of about 275 ps reported at the clock-tree stage.
     - scripts/check_clock.py at the clock-tree stage and after routing, every mode and corner. r3 routed, with
       extracted parasitics at SS: 379 ps (n30), 443 ps (n15), 409 ps (shift). r5c routed and extracted, with the
       tree builder's obstruction awareness off: 321 ps (n30), 382 ps (n15), 369 ps (shift) at SS
       (runs/clock_tree_r5.rst, runs/signoff_r5.rst); r7 on the frozen outline 319 / 381 / 359 ps
       (runs/signoff_r7.rst); r8 327 / 388 / 369 ps (runs/signoff_r8.rst, not signed off)
     - closed by the routed layout
   * - DR-4
     - high
     - The frame-start flag told which sample followed the wrap but not where the wrap fell. A rate switch moved the
       flagged sample by 16 cycles and caused a false 130 ns correction, and corrections below one sample were
       invisible, so the loop limit-cycled by up to 32 cycles.
     - The FIFO word carries the wrap phase, the frame counter's value at the flagged sample, and the loop measures
       against the wrap itself.
     - wrap_phase, rate_switch
     - closed by test
   * - DR-5
     - high
     - Records were measured against the frame that the loop itself moves. One sample of correction halfway through
       a 640 ms history biased the drift by 0.3 ppm, and holdover then drifted 1.5 us in about 5 s.
     - Records are positions on the sample timeline, which frame corrections never move. DR-14 completes the fix
       for the oscillator steering.
     - holdover (a correction in mid-history), timing_loop_tb
     - closed by test
   * - DR-6
     - high
     - With Lmax 8 the DMRS gives three index bits and no half frame, and the PBCH never reached the DSP. A burst in
       the second half frame gave a 5 ms frame error.
     - CONTROL.LMAX selects the mode, the PBCH resource elements go to the DSP as a report, and the burst's records
       wait for the HALF_FRAME write, with no correction before it.
     - lmax8, backpressure
     - closed by test
   * - DR-7
     - medium
     - A donor 12 kHz off in n15 (0.8 subcarrier) was transformed without correction, the SSS energy fell into the
       next bin and NID1 never resolved.
     - The FFT derotates each captured symbol by the correlator's best offset first.
     - freq_offsets
     - closed by test
   * - DR-8
     - medium
     - A replica rotated for 7.68 Msps covers only 7.5 kHz either side at 3.84 Msps, so offsets in n15 were
       misreported by up to half a subcarrier.
     - Replica tables per rate span -15 kHz to +15 kHz in both, chosen by the sample's rate, and the reported index
       means the same offset in both.
     - freq_offsets
     - closed by test
   * - DR-9
     - medium
     - SSS (127) and DMRS (144) bins at one four-antenna bin per word need 271 words of a 256-word macro, and the
       DMRS must wait for NID1.
     - Bins are kept at 8-bit I/Q, two per word, 136 words in all.
     - workload_n30, workload_n15
     - closed by test
   * - DR-10
     - medium
     - The tree builder gave the 14 SRAM clock pins a tree of their own, and their arrivals spread over 165 ps
       against the 80 ps skew target.
     - SRAM clock pins are left off the builder's nets and joined afterwards to the nearest leaf buffer of the
       register tree.
     - scripts/check_clock.py over every sink, SRAM pins included. r3 routed: 81.5 ps (clk_core, SS) before the ECO
       stage delayed the 83 earliest leaves by a threshold swap, 76 ps after it, every mode
     - closed by the routed layout
   * - DR-11
     - medium
     - A clk_pll half period is 470.59 ps against the 470 ps phase limit, so only 0.59 ps of duty distortion is
       allowed, and one AND2 stage at SS takes 2.4 ps.
     - Two matched inverting stages with equal loads in the n30 path, phases read at the mux output with layout
       delays, and the clk_pll duty cycle stated in the integration notes.
     - rate_switch and clock_gen_tb check every phase against 470 ps with zero-delay cell models.
       scripts/rate_switch_sim.sh with extracted generator delays: 465.95 ps at SS on r2, where two clock buffers
       still sat on clk_pll ahead of the mux, and 468.17 ps on r3 with clk_pll unbuffered (469.63 ps, the low phase, at FF).
       The two NAND stages still differ by 2.4 ps between rise and fall at SS. r5c routed and extracted
       (scripts/rate_switch_checks.sh): 470.192 / 469.763 ps at SS and 470.516 / 469.834 ps at FF at an 8 / 14 ps
       clk_pll transition, r6a after the ECO in rounds 470.164 / 469.771 ps at SS and 470.531 / 469.857 ps at FF,
       r7 470.252 / 469.770 ps at SS and 470.513 / 469.811 ps at FF, and r8 470.156 / 469.795 ps at SS and
       470.551 / 469.879 ps at FF
     - open at the 14 ps transition (signoff/pending)
   * - DR-12
     - medium
     - The SoC grid over the block (M8, M9) adds its own drop to the block's 3%.
     - No change to the limit. The 3% is the block's own static drop, and the block has no inner levels to share it
       with. Feed points sit where the SoC's M8 straps cross the M7 pins, and the integration notes give the model
       so that the integrator budgets the grid above.
     - The ir check of sign-off with 893 feed points (signoff/feed_points.toml): 1.17% on r2
     - closed by sign-off on r2
   * - DR-13
     - low
     - In shift, clk_scan reached the clk_dfe and clk_ring trees as one clock with about 140 ps of skew between them.
     - The shift SDC defines a generated clock at each scan-mux output (clk_core, clk_dfe, clk_ring), so each tree
       stays its own domain.
     - shift SDC, and scripts/check_clock.py in shift. r3 routed, at SS: clk_core 76 ps, clk_dfe 24 ps, clk_ring
       64 ps
     - closed by the routed layout
   * - DR-14
     - high
     - The drift fit saw positions on the steered oscillator. Once a -100 ppb correction took hold, the fit found
       about 0 ppb and the absolute correction withdrew the steering, and an incremental reading overshot instead.
     - Each record stores the accumulated phase of the loop's own steering, and the fit runs on x = T + phi, the
       free-running oscillator's time. Frame corrections are not subtracted from positions.
     - timing_loop_tb (closed loop, the loop's own steering applied to the timeline) and loop_tb's closed_loop run at
       the top level, whose donor follows the block's own corrections. That run first overshot to -1,369,043 ppb for
       a +1,000,000 ppb error, because the phase was taken at the wrap before the record and not at the measured
       peak (the record's peak time minus SSB_PERIOD). With the phase taken at the peak, OSC_CORR stays within
       30,601 ppb of the error from the seventh record on. The run uses 1000 ppm, since 1 ppm needs about 220 ms of
       simulated time
     - closed by test at the top level
   * - DR-15
     - high
     - The pattern was taken from the donor's signals, but at 30 kHz the PSS, SSS and DMRS cannot tell case B from
       case C. Reading case B as case C puts SSB index 0 at symbol 2 instead of 4, a frame error of two symbols
       (8,768 clk_dfe cycles).
     - CONTROL.PATTERN configures case A, B or C for the timing loop and the model. The sequencer predicts from
       measured peaks and needs none.
     - workload_n30 (case C), lmax8 (case B)
     - closed by test
   * - DR-16
     - medium
     - A HALF_FRAME write that came late was applied to the next burst's records, a 5 ms error, and a write that
       never came kept records waiting and blocked every later one.
     - The write carries the burst number and resolves only that burst. Records still waiting after HF_TIMEOUT
       windows are discarded and counted in HF_DISCARDS.
     - lmax8 (write with a wrong burst number), timing_loop_tb (records discarded after HF_TIMEOUT)
     - closed by test
   * - DR-17
     - medium
     - Positions counted in samples change scale by two at a rate switch, so a stationary donor looked like a drift of
       about 50% to the fit.
     - Positions are kept in clk_dfe cycles in both rates, and the timeline advances by each sample's own spacing.
     - rate_switch, and loop_tb's closed_loop run, whose drift reads 982,878 ppb before an N30 to N15 switch and
       969,399 ppb after it
     - closed by test
   * - DR-18
     - high
     - A reset asserted asynchronously into synchronous resets reached the flops of a crossing at different edges,
       so a toggle could be cleared while its held data changed and the frame timer took a corrupted correction.
     - The reset synchronizer passes the assertion through two more plain flops, so every flop of a domain sees it
       at the same edge and a lone reset gives the whole transfer or none.
     - reset_core, reset_dfe, toggle_handshake_tb, sample_ingress_tb, and scripts/reset_x_sim.sh (four-state) on the
       RTL and the synthesized netlist. The netlist run first failed on the handshakes' reset-free link state, which
       the RTL now closes on every source reset
     - closed by test
   * - DR-19
     - medium
     - Switching clk_core to n15 while the DFE still sent 7.68 Msps left 69 cycles per sample against a 128-cycle
       pass, and the FIFO dropped samples within about 17 samples. The opposite order on the way back did the same.
     - The DFE slows first and speeds up last, CONTROL.RATE is written in between and STATUS.RATE_ACTIVE confirms the
       leg. The correlator picks its replica table from each sample's measured spacing.
     - rate_switch, clock_gen_tb (n30 to n15 to n30), and scripts/rate_switch_sim.sh on the routed netlists of r2
       and r3: no sample lost and every frame 64 clk_dfe cycles, at SS and FF
     - closed by test, phases open under DR-11
   * - CR-1
     - high
     - Resizing the rate-mux gates cannot meet 470 ps at both corners. On r3a the high phase was 2.41 ps short at SS
       and 0.96 ps long at FF, and every resize moves both corners the same way.
     - The rise and fall of each part of the n30 path were taken from r3a's SS and FF delay files
       (runs/rate_switch_phase.rst). The clk_pll net driven by the SDC's BUFx2 model and the timer's worst-arc slews
       at the mux gates set the sign change. The SDC now states the clk_pll transition (8 to 14 ps) with no driving
       cell, and flow/clock_mux.tcl keeps the n30 path out of every repair and guides clk_pll on M6 to its loads.
     - scripts/rate_switch_sim.sh on a routed layout of this flow at SS and FF, at both stated transitions: r5c
       meets 470 ps at 8 ps at both corners and misses it at 14 ps (469.763 ps SS, 469.834 ps FF), and so do r6a
       (469.771 ps SS, 469.857 ps FF at 14 ps), r7 (469.770 ps SS, 469.811 ps FF at 14 ps) and r8 (469.795 ps SS,
       469.879 ps FF at 14 ps)
     - open at the 14 ps transition
   * - CR-2
     - high
     - A storage threshold on the SSS margin grows with received power, so it cannot separate a noise burst from a
       weak donor, and a stored false alarm ends holdover and can request a correction of up to half a frame.
     - A capture is stored only when its best SSS and DMRS metrics are each more than 2^n times the second
       (STORE_RATIO, n = 1 at reset). Noise gave ratios of 1.00 to 1.21 and a 0 dB donor 1.88 to 3.42 in the
       reference model. A capture that fails is reported with the stored bit clear and never reaches the loop.
     - loop_tb false_alarm (bursts at +10 to +40 dB in holdover: no record, no correction, still in holdover) and
       fade (a locked donor fading by 10 dB keeps storing), holdover (an unstored SSB at n = 3), metric_tie
     - closed by test
   * - CR-3
     - medium
     - The core reset gate makes a clk_pll to clk_core release path whose removal check fails by about one clock
       tree's insertion, and hold repair would pad the reset net.
     - The SDC drops the removal check of exactly that path in n30 and n15 with its reason, and recovery stays timed.
     - report_checks before and after on layout dev1 at the clock-tree stage (runs/reset_gate.rst): removal -274.4
       to -337.5 ps without the exception, no path with it, recovery over +1 ns. The 19-point reset sweep on r5c's
       routed layout: generator first at 19 of 19 points at SS and FF, and again on r7's, r8's and r9's
     - closed by the routed sweep
   * - CR-4
     - low
     - With the gate, the core leaves reset at about the eighth or ninth clk_core edge after rst_core_n rises, not
       the fifth.
     - The interface specification's Resets section states the count and its reason.
     - reset_release (samples placed at the fifth, eighth and ninth edge for several positions of the rise against
       clk_pll), reset_core, clock_gen_tb, and scripts/reset_x_sim.sh on the RTL
     - closed by test on the RTL
