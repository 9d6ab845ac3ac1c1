Runs
====

Each row is one run of the flow or one analysis that decided something. WNS, TNS and hold are at SS with
placement parasitics and ideal clocks, in ps, for n30 unless a mode is named; hold is not repaired before the
clock tree. Area is standard-cell area without macros. Overflow and DRC count stay empty until routing. Timing
figures rest on the SRAMs' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 9 10 8 9 8 10 18

   * - Run
     - RTL, flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s5
     - 0ddb21d
     - synthesis
     -
     -
     -
     -
     -
     - 17,660
     - first_synthesis.rst, FREQ_OFFSETS = 5
   * - s3
     - 0ddb21d, parameter 3
     - synthesis
     -
     -
     -
     -
     -
     - 14,940
     - first_synthesis.rst, FREQ_OFFSETS = 3
   * - p5
     - 0ddb21d, flow bring-up
     - detailed placement
     - -61.1
     - -8,972.6
     - -7.5
     -
     -
     - 20,305
     - placement_timing.rst
   * - a5
     - p5's global placement, buffered
     - analysis
     - -393.8
     -
     -
     -
     -
     -
     - placement_timing.rst
   * - r1
     - 8dadbc1, a7ce500
     - detailed placement
     - +1.9 (n15 +286.4, shift +39.4)
     - 0.0
     - -7.5
     -
     -
     - 16,796
     - placement_timing.rst
   * - c1
     - r1 with flow/clock_tree.tcl
     - clock tree
     - +2 (n15 +238)
     -
     - +5 at FF
     -
     -
     - 18,074
     - clock_tree_c1.rst; clk_core insertion 477 ps (n30) and 570 ps (n15) at SS, skew 75 ps
   * - rt1
     - c1's database, 5172666
     - detailed routing, stopped
     - -1.2 at global route
     -
     - +5.1 at global route
     - 0
     -
     -
     - routing_rt1.rst; DRT-0255 at SRAM pins off the M4 tracks
   * - dev
     - r1 and r2 placements, clock-tree versions
     - clock tree
     - +2 (shift +40 to +57)
     -
     - +8 at FF (shift -50 in run P)
     -
     -
     -
     - clock_tree_dev.rst; clk_core 358 to 374 ps (n30), 420 to 439 ps (n15) at SS
   * - r2
     - 999b035, 6a52d28 with c1's clock-tree script
     - full sign-off
     - -64.3 extracted
     -
     - -11.7 extracted
     - 0
     - 0 router, 90 drc
     - 18,147
     - signoff_rt2.rst; SIGNOFF FAIL, 23 checks passed
   * - r2bb
     - r2's layout, GDS with empty SRAM cells (43f7738)
     - drc and lvs
     -
     -
     -
     -
     - 0
     -
     - signoff --only drc,lvs: both pass
   * - r3
     - 999b035, a65664d
     - detailed routing, 0 violations in 39 minutes at 8 threads
     - -3.8 at global route (+2 after the tree)
     - -205.8 (placement estimate)
     - +13.4 at global route
     - 0
     -
     - 18,558
     - clock trees: clk_core 382 ps (n30), 446 ps (n15), 403 ps (shift) at SS, skew 64 ps. Global routing took
       124 minutes, most of it in hold repair at a 15 ps margin (6,170 buffers); 3,449 buffers came from the
       fanout cap. 127,420 cells
   * - r3pre
     - r3's filled layout
     - slack and electrical
     - -52.8 extracted
     - -305.3
     - -5.4 extracted (shift, FF)
     -
     -
     -
     - signoff_r3.rst; 11 setup endpoints and 18 slew pins over, all close to their limits
   * - r3a
     - r3 with the ECO stage of 67804f5
     - full sign-off
     - +2.2 extracted
     - 0
     - +5.2 extracted (FF)
     - 0
     - 0 router, 0 drc
     - 18,561
     - signoff_r3.rst; SIGNOFF FAIL, 24 checks passed, clock slew at TT (104.2 ps) the one real miss
   * - r3b
     - r3a's ECO with a clock-leaf split step (072eea1)
     - ECO, stopped
     -
     -
     -
     -
     - 3,765,517 router
     -
     - signoff_r3.rst; the incremental route lost nets that the step never touched and crashed; step taken out
       (1ed0f01)
   * - r3c
     - r3a's ECO with the leaf-fed split step (c13a0ec)
     - full sign-off
     - +2.2 extracted
     - 0
     - +4.3 extracted (FF)
     - 0
     - 0 router, 3,256 drc
     -
     - signoff_r3.rst; clock slews cleared on the flow's extraction, but 25 M2 wires missing from the GDS (lvs
       fails) and corner spacing in drc, which came from the route's lost patch rectangles (gds_wires.rst); flow set
       back to r3a (a936084)
   * - r3sw
     - r3a's routed netlist, rate-switch bench of 71ca260
     - rate-switch sweep at SS
     -
     -
     -
     -
     -
     -
     - signoff_r3.rst; reset order fails at 5 of 19 points (DR-1), phase 468.175 ps at every point
   * - r2gs
     - r2's netlists, testbench dd6efb3
     - gatesim
     -
     -
     -
     -
     -
     -
     - signoff --only gatesim: 24 of 24 items, 96 of 96 runs; the monitors now arm at reset
   * - dev1
     - RTL fe69a7e, flow f0c8160 without the generator put-back
     - global route, repaired
     - 0.0 placed; -9.6 after global-route repair
     - 0 placed
     - +13.9 after global-route repair (both corners)
     - 0
     -
     - 16,771 placed
     - clock_tree_r4dev.rst (n15 clk_core 397 ps, TT clock slew 43 ps, clk_dfe 358 ps at the clock-tree stage),
       reset_gate.rst, runtime.rst; hold repair at global route ran 90 minutes for 5,092 endpoints inside its 15 ps
       margin and inserted 15 buffers; the root buffer clkroot_clk_core had no supply (027cf8a)
   * - I
     - dev1's placement, flow f0c8160
     - clock-tree stage
     - 0.0
     -
     - +7.8
     -
     -
     -
     - clock_tree_r4dev.rst: generator gates put back after the tree builder, clk_dfe 261 ps, every clock figure met
       at the stage
   * - dev2
     - RTL 493d2f8 (storage rule, steering log, ingress reset)
     - detailed placement
     - +4.4
     - 0
     - -7.1
     -
     -
     - 18,058
     - timing_loop 20,623 cells (13,484 before); the outline from 53% grew to 342.360 x 214.920 um
   * - dev3
     - RTL 24fb7b7 (steering phase worked out at intake)
     - floorplan
     -
     -
     -
     -
     -
     - 15,819 before scan
     - timing_loop 18,090 cells; L of 53% 339.444 x 213.300 um (72,403 um2) against the 70,600 um2 outline goal
       (signoff/pending)
   * - G
     - dev1's clock-tree database, delay cells at scan inputs before hold repair
     - global route, repaired
     - -11.3 (one-corner report)
     - -48.9
     - -63.3 (FF, one-corner report)
     - 0
     -
     - 18,439
     - runtime.rst; hold repair 13 min instead of about 1.5 h, every per-mode and per-corner slack equal to dev1's or
       better. The one-corner FF reports of dev1 and G both read -63 ps on scan paths, where the stage's own
       two-corner line reads +14 ps. flow/report.tcl estimates every net from placement with the platform's
       wire RC, clock nets too, where the clock reports use M5; extraction has not been run
   * - T
     - dev1's placement, delay cells at scan inputs before hold repair
     - clock-tree stage
     - +0.2
     -
     - +7.8
     -
     -
     -
     - runtime.rst; 4,123 delay cells and 1,862 buffers against dev1's 7,860 buffers
   * - dev1-rs
     - dev1's clock-tree database, placement parasitics
     - rate-switch check
     -
     -
     -
     -
     -
     -
     - rate_switch_phase.rst; FF passes at 8 ps and misses by 0.169 ps at 14 ps, the SS max column fails on
       worst-arc slews; core reset in order at 19 of 19 points at SS and FF
   * - dev1-sdf
     - dev1's clock-tree database, SDF without the mux side arcs (95754e4)
     - rate-switch runs at SS
     -
     -
     -
     -
     -
     -
     - rate_switch_phase.rst; SS max column 470.901 / 470.275 ps at 8 ps (PASS), 471.365 / 469.811 ps at 14 ps
       (0.189 ps short), samples, frames and reset order clean
   * - r4
     - 24fb7b7, b020a78, ``make signoff THREADS=14``
     - global route, stopped
     - +0.9
     -
     - +7.6
     -
     -
     - 17,571 (placed)
     - clock_tree_r4.rst; clk_core 430 ps in n15 and 421 ps in shift at SS at the clock-tree stage; stopped 53
       minutes into global routing (setup -103.1 ps before repair) to fix the rate mux's static inputs
   * - r4exp
     - r4's placement, b28c280's clock-tree stage, 6 threads
     - clock-tree stage
     - +0.9
     -
     - +7.6
     -
     -
     -
     - clock_tree_r4.rst; clk_core 349 / 410 / 375 ps in n30 / n15 / shift at SS, check_clock PASS
   * - r4exp2
     - r4's placement, 49b779b's clock-tree stage, 4 threads
     - clock-tree stage
     - -0.3
     -
     - +7.6
     -
     -
     -
     - clock_tree_r4.rst; clk_core 337 / 398 / 363 ps in n30 / n15 / shift at SS, skew 65 ps, check_clock PASS
   * - r4b
     - 24fb7b7, b28c280, ``make signoff THREADS=14`` on r4's stages to placement
     - global route, stopped
     - +0.9
     -
     - +7.6
     -
     -
     -
     - clock_tree_r4.rst; clk_core 349 / 410 / 375 ps at SS at the clock-tree stage, equal to r4exp; stopped in
       global routing to take in r4exp2's change
   * - r4c
     - 24fb7b7, 49b779b, ``make signoff THREADS=14`` on r4's stages to placement and r4exp2's clock-tree stage
     - global route (84 minutes); detailed routing stopped twice, the second time at the 53rd iteration with 4
       markers left since the 39th (routing_r4c.rst)
     - -9.2
     - -878 (n30 report)
     - +13.8
     - 0
     - 4 (router)
     - 19,112
     - clock_tree_r4.rst; the run of record until its route was stopped, and its stages to global routing carry
       on. Stage line after repair at both corners (-84.8 / -21.3 ps before
       it); the one-corner n30 report reads -21.5 ps on a correlator lane path launched by a register whose clock
       it estimates 133 ps later than the capture's, n15 +327.2 and shift +55.4 ps. SLVT 1.6%, 128,951 cells
   * - r4d
     - 24fb7b7, 836996c (docs to 217450a), ``make signoff THREADS=14 SIGNOFF_ARGS='--release --record'`` from a
       clean checkout and an empty build cache, on a new machine
     - global route (4,783 s); detailed routing started at 16:28 UTC and running when this row was written
     - -9.2
     -
     - +13.8
     - 0
     -
     -
     - Stage times synthesis 120 s, floorplan, scan and supply grid 52 / 52 / 49 s, global placement 2,143 s,
       detailed placement 418 s, clock tree 1,293 s. The clock reports repeat r4c's to the last digit: clk_core
       337 / 398 / 363 ps in n30 / n15 / shift at SS, skew 65 ps, clk_dfe 247 ps, TT clock slew 40.3 ps
       (clk_core), 25.8 ps (clk_dfe) and 16.6 ps (clk_ring), FF clk_core 282 ps or less. Global routing repeats
       r4c's stage line too (before repair -84.8 / -21.3 ps, after it -9.2 / +13.8 ps at both corners), so the
       flow rebuilds from committed files alone. Its tenth-iteration marker report placed all 340 markers at the
       ring pins (routing_r4c.rst); the run ended with its working session, in detailed routing
   * - r5a
     - 24fb7b7, 57ba2d1, ``make signoff THREADS=14 SIGNOFF_ARGS='--release --record'`` in a clean clone, empty
       build cache, new machine
     - detailed placement; the stage failed its density check
     -
     -
     -
     -
     -
     -
     - Stage times synthesis 49 s, floorplan 24 s, scan 26 s, supply grid 29 s, global placement 1,320 s. The ring
       seed closed to other cells during global placement; the place stage's ``local_density.tcl`` read 87.2% in a
       10 um window at the ring pins (limit 75%), where ``improve_placement`` had drawn the ring node's registers
       from 9 to 99 (routing_r4c.rst)
   * - exp1
     - r5a's global placement, the committed detail_place.tcl of 20be12a with the seeded block's 1,531 cells marked
     - detailed placement
     - +81
     -
     -
     -
     -
     -
     - Ring cells held through ``improve_placement``: densest window 67.2%, away from the ring pins; wirelength
       objective +2.9%, stage setup slack +81 ps against r5a's +109 ps
   * - r5b
     - 24fb7b7, 20be12a, the same clean clone and cache as r5a (synthesis to supply grid unchanged)
     - clock tree; stopped in global routing
     - +109 (place)
     -
     -
     -
     -
     -
     - Global placement 1,151 s, place 204 s (densest window 63.7%, away from the ring pins), clock tree 702 s.
       clk_core 398 / 458 / 426 ps in n30 / n15 / shift at SS, skew 117 ps at SS and 130 ps at FF: the tree
       builder's obstruction awareness had drawn every tree buffer of the NE arm to the window 0 row's left edge
       (x 176 to 232 um), and those above the row drove leaves at x 300 to 335 um over up to 118 um of wire
   * - exp2
     - r5b's placement, the clock-tree script of 88aafb1 (obstruction awareness off), 14 threads
     - clock tree
     -
     -
     -
     -
     -
     -
     - clk_core 327 / 387 ps in n30 / n15 at SS, skew 63 ps, clock slew 31.4 ps at SS and 24.4 ps at TT; clk_dfe
       194 ps, clk_ring 172 ps at TT (scripts/clock_report.tcl)
   * - r5c
     - 24fb7b7, 88aafb1, the same clean clone and cache (synthesis to placement unchanged)
     - global route (3,232 s); detailed routing started at 22:28 UTC
     - -5.0
     - -546 (n30 report)
     - +14.0
     - 0
     -
     - 19,034
     - Clock tree 552 s, figures equal to exp2's (clock_tree_r5.rst), ``check_clock: PASS`` on all nine reports,
       stage slack +0.6 / +8.0 ps. Global route: stage line -174.8 / -3.2 ps before repair and -5.0 / +14.0 ps
       after it at both corners; the one-corner reports read -28.0 ps in n30, +325.2 in n15 and +53.5 in shift,
       hold +28.9 / +28.9 / +17.6 ps. 3,497 delay cells at scan inputs. Densest 10 um window 70.1% (limit 80%),
       utilization 56.0%, SLVT 1.4%, 128,277 cells. Detailed route 1,229 s: markers 35,505 to 0 by the fifth
       iteration, no antenna violation. The ECO stage's incremental route then stopped on a broken clk_ring; on
       2187b3d the ECO routes the whole design again (0 markers at the seventh iteration, 1,876 s for the stage).
       Final extraction: setup +5.0 ps (n30 SS), hold -1.5 ps at FF in every mode on one SRAM write-data pin,
       clk_core 321 / 382 / 369 ps at SS, skew 62 ps, TT clock slew 30.8 ps, SLVT 1.63%. Rate switch 469.763 ps at
       SS and 469.834 ps at FF at a 14 ps clk_pll transition (470.192 / 470.516 ps at 8 ps); reset sweep clean at
       19 of 19 points at both corners. Release run of sign-off unfinished when recorded (signoff_r5.rst)
   * - r6a
     - 24fb7b7, ca1831b (ECO in rounds), r5c's clean clone and cache (synthesis to detailed route unchanged)
     - release run of sign-off
     - +18.7
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 19,038
     - ECO stage 5,343 s in three rounds: 37 hold buffers and 3 slew drivers sized up, then 2 buffers and 1 driver
       on the second round's extraction, then 11 buffers on the third; each whole-design route ended with no
       marker (signoff_r6.rst). Final extraction: hold +2.5 / +2.5 / +6.4 ps at FF, clk_core 327 / 386 / 374 ps at
       SS, skew 65 ps, TT clock slew 26.4 ps, SLVT 1.68%. Rate switch 470.164 / 469.771 ps at SS and 470.531 /
       469.857 ps at FF at 8 / 14 ps; reset sweep clean at 19 of 19 points at both corners; 23 of 24 project
       checks passed, the rate switch at 14 ps the one failure. Figures recorded in signoff.csv (2ef72bc). Release
       run on 2ef72bc: SIGNOFF FAIL, 27 passed, failed clocks (a pending row with nothing left under it) and
       goals (die area). Release run on 19ed7d8 (the row removed, release 1.0): SIGNOFF FAIL, 27 passed, failed
       rtl (806 registers differ, not seen in the first run on the same netlist; ``--only rtl`` on the same
       commit then passed 7 of 7) and goals
   * - r7
     - 24fb7b7, f2a1d5b (outline frozen at 335.232 x 210.600 um), clean clone, empty build folder
     - release run of sign-off
     - +22.5
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 19,018
     - The first run from synthesis to the views in one ``make signoff`` (11,805 s, runtime.rst); an earlier
       start on the same commit was ended in its ECO stage by a stop of the machine. L starts at 54.26%
       (pending), gpl +17.8 ps, clock tree ``check_clock: PASS``, global route -1.7 ps after repair with no
       overflow, detailed route 0 markers. ECO 5,087 s: 63 hold buffers, 437 SLVT swaps over three rounds, 7 slew
       drivers sized up. Final extraction: hold +4.3 / +4.3 / +6.0 ps at FF, clk_core 319 / 381 / 359 ps at SS,
       skew 60 ps (clk_dfe 71 ps), TT clock slew 24.7 ps, SLVT 1.73%, clk_core_out 412 ps after the mean clk_core
       arrival at SS behind 19 delay buffers (fixed in the flow at 2c7b624, not yet routed). Rate switch 470.252
       / 469.770 ps at SS and 470.513 / 469.811 ps at FF at 8 / 14 ps; reset sweep clean at 19 of 19 points at
       both corners; 22 of 24 project checks passed, the two listed misses failing. Record renewed (180247e).
       Release run on 180247e (release 1.1): SIGNOFF PASS, 29 passed (signoff_r7.rst)
   * - r8
     - 24fb7b7, cd9bebb then 8c7ac30 (synthesis buffers off at the floorplan, no delay buffers ahead of the
       forwarded clock), clean clone, empty build folder
     - release run of sign-off
     - +20.3
     - 0
     - +4.8 (FF)
     - 0
     - sign-off: fail
     - 19,044
     - L starts at 53.01% (r7 54.26%), gpl 225 s (r7 1,450 s), place +2.4 ps, clock tree ``check_clock: PASS`` with no
       delay buffer ahead of the forwarded clock, global route -8.7 ps after repair with no overflow, detailed route 0
       markers. ECO: the first invocation failed in round 3 on ``return`` at the script's top level (mended in
       8c7ac30); the second ran 5,179 s with 25 hold buffers, 311 SLVT swaps over three rounds and 4 slew drivers
       sized up, round 3 unrouted. Final extraction: hold +4.8 ps at FF, clk_core 327 / 388 / 369 ps at SS, skew 61 ps
       (clk_dfe 24 ps), TT clock slew 32.2 ps, SLVT 1.56%, clk_core_out 24.4 ps ahead of the mean clk_core arrival at
       SS. Rate switch 470.156 / 469.795 ps at SS and 470.551 / 469.879 ps at FF at 8 / 14 ps; reset sweep clean at 19
       of 19 points at both corners; 23 of 24 project checks passed, the rate switch at 14 ps the one failure. Release
       run on 8c7ac30: SIGNOFF FAIL, 26 passed, on drc and routing (the ECO's last database had lost its wire patches
       to extraction; f26f847 mends the flow, not rerun) and on rtl (as in r6a's one failing run). Release 1.1 stays
       r7 (signoff_r8.rst)
   * - r9
     - 24fb7b7, fd5ff50 (the ECO's extraction in a session of its own each round), clean clone, empty build
       folder, new machine
     - release run of sign-off
     - +20.3
     - 0
     - +4.8 (FF)
     - 0
     - sign-off: pass
     - 19,044
     - one unattended ``make signoff THREADS=14 SIGNOFF_ARGS=--release``; every stage figure equals r8's (global
       route -8.7 ps after repair, detailed route 0 markers, the same three ECO rounds, final setup +20.3 ps and
       hold +4.8 ps), ECO 4,506 s. 23 of 24 project checks passed, the rate switch at 14 ps the one failure (469.795
       ps at SS, 469.879 ps at FF); reset sweep clean at 19 of 19 points at both corners. Release run: SIGNOFF FAIL,
       28 passed, only rtl failing (111 RTL registers without a partner, 806 next states, as in r8); drc and routing
       pass, so the ECO fix holds; rtl then passed alone on the same files, and a second release run alone at 14
       jobs ended SIGNOFF PASS, 29 passed. Release 1.2 (signoff_r9.rst)
   * - r10
     - 24fb7b7, fd5ff50's flow; views of 59e683c (late and early model pairs), clean clone, empty build folder,
       new machine
     - release run of sign-off
     - +20.3
     - 0
     - +4.8 (FF)
     - 0
     - sign-off: fail (rtl)
     - 19,045
     - r9's layout built again (every stage figure equal), then one unattended ``make signoff`` that rebuilt the
       views; 25 of 26 project checks passed, the rate switch at 14 ps the one failure; release run SIGNOFF FAIL, 28
       passed, only rtl with r9's first run's signature; not rerun (signoff_r10.rst)
   * - r11a, r11b
     - r10's build folder and files; ``make signoff`` at cf3693e and 62fb58b, sign-off alone after the project
       checks at 14 and at 7 jobs
     - release runs of sign-off
     - +20.3
     - 0
     - +4.8 (FF)
     - 0
     - sign-off: fail (rtl)
     - 19,045
     - every layout stage and the views unchanged by content hash; 25 of 26 project checks passed each time, the
       rate switch at 14 ps the one failure; both release runs SIGNOFF FAIL, 28 passed, only rtl with r10's
       signature; listed as a fault of the command (signoff_r11.rst)
   * - r12
     - 185b858 (the beam sequencer's captures two periods ahead), fd5ff50's flow, clean clone, empty build folder
     - ECO (third extraction)
     - +23.9 (ECO, third extraction)
     -
     -
     - 0
     - 0
     -
     - ``make signoff`` unattended; 117,130 cells after synthesis, starting utilization 53.19%, densest window 75.5%
       at global route; function checks on the RTL passed (coverage 96.6% / 95.2%, mutants 100% / 70.0%); stopped
       in the ECO's last hold round when its session ended, and its build folder went with the machine; never
       signed off (signoff_r12.rst, signoff_r13.rst)
   * - r13
     - 88ae6cd (captures two periods ahead skip a taken SSB and start by the beam's move), fd5ff50's flow, clean
       clone, empty build folder
     - ECO (second hold round)
     - +21.4 (ECO, second extraction)
     -
     -
     - 0
     - 0
     -
     - ``make signoff`` unattended; 117,830 cells after synthesis, starting utilization 53.40%, densest window 78.6%
       and -37.8 ps in n30 at global route; ``make ci`` on the RTL passed (coverage 95.9% / 94.7%, mutants 100% /
       75.0%); not finished when its session ended, not signed off (signoff_r13.rst)
   * - r14
     - 11a9530 (turns of overlapping beams, records placed one period after the measured peak), 7a73202's flow,
       clean clone, empty build folder
     - hand-off views
     - +10.8 (final report)
     - 0
     - +2.8 (FF)
     - 0
     - 0 (router)
     - 19,301.6
     - ``make views`` at 12 threads, then sign-off's slack, electrical, clocks, routing and ir checks alone; 118,622
       cells after synthesis,
       starting utilization 53.56% (over the target's half point), densest window 79.2% and -38.6 ps in n30 at
       global route; function checks on 7a73202 passed (coverage 97.5% / 96.2%, mutants 100% / 75.0%);
       slack 63 of 63, electrical 19 of 19 and clocks 33 of 33 passed; no release run, not signed off
       (signoff_r14.rst)
   * - fp1
     - 11a9530, f0d40d4's floorplan (core's outer edges 0.81 um from the die)
     - global placement
     -
     -
     -
     -
     -
     -
     - ``make ci-flow`` and ``signoff --early`` passed; starting utilization 53.33%, die and pins equal to r14's
       (signoff_r14.rst)
