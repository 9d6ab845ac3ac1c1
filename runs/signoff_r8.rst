Run r8: synthesis buffers off at the floorplan, the forwarded clock without delay buffers
=========================================================================================

Run r8 is ``make views THREADS=14`` in a clean clone of cd9bebb with an empty build folder (RTL 24fb7b7), then the
same command again on 8c7ac30 after the ECO stage had failed in its third round; every stage before the ECO stage
read "inputs unchanged" on the second invocation, and the ECO stage ran again from the routed database.

Why r8 was run
--------------

r7 (release 1.1) left two things that a new layout could settle:

- The starting utilization: the L frozen at the RTL freeze started at 54.26% with flops counted as their scan
  twins, against 53% with one point of tolerance (scripts/check_layout.tcl). The synthesized netlist held 8,878
  buffers that ABC puts on nets for a load it guesses (``set_load`` in flow/synth.tcl), 649 um2. r7's
  timing-driven global placement took most of them out again: after placement 2,155 BUFx2 were left. cd9bebb
  removes ABC's buffers (only cells with numbered names, so the kit cells that the RTL instantiates stay) before
  the floorplan counts the cells. On the same netlist the scan stage's database then starts at 53.01%.
- clk_core_out: the clock-tree builder had put 19 BUFx24 delay buffers ahead of ``u_clock_gen.u_core_out_buf``, so
  the forwarded clock left its pin 412 ps after the mean clk_core arrival at SS. 2c7b624 takes such buffers out
  at the clock-tree stage; it had been judged on r7's placement only.

The ECO stage's bug
-------------------

The first invocation's ECO stage reached its third round: the setup swaps took n30 from +19.7 to +20.3 ps with 21
SLVT swaps, and the hold step found no endpoint below its trigger and no sized-up cell, so nothing had to be routed
again. The script wrote its database and then stopped::

    Error: eco.tcl, 373 invoked "return" outside of a proc.
    eco: FAILED

That branch, a round with nothing to route, had not been reached by any earlier run. The step runs at the script's top
level, where ``return`` is an error. 8c7ac30 ends the session there with ``exit 0``. The database that the failed
stage had written was not used: the stage ran again in full from the routed database, and its three rounds gave the
same setup, swap and hold figures as the first attempt's.

Stages from synthesis to detailed routing
-----------------------------------------

