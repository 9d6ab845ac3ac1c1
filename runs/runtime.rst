Run time of make signoff and CI
===============================

``make signoff`` has to rebuild the layout of record from a clean checkout and finish sign-off and the project
checks within one working session (about five hours on 14 cores), and CI aims at 20 minutes. Before this work the
serial time was about 8 hours for ``make signoff`` and CI took 32 minutes. Two things cost most of it: OpenROAD
sessions that ran one after another although they are independent, and two repair commands in the global-route
stage that route the design again after every buffer they insert.

The measurements below come from this machine on 21 December, with other builds running beside them (load 11 to 14
on 15 cores), so single figures can vary by 10 to 20%. The development layout dev1 ran the committed Makefile at 6
threads; the runs in the scratch folder used at most 4 threads. Timing figures rest on the SRAMs' typical-only
Liberty and are estimates.

Sessions side by side
---------------------

Every stage report, clock report and view session loads the whole database and is timed on one mode and one corner,
so they do not depend on each other. The Makefile now feeds them to ``xargs -P``. Each session writes its own log,
a failed one prints the end of its log and fails the stage, and every report that a stage promises is checked for
after the sessions end, so a session that exits cleanly without its report still fails the stage. Report sessions
are single-threaded and run up to THREADS at once. View sessions run on two threads each, so THREADS/2 of them run
at once, the abstract beside the extraction and then each mode and corner, with its timing model after its own SDC.

The clock reports were the largest serial block. On dev1 the nine clock-report sessions of the clock-tree stage took
29.4 minutes one after another (3.1 to 3.5 minutes each), as long as the tree itself::

    clock_n30_SS.rpt 13:34:31    clock_n30_FF.rpt 13:37:34    ...    clock_shift_TT.rpt 14:01:00

``make signoff`` runs ``signoff run`` beside ``scripts/project_checks.sh``. With 8 or more THREADS the checks get 4
threads and sign-off the rest (10 jobs at THREADS=14), and sign-off's output is printed once both have ended. The
project checks now run side by side too, THREADS/2 checks at a time since most of them hold a two-thread OpenROAD
session. The rate-switch simulation still waits for its own SDF, every check keeps its log, and the results are
listed in a fixed order with the count and the names of the failed checks. A check that leaves no status (killed,
crashed or never started) counts as failed. The reset and scan simulations now write under BUILD_DIR.

The changed targets were run with a stand-in for openroad and klayout that writes empty products, which checked
that a failing session, a session that writes no report, a failed SDC session (its model then never starts) and a
failed extraction each fail their stage, and that ``make signoff`` fails when sign-off or a check fails. The
project checks were run on an empty build folder: 27 checks, 26 failed for their missing inputs and the RTL reset
simulation passed, two at a time in 44 seconds.

CI
--

``scripts/ci.sh`` keeps its five checks. The function checks (6 jobs), the case check and the arming guard (whose
build takes two threads) now start together, beside the flow through global placement (4 threads). Once
``gpl.odb`` exists, the early sign-off runs beside the ci-flow checks, and ci-flow runs its three constraint checks
beside the floorplan check.

Measured at 4 threads with the new Makefile (``make ci-flow``, 1,925 s in all):

.. list-table::
   :header-rows: 1

   * - Stage
     - dev1, committed Makefile, 6 threads (s)
     - new Makefile, 4 threads (s)
   * - synth
     - 76
     - 110
   * - floorplan
     - 69
     - 50
   * - scan
     - 76
     - 53
   * - pdn
     - 93
     - 69
   * - gpl
     - 1,748
     - 1,612

The three report sessions of each stage take 25 to 30 seconds each, so the early stages gain about 20 to 25 seconds
each. Global placement is 84% of the flow branch, and 19 of its 23 minutes are the timing-driven rebuffer pass, which
this work did not change. The early sign-off has grown as well. On this run's placed database it took 1,150 s at 2 jobs. Its nine sta
sessions took 36 to 50 s each, but its three audit sessions ran one after another (254 s in n30, 257 s in n15 and
411 s in shift), so more jobs would save little. It also failed, on the working tree's SDC, which sets no driving cell
on clk_pll in any mode (another change in progress)::

    FAIL  sdc          29 of 32 items passed, 1148 s
            fail driver/n30: clk_pll: no set_driving_cell for both edges, min and max

