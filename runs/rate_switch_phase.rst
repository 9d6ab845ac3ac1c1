Rate-switch phase at the mux output: cause and fix
==================================================

r3a's rate-switch simulation gave a shortest high phase of 468.175 ps at SS and a shortest low phase of 469.626 ps
at FF, against 470 ps. The high-phase error was -2.41 ps at SS and +0.96 ps at FF. We split it over the parts of the
n30 path, using the delay files of that run (``build/ratesim/ss`` and ``build/ratesim/ff``, routed r3a with its
extracted SPEF, max column at SS and min column at FF as in the project checks). The bench measures at the output
of ``u_mux_out_nand``, so a high phase there is 470.588 ps plus the delay of the clk_pll fall through the path minus
that of the rise.

.. list-table:: r3a n30 path, delay of the rising and falling output edge of each part (ps)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Part
     - SS rise
     - SS fall
     - SS rise - fall
     - FF rise
     - FF fall
     - FF rise - fall
   * - clk_pll net, pin to ``u_mux_n30_nand/A``
     - 19.702
     - 16.954
     - +2.748
     - 9.512
     - 8.986
     - +0.526
   * - ``u_mux_n30_nand`` A to Y
     - 19.941
     - 10.495
     - +9.446
     - 8.504
     - 4.364
     - +4.140
   * - n30_leg net
     - 0.094
     - 0.094
     - 0.000
     - 0.058
     - 0.057
     - +0.001
   * - ``u_mux_out_nand`` A to Y
     - 15.434
     - 6.323
     - +9.111
     - 6.264
     - 3.611
     - +2.653
   * - clk_core net, mux to root buffer
     - 0.020
     - 0.020
     - 0.000
     - 0.019
     - 0.018
     - +0.001
   * - ``clkroot_clk_core`` (BUFx4)
     - 38.898
     - 36.674
     - +2.224
     - 18.039
     - 18.249
     - -0.210

The high-phase error is the n30 gate's rise minus fall, less the clk_pll net's and the output gate's, plus the
n30_leg net's: -2.748 + 9.446 + 0.000 - 9.111 = -2.413 ps at SS and -0.526 + 4.140 + 0.001 - 2.653 = +0.962 ps at FF,
which is the simulation's result to 1 fs. The only part whose rise minus fall changes sign is the root buffer, and
it lies behind the measured pin. The two local nets are below 0.1 ps and are not the cause. The sign change of the
total comes from two model effects whose weight differs between the corners, and from one property of the gate:

* The clk_pll net term is the SDC's driving cell (a BUFx2 LVT) working into the router's route, 22 um of M2 from the
  M5 pin to the mux (930 ohm, 4.0 fF with coupling). Its weaker pull-up makes the rise 2.75 ps slower than the fall at
  SS but only 0.53 ps at FF, and it brings 44 ps (rise) and 35 ps (fall) edges to the n30 gate at SS.
* The timer keeps one slew per pin, the worst over all arcs into it (the largest for the max column, the smallest
  for the min column). At both mux gates the static side inputs (n30 enable, functional_mode, the n15 and scan legs)
  set that slew. At SS the output gate's pin A got 58.8 ps rising and 33.5 ps falling, where the clock arc alone gives
  21.7 and 18.3 ps, and its rise delay came out 3.1 ps too long. At FF the smallest slew is the clock arc's within
  2 ps, so the FF figures hold. The circuit itself never sees these slews, because the side inputs do not switch while
  clk_pll runs in n30.
* A NAND3x1 entered on pin A delays its rising output more as the input edge slows, and its falling output hardly
  changes (Liberty, 0.19 ps per ps at SS, 0.16 at FF). With both gates, the high phase grows by about 0.13 ps per ps
  of clk_pll transition at either corner. This is why the transition has to be stated.

Fix
---

