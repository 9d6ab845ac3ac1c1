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

Project checks on the final layout (scripts/project_checks.sh)
--------------------------------------------------------------

23 of 24 checks passed in both release invocations, and the rate switch failed at the 14 ps transition alone.
Clock insertion, skew and TT clock slew (``check_clock: PASS, 9 reports``), the layout check (SLVT 2,156 of
128,333 cells, 1.68%), the reset simulations of the RTL and both netlists, the scan shift, the LEF check (251 pins)
and the Liberty and SDC checks of the views passed.

.. list-table:: Rate switch with extracted delays, 15,408 phases each, 27 samples sent and counted, 11 frames
   :header-rows: 1
   :widths: 30 25 25 20

   * - Corner, clk_pll transition
     - Shortest high (ps)
     - Shortest low (ps)
     - Verdict
   * - SS, 8 ps
     - 471.012
     - 470.164
     - PASS
   * - SS, 14 ps
     - 471.405
     - 469.771
     - FAIL
   * - FF, 8 ps
     - 470.645
     - 470.531
     - PASS
   * - FF, 14 ps
     - 471.319
     - 469.857
     - FAIL

The 19-point core reset sweep was clean at every point at SS and FF, with the generator released first (at 1,800 ps
offset at SS: generator 3.173 ns, core stages from 3.424 ns). As on r5c, the SS sweep's run reports FAIL through its
phase check at 14 ps alone.

Release runs of sign-off
------------------------

The first release run (on 2ef72bc, 04:06 to 05:11 UTC) ended::

    SIGNOFF FAIL wetzlar_otas (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna,
    rebuilt, levels, faults
    FAIL  clocks   33 of 34 items passed
          fail pending/*: nothing fails under the pending row wetzlar_otas:clocks: remove the row
    FAIL  goals    1 of 2 items passed
          fail die_area_um2: 72403 (at most 70600)

Every other check passed, rtl with 7 of 7 items. 19ed7d8 removes the clock row, and the second release run on it
(05:11 to 06:27 UTC, the release commit) ended::

    SIGNOFF FAIL wetzlar_otas (not signed off): 27 passed; failed: rtl, goals; not applicable: frozen, antenna,
    rebuilt, levels, faults
    FAIL  rtl      5 of 6 items passed
          fail registers: 806 of 21201 registers' next states differ from the RTL: u_beam_sequencer.beam_accepted[0],
          ... and 801 more
          note: 111 registers of the RTL have no partner: u_ring_node.job_address[6], ... and 106 more
          note: 8 registers of the final netlist have no partner: _115863_, _115864_, hold_scan_net_1361,
          cts_hold_scan_net_1042, net and 3 more
    PASS  clocks   33 of 33 items passed

The netlist, the RTL and the synthesized netlist were the same files in both runs (no stage ran again), and only
the pending list changed between them. Two of the netlist "registers" without a partner carry the names of nets
that the flow made for delay cells ahead of scan inputs (hold_scan_net_1361 is driven by a delay cell and feeds an
SI pin), so the check matched registers differently in the two runs. Run again alone on 19ed7d8 with the same build
(``signoff run ... --only rtl -j 14``, 06:28 to 06:56 UTC), the check passed::

    PASS  rtl      7 of 7 items passed, 1694 s
          note: not a full proof: 155 of 64952 compare points rest on 20000 random cycles

So the rtl check gave PASS twice and FAIL once on equal inputs. The second release run was the most heavily
loaded of the three (sign-off at 10 jobs beside the project checks, its rtl check done after 4,207 s against
3,888 s in the first). Some registers carry internal names from synthesis on (``_115863_`` and ``_185076_`` are already named so in the
synthesized netlist), and the check's own hint is to keep such names or list them under [[retimed]]. Neither was tried, so the cause is not known and the item is open. A release run was not repeated
for lack of time. The figures of both release runs are equal to the record (record 18 of 18 items).