On this tree the flow branch of CI is therefore about 3.5 minutes to the power grid, 27 of global placement and 16
of early sign-off, against 16 minutes of function checks beside it. CI cannot reach 20 minutes while global
placement keeps its rebuffer pass, and the early sign-off's audits now add a quarter of an hour after it. The full
``make ci`` was not run, because it needs more than 4 cores.

Stage times
-----------

Minutes from an empty build to the end of ``make signoff``. "Before" is dev1's measured time where it got that far
(committed Makefile, 6 threads) and the earlier serial estimate for the rest. "After" is measured where a stage ran
with the new Makefile, and otherwise estimated from dev1's session times, marked (est).

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
     - What changed
   * - synth
     - 1.3
     - 1.8
     - nothing (4 threads against 6)
   * - floorplan, scan, pdn
     - 4.0
     - 2.9
     - three report sessions side by side
   * - gpl
     - 29.1
     - 26.9
     - reports side by side, rebuffer pass unchanged
   * - place
     - 7.3
     - 6.5 (est)
     - reports side by side
   * - cts
     - 59.9
     - 34 (est)
     - nine clock reports side by side (29.4 minutes of them serial)
   * - grt
     - 157
     - 93 (est)
     - delay cells at the scan inputs ahead of the hold repair (run G, 90 minutes at 2 threads)
   * - route, eco
     - 74
     - 74
     - nothing
   * - final
     - 25
     - 10 (est)
     - six routed and nine clock reports side by side
   * - views
     - 22
     - 7 (est)
     - sessions side by side, two threads each
   * - sign-off and project checks
     - 130
     - 80 (est)
     - side by side, checks two at a time
   * - total
     - 510 (8.5 h)
     - 336 (5.6 h, est)
     -

The grt row is dev1's measured session, 157 minutes against the 124 estimated before. The total is still more than
the five hours. The largest part left is the global-route ``repair_design`` with its fanout cap, 46 minutes in run
G. Moving the cap to placement cut that to 5 minutes in run F, but that change is not in the flow (see below).

Global routing: repair after every buffer
-----------------------------------------

We profiled both commands with ``perf`` while they ran on dev1's clock-tree database. In 40 s of
``repair_timing -hold`` and 30 s of ``repair_design``, three quarters of the samples or more fell in the global
router, and the timer took a few percent::

    53.1%  std::_Rb_tree_increment                (called from FastRouteCore::run and getOverflow2D*)
     8.1%  grt::FastRouteCore::getOverflow3D
     6.9%  grt::FastRouteCore::check2DEdgesUsage
     3.3%  grt::FastRouteCore::getOverflow2Dmaze
     2.8%  grt::FastRouteCore::getOverflow2D
     1.4%  sta::Tag::matchCmp

With global-route parasitics, the estimator routes the changed nets again after every buffer, before the next
endpoint is timed, and each such incremental route counts the overflow of the whole grid. Every change therefore
costs about a second, whatever its size. ``repair_timing -hold`` mends one endpoint at a time and puts 1.1 to 1.4
buffers on each. In run R2 (default ``repair_design``, no setup repair, 1 thread) it found 5,084 endpoints below the
15 ps margin and mended 2,150 of them in 31 minutes (2,369 buffers), 0.88 s an endpoint. Almost every endpoint it
reached was a scan SI pin. Of the 9,814 paths below the margin after global routing (one per endpoint and corner),
9,084 ended at an SI pin, and the worst hold slack was -8.2 ps at the fast corner.