* The clk_pll transition at the pin is stated as a range, 8 to 14 ps, in the integration notes, and the rate-switch
  check judges the phase at each end as an ideal ramp. The pin-to-gate rise and fall are then equal (2.50 ps at SS,
  2.16 ps at FF on r3a's route). The sign-off SDC keeps the specification's BUFx2 port driver on clk_pll, because
  sign-off requires the specified driver on every input, clocks included. An SDC that set the range and dropped
  the driver failed the early sign-off (``clk_pll: no set_driving_cell``) and was taken back.
* ``flow/clock_mux.tcl`` keeps the n30 gate, the output gate, the root buffer, clk_pll, n30_leg and the mux output
  net out of every repair step (dont_touch), checks that the mux output drives exactly one BUFx2 to BUFx4, and after
  global routing replaces clk_pll's guides by an M6 trunk in the n30 gate's row with stacks down to the three loads.
  Detailed routing then follows them. The global-route repair, hold buffering and the ECO steps leave these cells and
  nets alone (the ECO only swaps LVT cells to SLVT and clock leaves from SLVT to LVT, and these are SLVT cells that
  drive no sink), and r3a's reports confirm that none of them was touched.
* The clock-tree stage places one BUFx4 (``mux_buffer_master``) beside the mux, which is kept.

Checks on dev1 at the clock-tree stage
--------------------------------------

``scripts/rate_switch_checks.sh DATABASE SPEF`` judges a layout. It writes four SDFs, SS and FF at each end of the
stated clk_pll transition range (8 and 14 ps, one value in both columns), and runs the rate-switch bench on each, SS
on the max column and FF on the min column as before. It then sweeps the core reset over the 19 points at SS on the
14 ps SDF and at FF on the 8 ps SDF, which give the slowest and the fastest generator, with ten and nine points in
each simulation. Every run prints one summary line, and a run without a verdict counts as failed.

No routed database with the clock-mux fix was ready in time, so the checks ran on dev1's clock-tree database (RTL
fe69a7e with the clock-mux fix) with placement parasitics and the clock-tree stage's M5 estimate for clock wires.
The figures show that the checks work and where the n30 path stands before routing. They are not the routed
judgement.

.. list-table:: Rate switch on dev1 at the clock-tree stage, placement parasitics
   :header-rows: 1
   :widths: 16 14 18 16 16 20

   * - Corner and column
     - clk_pll transition (ps)
     - clk_pll pin to mux output (ps)
     - Shortest high (ps)
     - Shortest low (ps)
     - Phase check
   * - SS, max
     - 8
     - 34.963
     - 452.148
     - 489.028
     - FAIL
   * - SS, max
     - 14
     - 35.716
     - 453.009
     - 488.167
     - FAIL
   * - FF, min
     - 8
     - 10.446
     - 470.642
     - 470.534
     - PASS
   * - FF, min
     - 14
     - 10.910
     - 471.345
     - 469.831
     - FAIL

In all four runs the 27 samples were counted (15 at 7.68 Msps, 12 at 3.84 Msps) with DROP_COUNT 0, every one of the
11 frames had 64 clk_dfe cycles, and the core reset at 0.0 ns released in order.

The SS runs fail on the delay file rather than on the circuit. In the max column the output gate's arc from pin A
rises in 26.223 ps and falls in 2.909 ps, where the min column gives 10.131 and 6.311 ps with the same load. Those
are the arcs of a slow edge at pin A, although the clock arc into the n30 gate brings a fast one, which is the
worst-slew effect described above. The n30 gate's C input comes from ``u_clock_gen.u_scan_mode_inv`` through 34 ps
of estimated wire and has arcs of 90 to 98 ps, so it is the likely source, but this was not traced further. The
min column holds the clock arcs. Two further runs of the SS SDFs on their min column, outside the check, gave a high
phase of 470.259 ps and a low phase of 470.917 ps at 8 ps, and 470.845 ps and 470.331 ps at 14 ps, and passed every
check. A hand sum of the two gates' rise and fall over the SDF reproduces all six results to 1 fs.

At FF the min column holds, and the 14 ps transition leaves the low phase 0.169 ps short. Going from 8 to 14 ps
lengthens the high phase by 0.70 ps at FF and, in the SS min column, by 0.59 ps. That is about 0.1 ps per ps, close
to the 0.13 ps per ps above, so the 6 ps range alone uses the whole 0.59 ps allowance at this stage.