Synthesis gave the netlist of r7 (116,571 cells; the stage's inputs are unchanged). The floorplan removed 8,878 of
8,878 synthesis buffers and kept none, and the scan stage's database starts at 53.01% (r7 54.25% by the same
script). Global placement took 225 s against r7's 1,450 s: its one timing-driven pass added 579 um2 of repair
(r7: it removed 482 um2, mostly ABC's buffers). Detailed placement: setup +2.4 ps in n30 at SS (r7 +17.8 ps),
utilization 54.71%, densest 10 um window 0.658 (limit 0.75). Clock-tree stage 650 s: 1 delay buffer taken off the
register branch and none off the forwarded clock's (the builder put none there), ``check_clock: PASS`` on all
nine reports, stage slack +1 ps setup and +20 ps hold in n30 at SS; clk_dfe skew 22 ps at SS. Global route
2,409 s: setup -35.1 ps before repair and -8.7 ps after it on the stage's two-corner line, 3,735 delay cells at
scan inputs; the one-corner reports read -16.8 ps in n30, +326.5 ps in n15 and +54.7 ps in shift, utilization
57.50%, densest window 0.766 (limit 0.80), no overflow on any layer. Detailed route 1,243 s: 36,624 markers at
the first iteration, 0 at the sixth, no antenna violation.

ECO stage (5,179 s at 14 threads)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Round
     - Work (n30 at SS unless named)
     - Hold endpoints buffered
     - Router markers, first to last iteration
   * - 1
     - clk_core skew 60.5 ps, no leaf swap; setup -3.3 to +20.2 ps by 153 SLVT swaps; 3 slew drivers sized up
     - 25 (BUFx2), trigger 10 ps
     - 35,581 to 0 at the eighth
   * - 2
     - setup +10.9 to +20.8 ps by 137 swaps; 1 slew driver sized up
     - 0, trigger 2 ps
     - 34,989 to 0 at the eighth
   * - 3
     - setup +19.7 to +20.3 ps by 21 swaps; 1 driver over the slew trigger swapped, none sized up
     - 0, trigger 2 ps, no sized-up cell
     - not routed: swaps keep the footprint

n15 and shift needed no swap in any round. The first invocation's ECO stage gave the same setup, swap and hold figures
in every round before it stopped on the script error.

Final stage, extracted (flow/report.tcl and scripts/clock_report.tcl)
---------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Figure
     - Limit
     - r7 final
     - r8 final
   * - Starting utilization (scan stage, scripts/check_layout.tcl)
     - 53% +-1
     - 54.25%
     - 53.01%
   * - Setup WNS at SS, n30 / n15 / shift
     - 0
     - +22.5 / +324.7 / +52.9 ps
     - +20.3 / +326.9 / +55.2 ps
   * - Hold WNS at SS, n30 / n15 / shift
     - 0
     - +18.1 / +18.1 / +16.2 ps
     - +20.2 / +20.2 / +20.0 ps
   * - Hold WNS at FF, n30 / n15 / shift
     - 0
     - +4.3 / +4.3 / +6.0 ps
     - +4.8 / +4.8 / +4.8 ps
   * - clk_core insertion at SS, n30 / n15 / shift
     - 420
     - 319 / 381 / 359 ps
     - 327 / 388 / 369 ps
   * - clk_dfe insertion at SS, n30 / shift
     - 350
     - 263 / 287 ps
     - 241 / 269 ps
   * - clk_core skew at SS / TT / FF
     - 80
     - 60 / 56 / 55 ps
     - 61 / 53 / 54 ps
   * - clk_dfe skew at SS
     - 80
     - 71 ps
     - 24 ps
   * - Clock slew at TT, clk_core / clk_dfe / clk_ring
     - 60
     - 24.7 / 23.1 / 15.3 ps
     - 32.2 / 24.1 / 15.9 ps
   * - clk_core_out against the mean clk_core arrival, SS / FF
     -
     - +412.2 / +266.5 ps
     - -24.4 / -31.2 ps
   * - Cells, standard-cell area, utilization, SLVT share
     -
     - 128,054, 19,018 um2, 57.45%, 1.73%
     - 128,731, 19,044 um2, 57.50%, 1.56%

Every timing figure rests on the SRAMs' typical-only Liberty and is an estimate. clk_core_out was read by
scripts/forwarded_clock.tcl with one corner loaded in each session. Every pin and every M7 strap stands where it
stands on r7; of the supply shapes, four M5 straps by the macros and their M3 stubs sit 0.19 um apart from r7's
(the shapes of both final databases compared), and the feed points are unchanged (``make feed-points``).

Project checks on the final layout (scripts/project_checks.sh)
--------------------------------------------------------------

23 of 24 checks passed. The one that failed is the listed miss of ``signoff/pending``, the rate switch at a 14 ps
clk_pll transition. The layout check, which failed on r7, passes: ``check_layout: SLVT 2003 of 128737 standard
cells (1.56%), utilization 53.01% at the start and 57.50% final, 0 failures``.

.. list-table:: Rate switch with extracted delays, 15,408 phases each, 27 samples sent and counted, 11 frames
   :header-rows: 1
   :widths: 30 25 25 20

   * - Corner, clk_pll transition
     - Shortest high (ps)
     - Shortest low (ps)
     - Verdict
   * - SS, 8 ps
     - 471.020
     - 470.156
     - PASS
   * - SS, 14 ps
     - 471.381
     - 469.795
     - FAIL
   * - FF, 8 ps
     - 470.625
     - 470.551
     - PASS
   * - FF, 14 ps
     - 471.297
     - 469.879
     - FAIL

The 19-point core reset sweep was clean at every point at SS and FF, with the generator released first (at 1,800 ps
offset at SS: generator 3.173 ns, core stages from 3.398 ns). The SS sweep's run reports FAIL only through its
phase check at 14 ps. Clock insertion, skew and TT clock slew at the clock-tree stage and after extraction
(``check_clock: PASS``, 9 reports each), the reset simulations of the RTL and both netlists, the scan shift, the
LEF check (251 pins, 0 failures) and the six Liberty and nine SDC checks of the views passed.

Release run of sign-off
-----------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` on 8c7ac30 in the same clone and build folder, every stage
reading "inputs unchanged", ran sign-off at 10 jobs beside the project checks at 4 from 20:45 UTC. The record in
runs/signoff.csv was r7's, renewed at 180247e, and the record check passed against it (18 of 18). The run ended::

    SIGNOFF FAIL wetzlar_otas (not signed off): 26 passed; failed: rtl, routing, drc; not applicable: frozen,
    antenna, rebuilt, levels, faults

The failing lines:

.. code-block:: text

    FAIL  drc          3 of 9 items passed, 3604 s
            fail rule/M2.S.6: 427 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 2620 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 40151 of 'enclosure of V1 by M2 on one side : 5nm' ...
            (and M2.S.2 1, M4.S.2 6, V1.S.3 8)
            note: the deck ran on 150 of the die's 748 windows; --seed draws others
    FAIL  routing      5 of 21 items passed, 3817 s
            fail rules/Corner_Spacing/M3: 8069 ...
            fail rules/Min_Area/M2: 28572 ...
            (and corner spacing on M2, M4 to M7, end-of-line rules on M2 and M4, metal spacing on M2 and M4)
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  rtl          5 of 6 items passed, 4849 s
            fail registers: 805 of 21200 registers' next states differ from the RTL: u_beam_sequencer.beam_accepted[0],
            ... and 800 more
            note: 111 registers of the RTL have no partner: u_ring_node.job_address[6], ... and 106 more
            note: 8 registers of the final netlist have no partner: _115863_, _115864_, _115865_, _115866_,
            _185075_ and 3 more

Every other check passed, the timing ones among them: slack 63 of 63, clocks 33 of 33, electrical 19 of 19, ir 2
of 2, power 5 of 5, lvs 7 of 7, gatesim 24 of 24, equiv 6 of 6, mutants 2 of 2, goals and record.

The rtl failure has the signature of r6a's one failing run on equal files (111 RTL registers without a partner,
806 next states then): ``u_ring_node.job_address``, whose bits the check leaves unpaired here, is listed under
``[[retimed]]``. The synthesized netlist is r7's (the synthesis stage's inputs are unchanged), on which the check
passed twice; the numbered registers it names stand in r7's final netlist as well; and the equiv check of this
run passed. Whether the failure recurs on r8's files was not tried (``--only rtl`` takes about 80 minutes), so it
stays open with the layout.

Diagnosis of the drc and routing failures. The final stage writes its database before it extracts (flow/finish.tcl),
and the route stage and every ECO round that routes end with a fresh detailed route. r8's third ECO round routed
nothing: its first session had extracted the wires of round 2's route (``ECO_EXTRACT=1``), swapped 21 cells and
written eco.odb, and that database went on to the final stage. The same OpenROAD build was run on r8's route.odb,
writing a DEF before and after ``extract_parasitics``: the DEF before held 220,596 patch rectangles (``RECT``) and
2,607,019 wire segments, the DEF after 28 and 328,791. On r7 every round had routed again, so no extracted database
reached the final stage. The minimum-area and via-enclosure markers are what missing patches give; that the
corner-spacing and end-of-line markers on M3 to M7 have the same cause is an inference from the rewritten wires, and
it stays one until the ECO stage has run again with the fix.

Fix, f26f847: each round's extraction is a session of its own (ECO_STEP extract) that writes only the SPEF, and every
session that writes eco.odb reads the wires as routed. The first two sessions of the fixed stage were run on r8's
route.odb in a scratch build folder: the extraction session wrote a round1.spef equal to the one of r8's ECO stage but
for its date line, the skew session's report equals r8's, and the eco.odb that the skew session wrote still holds all
220,596 patch rectangles in its DEF. The rest of the stage was not run, so r8 is not signed off and release 1.1 (r7)
stays the signed-off layout. Running the ECO stage again on r8's routed database, then the final, GDS and views stages
and a release run, is the next step; the stages before it are unchanged.

The picture of r8's routed database is runs/layout_routed_r8.jpg.