``repair_design`` is slow for the same reason, and the flow's settings multiply the work. At the default settings
(runs R and R2, 1 thread) it found 132 slew violations and buffered 132 nets in 3 to 4 minutes. With the flow's fanout cap of 20
and its slew and load margins (run A, 3 threads) it found 496 slew, 1,177 fanout and 1 capacitance violation and
inserted 3,434 buffers in 1,512 nets in 41.6 minutes, and setup fell from -94.5 ps to -267.8 ps (TNS -104,059 ps)
before the setup repair brought it back to +0.2 ps in 11.5 minutes. The fanout cap, not the design, makes most of
those 42 minutes.

The clock-tree stage shows the same pattern with placement parasitics. Its ``repair_timing -hold -hold_margin 10``
found 4,678 endpoints and inserted 7,860 hold buffers, and on dev1 its log reached the repair at 13:15 while the
database was written at 13:31, half of the stage's 30 minutes.

A delay cell at each scan input
-------------------------------

The candidate step goes after the setup repair. It lists the SI pins below the 15 ps margin, gives each one delay
cell sized by its shortfall as the ECO's hold step does (BUFx2 up to 8 ps, HB2xp67 up to 14 ps, HB3xp67 up to 22
ps, HB4xp67 beyond), skips a pin with less than 150 ps of setup slack, and places the cells at their pins. One
detailed placement and one incremental route follow, the parasitics are estimated again, and ``repair_timing
-hold`` handles the rest.

Database edits in this stage have a hazard. The estimator keeps a list of nets whose parasitics are out of
date, fed by database callbacks that the first ``estimate_parasitics`` registers and every resizer command removes
when it ends. An edit made while they are registered leaves nets on that list, a full ``estimate_parasitics`` does
not clear it, and the next repair stops with ``[ERROR EST-0104] inconsistent parasitics state``. That happened in a
first test on the placed database (estimate, edit, repair). After a resizer command, as here after the setup repair,
the edit is safe, and a test with ``repair_timing -hold -max_passes 0`` ahead of the edits repaired without error.

The step was first tried in three runs that did not reach the end of the stage. Run A
carried it after the flow's own repairs and stopped at the setup repair's end (see below). Run P, on the shorter
path, crashed inside the step (signal 11): it read each SI pin's setup slack while the hold paths from
``find_timing_paths`` were still in use, and the setup query freed them. The setup slack must be read only after the
hold paths are no longer used. Run P3 then took the fixed step straight after global routing (no repair_design, with a
``repair_timing -hold -max_passes 0`` ahead of the edits) and was stopped at the start of its hold repair::

    global_route: 4682 delay cells at scan inputs
    measure figures prepass slow setup_wns_ps -94.5 setup_tns_ps -5795.0 hold_wns_ps 15.1 hold_tns_ps 0.0
    measure figures prepass fast setup_wns_ps 209.4 setup_tns_ps 0.0 hold_wns_ps -8.2 hold_tns_ps -14.8
    [INFO RSZ-0046] Found 406 endpoints with hold violations.

The step took about 4 minutes (edits, detailed placement, incremental route and estimate), left setup at SS where
it was (TNS -5,797.6 ps before), and left 406 endpoints for the hold repair instead of 5,084, about 6 minutes at the
measured pace. The worst hold endpoint (an SRAM ce_in pin, -8.2 ps) is not a scan input and stays for the repair.

Measured so far, for the same database after global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Unchanged stage
     - With the scan-input step
   * - Endpoints below 15 ps at the hold repair
     - 5,084 (R2)
     - 406 (P3), after 4,682 delay cells in about 4 minutes
   * - Hold repair
     - 0.89 s an endpoint at 1 thread, 4,090 endpoints and 4,254 buffers in 61 minutes (R2), about 75 minutes in
       the earlier profile
     - 412 endpoints and 493 buffers in 8.8 minutes at 2 threads (G)
   * - repair_design, flow settings / default
     - 41.6 min (A, 3 threads) / 3 to 4 min (R, R2)
     -
   * - Setup WNS and TNS at SS after the setup repair
     - +0.2 ps, 0 (A)
     - +0.2 ps, 0 (G)
   * - Hold WNS at FF after the setup repair
     - -8.2 ps, TNS -31.8 ps (A)
     - the same, since the step follows the setup repair