.. list-table:: Core reset sweep on dev1 at the clock-tree stage, times after rst_core_n rises (ns)
   :header-rows: 1
   :widths: 20 12 18 18 16 16

   * - Corner, transition and column
     - Points clean
     - Generator released
     - Core's last stage released
     - Core's first stage after the generator
     - Core's last stage after the generator
   * - SS, 14 ps, max
     - 19 of 19
     - 3.031 to 3.931
     - 6.143 to 7.043
     - 0.274
     - 3.112
   * - FF, 8 ps, min
     - 19 of 19
     - 2.975 to 3.857
     - 5.975 to 6.857
     - 0.170
     - 3.000

At every point of both corners the generator left reset first, and the gap to each core stage was the same at all
19 points, as expected now that the order no longer depends on where the reset ends. The FF sweep passed. The SS
sweep failed only on the phase check of its two simulations, which is the max-column result above.

The first runs counted 28 samples for 27 sent at every corner. The leaf buffers ahead of the core reset
synchronizer, whose delays the bench annotates, also clock flops of u_correlator, u_capture and u_ingress. Those
flops were then the only data flops of clk_core with a clock delay, and they raced their zero-delay neighbours. The
netlist preparation now gives the kept flops their own copies of those buffers, which carry the delays, and leaves
the shared buffers at zero delay. After that change every run counted 27 of 27, and the phases and reset times
stayed the same to 1 fs.

Each check was seen to fail on a bad input. For the core reset the gate is bypassed and the generator's release
is made slower as well, so that the core must come first at the 0.0 ns point that the run covers. The bypassed gate
alone was not run, because whether its race shows at a given point depends on the layout.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 16 52 32

   * - Check
     - Bad input
     - Result
   * - Phase
     - The FF 8 ps SDF with the n30 gate's rise from pin A 1 ps longer in both columns
     - shortest low 469.534 ps, exactly 1 ps less, phase check FAIL, the other checks passed
   * - Core reset
     - The netlist with the B input of ``u_core_reset_gate`` moved to its A net, so that the gate passes
       rst_core_n alone, and the SS 14 ps SDF with the release of the generator's last synchronizer stage
       (``u_clock_gen.u_pll_reset_sync.hold_stage2``) 5 ns slower
     - reset point 0.0 ns FAIL, the core's last stage 3.378 ns and the generator 8.090 ns after the release. The
       run also failed on the SS max-column phase and on one SDF reader message, because with A and B on one net
       Icarus finds no B arc in the gate
   * - Sweep
     - Both simulations of the FF sweep stopped after 1 s (RATESIM_TIMEOUT=1)
     - FAIL, 19 of 19 points without a result and 2 of 2 runs failed
   * - Whole check
     - A missing database, a missing SPEF, RATECHECK_JOBS=0
     - FAIL before any run, each with its reason

The check on dev1 itself ended in ``rate_switch_checks: FAIL (4 of 6 runs)`` after 45 minutes with four jobs.

Side arcs kept out of the clock arcs
------------------------------------

OpenSTA's delay calculator keeps one slew per pin, the worst over every arc into it, and case analysis on the side
inputs does not change that. On dev1's clock-tree database at SS and 8 ps, ``report_slews`` gave the n30 gate's
output 12.92 ps rising in the min column and 130.40 ps in the max column, where the A arc alone gives 19.60 ps. The
130 ps came from the B and C arcs, and only ``set_disable_timing`` on them brought it down. ``scripts/write_sdf.tcl``
now writes a second SDF with the B and C to Y arcs of both mux gates disabled and takes from it the two gates' A to Y
arcs and the wires into their A pins. Every other arc, the n15 and scan legs included, keeps the timed value. The
script stops when it does not find exactly these four lines in both files, which a copy that looked for an A to Z
arc showed (``n30 path arcs missing``, exit 1).

.. list-table:: dev1 clock-tree database, SS max column, output gate A to Y and the phase check
   :header-rows: 1
   :widths: 14 26 26 17 17

   * - clk_pll transition (ps)
     - A to Y as timed, rise and fall (ps)
     - A to Y without the side arcs (ps)
     - Shortest high (ps)
     - Shortest low (ps)
   * - 8
     - 26.046, 2.732
     - 11.551, 6.990
     - 470.901
     - 470.275 (PASS)
   * - 14
     - 26.046, 2.732
     - 11.968, 7.010
     - 471.365
     - 469.811 (FAIL)

