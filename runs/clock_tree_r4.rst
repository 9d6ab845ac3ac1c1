Run r4: clk_core insertion at the clock-tree stage and the rate mux's static inputs
===================================================================================

Run r4 was ``make signoff THREADS=14`` from a clean checkout of b020a78 (RTL 24fb7b7). Synthesis to placement took
65 minutes, global placement 42 of them. Its clock-tree stage (27 minutes) passed every figure of
``scripts/check_clock.py`` except clk_core's insertion at SS::

    n15 SS: clk_core insertion 0.430 ns over 0.420
    shift SS: clk_core insertion 0.421 ns over 0.420
    check_clock: FAIL, 2 misses

dev1, the same flow on the RTL before the storage rule and the steering log, had read 397 ps in n15. We stopped r4
in global routing, 53 minutes in, once the cause below was found, because the fix belongs in the clock-tree stage.
Its global route had read a setup slack of -103.1 ps before repair.

Cause
-----

OpenSTA keeps one slew per pin, the worst over every arc into it, and the slew of a static input is carried into
the clock arc of the same gate. ``report_slews`` on r4's clock-tree database in n15 at SS gave::

    u_clock_gen.u_mux_n30_nand/C ^ 384.15:397.74 v 327.08:339.85
    u_clock_gen.u_mux_n30_nand/Y ^ 14.82:123.97 v 14.60:89.19
    u_clock_gen.u_mux_out_nand/C ^ 58.76:140.96 v 42.13:123.50
    u_clock_gen.u_mux_out_nand/Y ^ 12.31:56.48 v 12.01:35.41

functional_mode came from one INVx1 at (113.0, 90.7) um, which the placer had drawn toward the clk_ring mux at
x = 55 um, while the rate mux sits at x = 173 um. scan_mode reached the rate mux's scan gate over 170 um from its
pin on the left edge. In the circuit neither input moves while a clock runs, but the timer gave the mux output
56 ps of slew where the clock arc alone gives 12 to 21 ps, and the root buffer then took 37 ps. With the C to Y arcs
of the three mux gates disabled in a probe session, the latest clk_core arrival fell from 430.2 to 408.9 ps in n15
and from 367.4 to 347.6 ps in n30. Sign-off's timer merges slews the same way, so this is fixed in the layout and
not in the reports.

Fix
---

``flow/clock_tree.tcl`` now gives the rate mux its own BUFx2 on scan_mode and its own INVx1 for functional_mode,
both beside the output gate, and moves the rate mux's scan gate next to the output gate. The clk_dfe and clk_ring
muxes keep the original inverter. Run r4exp took r4's placed database through the changed stage (6 threads).

.. list-table:: clk_core at the clock-tree stage, placement parasitics (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - r4
     - r4exp
   * - Insertion at SS, n30 / n15 / shift
     - 420
     - 367 / 430 / 421
     - 349 / 410 / 375
   * - Insertion at FF, n30 / n15 / shift
     - 420
     - 257 / 294 / 289
     - 247 / 282 / 258
   * - Skew at SS, clk_core / clk_dfe / clk_ring
     - 80
     - 65 / 26 / 3
     - 65 / 26 / 3
   * - Clock slew at TT, clk_core / clk_dfe / clk_ring
     - 60
     - 40.2 / 25.8 / 16.6
     - 40.2 / 25.8 / 16.6
   * - clk_dfe / clk_ring insertion at SS, n30
     - 350 / none
     - 250 / 230
     - 247 / 228
   * - Stage slack after repair, setup / hold
     -
     - +0.9 / +7.6
     - +0.9 / +7.6

``check_clock: PASS, 9 reports``. The n15 margin is 10 ps against the 20 ps of run-to-run movement seen in the
development runs. The latest sink is still a register behind a peak-tracker ring gate, whose path runs through two
delay buffers that the tree builder put on the clock-gate level of the tree (``delaybuf_24_clk_core`` and
``delaybuf_2_clk_core``, 30 and 34 ps). The stage's own step takes out only delay buffers that feed a late gate
alone. In a probe session on r4exp's database, bypassing ``delaybuf_24_clk_core`` moved the latest n30 sink from
348.9 to 336.9 ps, now an ungated register, and the earliest from 284.1 to 271.7 ps, so the skew stayed at 65 ps.
Run r4exp2 put that into the stage: above each late clock gate, the delay buffer nearest the root is taken out
after the first-buffer moves. It removed ``delaybuf_24_clk_core`` alone and gave clk_core 337 / 398 / 363 ps in
n30 / n15 / shift at SS and 247 / 282 / 258 ps at FF, with the skew at 65 ps, the clock slew at 40.3 ps at TT and
``check_clock: PASS``. The stage's setup slack read -0.3 ps against +0.9 ps, and only 172 early leaves were held
back instead of 466. This leaves 22 ps in n15 for the builder's run-to-run movement, and it went into the flow
(49b779b).

Run r4b was ``make signoff THREADS=14`` on b28c280 (the static-input fix alone), started on r4's stages up to
placement. Its clock-tree stage (25 minutes at 14 threads) gave exactly r4exp's figures (6 threads) in every mode
and corner. We stopped it 27 minutes into global routing to take in r4exp2's change.

The run of record is r4c, ``make signoff THREADS=14`` on 49b779b. Its stages up to placement are r4's and its
clock-tree stage is r4exp2's, all with inputs equal in content to 49b779b's, so make reran from global routing.
r4exp2 ran the committed clock-tree script at 4 threads; r4exp and r4b show that the stage gives the same result at 6
and 14 threads.