The step in the flow
--------------------

The step now runs in ``flow/global_route.tcl`` between the setup and the hold repair at the 15 ps margin, and in
``flow/clock_tree.tcl`` ahead of its hold repair at that stage's 10 ps margin. Both stages call one procedure in
``flow/settings.tcl``, and the ECO's hold step now takes its delay cell from the same procedure. Every run below
started from dev1's databases in the scratch folder. Timing was read in two ways: from ``flow/report.tcl``, one
mode and corner a session as the Makefile runs it (placement estimates), and from the stage's own "after repair"
line (global-route estimates, both corners loaded). The reports of all three layouts were made with the same flow
and SDC.

Run G took dev1's clock-tree database through the global-route stage with the step and otherwise dev1's flow (2
threads). The step placed 4,690 delay cells in about 4 minutes, and the hold repair then found 412 endpoints instead
of 5,092 and mended them with 493 buffers in 8.8 minutes. On dev1 the hold repair took about an hour and a half and
ended short of its margin::

    dev1  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    dev1  global_route: after repair setup_wns_ps -9.6 hold_wns_ps 13.9
    G     global_route: 4690 delay cells at scan inputs
    G     global_route: after repair setup_wns_ps -10.0 hold_wns_ps 14.6

dev1's log counts 15 hold buffers for that repair although the area grew by 1.3% in it, so the cell count of the
whole layout is compared below.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - dev1, unchanged
     - G, with the step
   * - Setup WNS (TNS) at SS, n30
     - -12.1 ps (-53.1 ps)
     - -11.3 ps (-48.9 ps)
   * - Setup WNS at SS, n15 and shift
     - +326.3 and +54.6 ps
     - +326.3 and +54.6 ps
   * - Hold WNS at SS, n30 and n15 / shift
     - +5.9 / -5.9 ps
     - +6.5 / -5.8 ps
   * - Hold WNS (TNS) at FF, n30 and n15
     - -63.5 ps (-28,615 ps)
     - -63.3 ps (-27,332 ps)
   * - Hold WNS (TNS) at FF, shift
     - -50.8 ps (-9,302 ps)
     - -50.8 ps (-9,280 ps)
   * - Stage line after repair, setup / hold
     - -9.6 / +13.9 ps
     - -10.0 / +14.6 ps
   * - Cells, cell area
     - 126,152, 18,444.4 um2
     - 126,077, 18,439.0 um2
   * - Stage session
     - 157 min at 6 threads
     - 90 min at 2 threads (46 of them ``repair_design``)

The reports, which are what the Makefile reads, put every figure equal or better with the step. The stage's own
line on global-route estimates has setup 0.4 ps worse, which was not looked into. The FF reports miss hold by 63 ps
on dev1 and G (44 ps on F) where the stage's two-corner session shows +14 ps. The worst such path is a scan path from
``u_correlator.u_peak_tracker.g_nid2[0].ring_power[116]`` to ``u_capture.macro_hold0[114]``, whose capture clock
arrives 141 ps after its launch clock in the one-corner session. That is not caused by the step, and it is left
to the clock work.

The clock-tree stage was run from dev1's placed database at 1 thread, once with the step (run T) and once without
(run T0). T0 was stopped 19.5 minutes into its hold repair to free its thread.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - dev1, unchanged
     - T0, unchanged
     - T, with the step
   * - Delay cells placed by the step
     -
     -
     - 4,123 in 24 s
   * - Hold endpoints at the repair
     - 4,678
     - 4,678
     - 571
   * - Hold buffers
     - 7,860
     - not finished
     - 1,862
   * - From the end of the setup repair to the end of the hold repair
     - not logged
     - more than 20 min
     - 8.5 min
   * - Stage line, setup / hold
     - +0.2 / +7.8 ps
     -
     - +0.2 / +7.8 ps
   * - Stage session
     - 30 min at 6 threads
     - stopped after 42 min
     - 34 min

The fanout cap at placement
---------------------------

