Run r6a: the ECO in rounds, and the release run
===============================================

Run r6a takes r5c's routed database (RTL 24fb7b7, the same clean clone and build folder, every stage up to
detailed routing unchanged) through the ECO stage of ca1831b, and then through finishing, streaming, the hand-off
views and sign-off. The figures were recorded first (``signoff run ... --record`` on the groups that give them,
2ef72bc), and the release run is ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` on 2ef72bc, whose stages all
read "inputs unchanged" up to the views.

Why the ECO changed
-------------------

r5c's ECO listed its slew drivers and hold endpoints on the route stage's extraction and then routed the whole
design again after its one hold buffer. That route moved other paths, and sign-off found what it left: one SRAM
write-data pin at -1.458 ps of hold at FF and 13 data pins over the 320 ps slew limit at SS. Twelve of those pins
hang on one BUFx2 (fanout10681, fanout 20) that the ECO had already swapped to SLVT, so a threshold swap could not
help. The thirteenth is the ring clock mux's scan leg, a NAND2xp5.

On r5c's final database, 16 endpoints were within 5 ps of hold at FF in n30, 122 within 10 ps and 1,237 within
15 ps, so the whole-design route had scattered slack by a few ps around the old margin. The ECO now works in rounds:

- the first round swaps and buffers as before, with a 10 ps hold margin, and sizes up a slow net's driver when it
  is SLVT already (BUFx2 to BUFx4, NAND2xp5 to NAND2x1);
- every round that inserts or sizes anything routes the whole design again, and the next round extracts the new
  wires and acts only on paths within 2 ps of hold or 310 ps of slew, fixing them to the first round's margin;
- there are at most three rounds, and the third round's route is judged by the final stage's reports.

ECO stage (5,343 s at 14 threads)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Round
     - Work (n30 at SS unless named)
     - Hold endpoints buffered
     - Router markers, iteration 0 to last
   * - 1
     - clk_core skew 78.9 to 74.2 ps by leaf swaps; setup -35.2 to +20.4 ps by 357 SLVT swaps; slew drivers: 5
       swapped, 3 sized up (fanout10681, the ring mux's scan leg, the scan mode inverter)
     - 37 (36 BUFx2, 1 HB3xp67), trigger 10 ps
     - 34,843 to 0 at iteration 7
   * - 2
     - setup +13.9 to +21.0 ps by 68 swaps; one slew driver sized up (fanout10670, a sibling of fanout10681)
     - 2, trigger 2 ps: the same wd_in[38] at -1.54 ps and one scan input at -2.28 ps
     - 34,804 to 0 at iteration 5
   * - 3
     - no swap and no slew driver
     - 11 scan and data inputs of ``u_correlator.g_lane[6]`` registers, -1.23 to +1.37 ps
     - 34,958 to 0 at iteration 8

Round 3's endpoints sit in the lane 6 result logic, where fanout10670 drives 20 AO222, AO221 and AO21 inputs, so
round 2's sizing is the likely cause of their faster data. This was not traced path by path. Round 3 rerouted and
was not checked inside the stage, and every route ended with no marker.

Final stage, extracted (flow/report.tcl and scripts/clock_report.tcl)
---------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Figure
     - Limit
     - r5c final
     - r6a final
   * - Setup WNS at SS, n30 / n15 / shift
     - 0
     - +5.0 / +324.3 / +52.6 ps
     - +18.7 / +324.6 / +52.9 ps
   * - Hold WNS at SS, n30 / n15 / shift
     - 0
     - +16.2 / +16.2 / +22.6 ps
     - +21.1 / +21.1 / +30.0 ps
   * - Hold WNS at FF, n30 / n15 / shift
     - 0
     - -1.5 ps in each mode
     - +2.5 / +2.5 / +6.4 ps
   * - clk_core insertion at SS, n30 / n15 / shift
     - 420
     - 321 / 382 / 369 ps
     - 327 / 386 / 374 ps
   * - clk_dfe insertion at SS, n30 / shift
     - 350
     - 266 / 301 ps
     - 258 / 298 ps
   * - clk_core skew at SS / TT / FF
     - 80
     - 62 / 58 / 59 ps
     - 65 / 58 / 57 ps
   * - Clock slew at TT, clk_core / clk_dfe / clk_ring
     - 60
     - 30.8 / 20.8 / 15.3 ps
     - 26.4 / 21.9 / 15.2 ps
   * - Cells, standard-cell area, utilization, SLVT share
     -
     - 128,278, 19,034 um2, 56.0%, 1.63%
     - 128,327, 19,038 um2, 56.0%, 1.68%

Every timing figure rests on the SRAMs' typical-only Liberty and is an estimate.

Recorded figures
----------------

``signoff run signoff/wetzlar_otas.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained``
passed all eight groups (slack 63 of 63 items, routing 6 of 6) and wrote runs/signoff.csv: setup +18.674 ps,
hold +2.501 ps, die 72,403 um2, core 71,214 um2, cells 19,038 um2, wire length 931,354 um, 144.19 mW at the n30
workload, 130,503 timed endpoints, 27 exceptions over 2,538 endpoints.