Both runs counted 27 samples with DROP_COUNT 0, 11 frames of 64 clk_dfe cycles and a core reset released in order.
At 8 ps the hand sum over the SDF (the n30 gate's fall plus the output gate's rise against the n30 gate's rise plus
the output gate's fall) gives the simulated high phase to 1 fs. At SS the range now behaves as at FF. From 8 to 14 ps
the high phase grows by 0.46 ps and the low phase falls by as much, so the 14 ps end misses by 0.19 ps at SS and
0.17 ps at FF at this stage. That is a property of the n30 gate entered on pin A, whose rising output slows with the
input edge and whose falling output hardly changes. The routed layout decides the figures, and these runs are not
that judgement.

r4c at the clock-tree stage
---------------------------

The whole check, ``scripts/rate_switch_checks.sh`` with 4 jobs, ran on the clock-tree database of the run of record
r4c (flow 49b779b) with placement parasitics. Its rate mux now has its own scan_mode buffer and functional_mode
inverter (run record r4 clock tree), so the timed arcs already lie close to those without the side arcs. The
output gate's A to Y at SS and 8 ps reads 12.913 / 7.045 ps rise and fall as timed and 11.620 / 7.009 ps without
the side arcs, where dev1 read 26.046 / 2.732 ps as timed.

.. list-table:: Rate switch on r4c at the clock-tree stage, placement parasitics
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Corner and column
     - clk_pll transition (ps)
     - clk_pll pin to mux output (ps)
     - Shortest high (ps)
     - Shortest low (ps)
   * - SS, max
     - 8
     - 20.694
     - 470.927
     - 470.249 (PASS)
   * - SS, max
     - 14
     - 21.872
     - 471.369
     - 469.807 (FAIL)
   * - FF, min
     - 8
     - 10.578
     - 470.644
     - 470.532 (PASS)
   * - FF, min
     - 14
     - 11.050
     - 471.345
     - 469.831 (FAIL)

All four runs counted 27 samples with DROP_COUNT 0, saw 11 frames of 64 clk_dfe cycles and released the core reset
in order. The n30 path lengthens the high phase by 0.34 ps at SS and 0.06 ps at FF at 8 ps, and by 0.78 and 0.76 ps
at 14 ps, against the 0.588 ps allowed. From the SDF, the n30 gate's rising output grows by 1.57 ps at SS from 8 to
14 ps while its falling output grows by 0.55 ps, and the output gate, which sees the n30 gate's own edge, moves
little. The phase therefore meets 470 ps for a clk_pll transition up to about 11 ps at SS and 12 ps at FF, and
misses at the stated 14 ps. This is the third form of the n30 path to miss (r2 with two clk_pll buffers, r3
unbuffered, now the path kept out of repair with clk_pll on M6 and clean side inputs), and the cause is the NAND3's
own response to its input edge, which no placement or routing of the two gates removes. The routed extraction of
r4c will give the figures of record. The stated range stays 8 to 14 ps, and the item stays open.

The core reset sweep on the same database released the generator first at 19 of 19 points at SS (14 ps, max
column) and at FF (8 ps, min column). The generator left reset 3.031 to 3.931 ns after rst_core_n rose at SS and
2.917 to 3.817 ns at FF, and the core's first stage 0.263 ns (SS) and 0.177 ns (FF) after it at every point. The FF sweep
passed. The SS sweep failed only on the phase check of its two simulations, the 14 ps result above. The check ended
``rate_switch_checks: FAIL (3 of 6 runs)`` after 56 minutes with four jobs.

Not run
-------

* The routed judgement. dev1's final database and SPEF did not exist when this record was written (dev1 was in
  global routing), so the phase at SS and FF at both transitions with routed extraction and the routed reset sweep
  of the gated RTL are still open.
* The first four runs had the old 900 s limit and stopped at about 5.5 us of 8.7 us of simulated time on the loaded
  machine. A rate-switch run now has 1800 s, and a sweep run 900 s plus 300 s for each point after its first.
* The runs above read the range from an SDC that stated it. The committed check sets the range itself, since the
  SDC keeps the BUFx2 driver. Each SDF sets one transition on clk_pll over the driver, so the figures do not
  change, but the committed script has only been run on a missing database.
* The phase with the BUFx2 driver model itself (no ideal ramp) was not run.