Run F took dev1's global-placement database through placement, clock tree and global routing with the cap and the
slew and load margins in ``flow/detail_place.tcl`` and the step in both later stages (3 threads). It used the
working tree's flow, whose clock-tree stage has since dev1 also put the clock generator's cells back after the
tree. At placement ``repair_design`` found 1,173 fanout, 589 slew and 15 capacitance violations and inserted 6,169
buffers in 1,661 nets in 1 minute, and the placement session took 443 s. In global routing the same repair was left
with 44 fanout and 140 slew violations (322 buffers, 5 minutes against 46 in run G), global routing needed 9 extra
iterations (8 min 50 s against 2 min 55 s), and the whole session took 47 minutes::

    global_route: before repair setup_wns_ps -45.3 hold_wns_ps -8.7
    global_route: 3764 delay cells at scan inputs
    [INFO RSZ-0046] Found 444 endpoints with hold violations.
    global_route: after repair setup_wns_ps -0.6 hold_wns_ps 15.0

Hold came out better everywhere (FF -44.1 ps in n30 and n15 and -38.2 ps in shift, SS +17.4 ps in n30 and n15
and +24.3 ps in shift), and
the layout had 124,870 cells on 18,218.9 um2. Setup at SS in n30 was 8.7 ps worse than dev1's, -20.8 ps (TNS
-300.6 ps) against -12.1 ps. Its worst path runs from ``u_ring_access.dst_request[37]`` to
``u_register_file.deadband_register[5]`` with the launch clock 390.3 ps and the capture clock 261.6 ps late, and
F's clock tree differs from dev1's (244 leaves held back and the latest sink at 361.7 ps, against 7 and 334.1 ps).
Run F cannot separate the cap from the clock-tree change, so the cap stays in the global-route stage until a pair
of runs on one flow, with and without it, shows setup no worse.

What was not measured
---------------------

* The full ``make signoff`` and ``make ci`` with the new Makefile and scripts. The stage times of the later
  stages under "after" are estimates from dev1's session times, and CI needs more than 4 cores.
* The parallel clock, routed and view sessions on real databases; only the three-mode stage reports ran for real
  (floorplan to global placement). Their memory at THREADS=14 was not measured (a clock-report session on dev1 held
  under 1 GB when it was sampled).
* Sign-off at 10 jobs beside the checks, against 12 jobs alone.
* The scan-input step after extraction and at sign-off. Its cells are sized to the same margins as the repairs,
  but no routed layout with the step has been extracted.
* The ECO stage with the shared delay-cell procedure. The procedure was run on run F's database, where it chose
  BUFx2, HB2xp67, HB3xp67 and HB4xp67 for shortfalls of 3, 12, 20 and 40 ps, but the ECO itself was not run.
* The clock reports of run T and both stages with the step at 6 threads.
* The fanout cap at placement against the same flow without it.

CI on commit 836996c
--------------------

``.ci/run`` on a clean clone with an empty HOME (THREADS=8) passed in 3,217 seconds: six checks passed, none
failed. Global placement took 2,087 s beside the mutant check (2,473 s at 6 jobs), so the flow branch ended after
39 minutes and the early sign-off after another 14. The function check ended after 41 minutes. The critical path is
therefore global placement followed by the early sign-off, and the 20-minute aim is not met.

Runs r5c and r6a, 14 threads
----------------------------

r5c and r6a ran in one build folder on a 15-core machine, ``make signoff THREADS=14``. Stage times in seconds, read
from the make logs:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Seconds
     - Note
   * - synth, floorplan, scan, pdn
     - 49, 24, 26, 29
     -
   * - gpl, place
     - 1,151 to 1,320, 204
     - two runs of gpl
   * - cts, grt, route
     - 552, 3,232, 1,229
     -
   * - eco
     - 1,876 (r5c), 5,343 (r6a)
     - r6a has three rounds, each with a whole-design route of about 20 minutes
   * - final, gds, views
     - 246, 147, 265
     - r6a
   * - sign-off release run and project checks
     - about 3,900
     - r6a, sign-off at 10 jobs beside the checks at 4

From an empty build folder this adds up to about 4.6 hours at 14 threads, although no single invocation has run it
all, since r5c needed four commits and r6a started from r5c's route.

Run r7, 14 threads, from an empty build folder
----------------------------------------------

r7 is the first run that went from synthesis to the hand-off views in one invocation of
``make signoff THREADS=14 SIGNOFF_ARGS=--release`` with an empty build folder (a clean clone of f2a1d5b, 15-core
machine). Stage times in seconds, read from the make log:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Seconds
     - Note
   * - synth, floorplan, scan, pdn
     - 72, 28, 28, 37
     -
   * - gpl, place
     - 1,450, 197
     - gpl beside a CI run for its last 11 minutes
   * - cts, grt, route
     - 611, 2,527, 1,154
     -
   * - eco
     - 5,087
     - three rounds, each with a whole-design route of about 20 minutes
   * - final, gds, views
     - 250, 146, 218
     -
   * - sign-off release run and project checks
     - about 3,660
     - second invocation on 180247e, sign-off at 10 jobs beside the checks at 4, with a CI run at nice 19 beside it

Synthesis to the views took 11,805 s (3.3 hours). The first start of the same run, on another machine, gave the
same stage figures up to detailed routing and was ended in its ECO stage by a stop of the machine.

CI on commit f2a1d5b, beside r7
-------------------------------

``.ci/run`` on a clean clone with an empty HOME (THREADS=8), started beside r7's global placement, ended after
1,772 s with five checks passed and the unit benches failed: the pss_correlator unit check's verilator build
exited 2 with its output captured. A first start of the same CI run, started without FLOW_HOME and stopped
after a minute, had left its unit-bench script running in the same build folder, so two builds of the same objects
likely ran at once; that is the likely cause, and it was not proven. The unit benches run again alone on
the same commit passed 8 of 8 in 95 s, and the check now prints the build's messages when a build fails.

CI on commit 2c7b624, beside r7's release run
---------------------------------------------

``.ci/run`` on a clean clone with an empty HOME (THREADS=8), at nice 19 beside r7's release run of sign-off,
passed in 3,740 s: ``ci: 6 passed, 0 failed``, the unit benches among them. Its time says little about CI alone,
since the release run held 14 threads throughout.

Run r8, 14 threads
------------------

r8 ran ``make views THREADS=14`` in a clean clone of cd9bebb with an empty build folder, and again on 8c7ac30
after its ECO stage had failed in the third round on a script error (runs/signoff_r8.rst). Stage times in
seconds, read from the make log:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Seconds
     - Note
   * - synth, floorplan, scan, pdn
     - 63, 28, 25, 33
     -
   * - gpl, place
     - 225, 244
     - the floorplan now takes off ABC's 8,878 buffers, and the timing-driven pass no longer rebuffers them
       (r7: 1,450 s)
   * - cts, grt, route
     - 650, 2,409, 1,243
     -
   * - eco
     - 5,179
     - the second invocation's stage, three rounds, two of them with a whole-design route; the first
       invocation's stage ran about 4,970 s (17:17 to 18:40 UTC by its files) to the same point and failed there
   * - final, gds, views
     - 292, 157, 250
     -

The stages that make up the layout took 10,798 s (3.0 hours), 1,007 s less than r7, nearly all of it in global
placement. The failed first ECO stage, about 4,970 s, came on top of that.

CI on commit cd9bebb, beside r8
-------------------------------

``.ci/run`` on a clean clone with an empty HOME (THREADS=8), at nice 19 beside r8's clock-tree and global-route
stages, passed in 1,359 s (22.6 minutes): ``ci: 6 passed, 0 failed``. Global placement took 186 s, so the flow
branch reached the placed database after 5.4 minutes and the early sign-off ended after 11. The function checks
(bench, coverage and mutants) ended last, after 22.5 minutes; they are now CI's longest branch. Alone on the
machine CI was not timed.

CI on commit dbb0aa7
--------------------

``.ci/run`` on a clean clone with an empty HOME (THREADS=8), at nice 10 with the sign-off runs ended ten minutes
into it, passed in 1,650 s (27.5 minutes): ``ci: 6 passed, 0 failed``. The flow branch reached the placed
database after 6.1 minutes and the early sign-off ended after 13.5; the function checks ended last, after 27.5.
The function checks (bench, coverage and mutants in one sign-off run) are CI's longest branch, and the 20-minute
aim is not met.

CI with 14 threads, function checks at 10 jobs
----------------------------------------------

``.ci/run`` now pins 14 threads on the 15-core machine, and ``scripts/ci.sh`` gives the function checks all but
four of them (10 jobs), the flow through global placement four, and the early sign-off four once the flow is placed.
Below 12 threads the old shares stand. On a clean clone of fd5ff50 with these two files changed, an empty HOME and
nice 19, beside run r9's global route and a single-job ``--only rtl`` sign-off run, CI passed in 1,188 s
(19.8 minutes): ``ci: 6 passed, 0 failed``. The placed database was written after 5.1 minutes, the early sign-off
ended after 12.4 (exceptions, sdc and constrained 410 s at 4 jobs), and the function checks ended last, after
19.75 (bench 189 s, coverage 203 s, mutants 1,187 s at 10 jobs; at 6 jobs CI's function branch took 22.5 to
27.5 minutes). The 20-minute aim is met in this one run, by 12 s; the mutant check is still the longest part.

Run r9, 14 threads, one unattended ``make signoff``
----------------------------------------------------

r9 ran ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of fd5ff50 with an empty build folder on a
new machine (runs/signoff_r9.rst). Stage times in seconds, read from the make log: synth 48, floorplan 22, scan 20,
pdn 24, gpl 198, place 210, cts 633, grt 2,554, route 1,329, eco 4,506, final 262, gds 159, views 239. The layout
took 10,204 s (2.8 hours) to the views, 594 s less than r8, of which 673 s in the ECO stage, which now extracts in a
session of its own each round. The release run of sign-off at 10 jobs beside the project checks at 4 then took
4,015 s to its last check (rtl), so the whole command ran about 14,300 s (4.0 hours) from 23:25 to 03:22 UTC. Global
route is the longest stage before the ECO stage and ran at about 1.3 cores for most of its 2,554 s.

Run r13, 14 threads, beside the function checks
-----------------------------------------------

r13 ran the same command in a clean clone of 88ae6cd with an empty build folder (runs/signoff_r13.rst). Stage times
in seconds, from the make log: synth 118, floorplan 55, scan 54, pdn 60, gpl 514, place 396, cts 1,408, grt 4,592,
route 3,146. The unit benches, the loop_tb runs, a function check at 3 jobs and a whole ``make ci`` at nice 19 ran
beside the stages up to global route, and every stage took 1.8 to 2.7 times r9's. The ECO's first round routed the
whole block again (35,593 violations after the first pass) and took about an hour, against 4,506 s for r9's whole
ECO stage. From its start at 22:45 the run reached the ECO's second routing round after about 4.3 hours, so a layout
and its release run of sign-off no longer fit into one working session with other work beside them.

Run r14, 12 threads, beside the function checks
-----------------------------------------------

r14 ran ``make views feed-points THREADS=12`` in a clean clone of 11a9530 with an empty build folder
(runs/signoff_r14.rst), from 08:04 to 13:14 UTC. Stage times in seconds, from the make log: synth 81, floorplan 35,
scan 27, pdn 33, gpl 296, place 280, cts 804, grt 3,934, route 2,300, eco 9,549, final 350, gds 200, views 707.
Two testbench builds of about 66 minutes each, a sign-off function check at 3 jobs and a CI flow branch ran beside
the stages up to the ECO. All three ECO rounds routed the whole block again (r9: two of three), which with the
load made the ECO stage more than twice r9's. The layout took 18,596 s (5.2 hours) to the views, so with a release
run of sign-off after it the command no longer fits into one working session with other work beside it.
