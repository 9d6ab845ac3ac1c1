Run r14: the beam sequencer's turns and the loop's record placement, laid out
=============================================================================

RTL 88ae6cd left two faults in the captures two SSB periods ahead. A case B beam early in its window whose pair
partner lies at the end of the window before was never captured: the partner's capture one period ahead was issued
first, and the early beam's capture two periods ahead, 1,096 samples after it, was skipped as if it held the same
SSB, in every window. And the timing loop placed each record at its predicted peak, one SSB period after the
measured peak or two for a capture two periods ahead, so a beam that crosses its window start and changes from
captures two periods ahead to captures one period ahead stepped the drift fit by one period's move. Run r14 covers
the mends, their tests, the function checks and a layout of the mended RTL. Every timing figure rests on the SRAMs'
typical-only Liberty and is an estimate.

The RTL
-------

11a9530 changes two units.

- ``beam_sequencer``: the table's first beam that was starved in the previous table and goes two periods ahead is
  pending, with its peak one period ahead. A later beam of the first pass that is not starved and lies less than a
  capture span from that peak is skipped, so it is starved in the next table. A capture two periods ahead that the
  second pass skips within 2^13 cycles of the table's last capture one period ahead holds the same SSB and counts
  as served; one further away counts as starved. The two beams of a case B pair now take turns, as a fresh table's
  pair does.
- ``timing_loop``: every record is placed one SSB_PERIOD after its measured peak, also for a capture two periods
  ahead (``intake_placed``), so T0, x and the frame number of all records lie on one scale. The frame error is
  unchanged when SSB_PERIOD is a whole number of frames.

The reference model follows both rules, and ``model/gen_cases.py --check`` found the eleven cases of 8a850c8
unchanged.

Tests
-----

.. list-table:: New and changed runs, on the RTL before (8a850c8) and after (11a9530) the mends
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - 8a850c8
     - 11a9530
   * - beam_pair (case B SSB 0 2,745 samples into each window, SSB 1 1,096 samples later)
     - 3 errors: SSB 0 captured in bursts 1 to 7, SSB 1 never (report mismatches where SSB 1 of bursts 4, 6 and 8
       is expected)
     - passes: SSB 0 in bursts 1, 2, 4 and 6, SSB 1 in bursts 4, 6 and 8, no SSB twice
   * - drift_crossing (case B SSB 2, 2.63 samples earlier every period, crossing the start of window 9)
     - 3 errors: DRIFT after the eleventh record -1,104,648 ppb, at the end -1,101,993 against the model's -990,271
     - passes: DRIFT after the eleventh record -994,935 ppb, within 5,000 ppb of the oscillator error
   * - loop_tb crossing, now judging OSC_CORR against the sample-grid bound at every fit
     - 8 errors: DRIFT outside the bound from the record after the crossing, ending at -1,039,338 ppb (-900,000)
     - passes, DRIFT ends at -906,597 ppb (bound 50,124 ppb)
   * - loop_tb straddle, early_drift, closed_loop, false_alarm, fade
     - straddle and early_drift pass (others not run)
     - all pass
   * - ``tests/unit/run_unit_benches.sh``
     -
     - 19 of 19
   * - the design's twelve runs, hf_timeout and early_beam (bench built from 8a850c8's testbench)
     -
     - 14 of 14 pass

loop_tb needed one change of its own: with records placed one period after the measured peak, a report judged two
periods ahead when it was not moves the record along the fit. The bench now takes the candidate measured peak that
lies nearer to a PSS peak that it placed, and falls back to the old window rule only on a tie. With the window rule
alone, straddle failed on 11a9530 (DRIFT 1,234,568 ppb against a specified 1,543,210 at the fourth record).

Function checks
---------------

``signoff run signoff/wetzlar_otas.toml --only lock,design,bench,coverage,mutants -j 3`` in a clean clone of
7a73202 (RTL 11a9530, both new cases in the design's bench), at nice 19 beside the layout run, in 101 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        18 of 18 items passed, 879 s
    PASS  coverage     3 of 3 items passed, 1359 s
            note: lines: 97.5% by the design's own bench alone, which is what binds at a release
            note: branches: 96.2% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 6082 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

Coverage by the twelve runs alone rose from 96.0% and 94.8% (d447d14), since beam_pair and drift_crossing reach
the beam sequencer's two-period branches and the loop's late intake. The five mutant survivors are the equivalent
ones of tb/README.rst (95, 98, 105, 109, 110). The bench's runs took 131 s in all, and the two list runs with the
new cases are each about 50 s, over the sign-off's 40 s guide.

Layout
------

r14 is ``make views feed-points THREADS=12`` in a clean clone of 11a9530 with an empty build folder, started at
08:04 UTC, with the function checks, the testbench builds and the floorplan trial below running beside it.

.. list-table:: Stage times at 12 threads, seconds, from the make log
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - r14
     - r9 (14 threads, alone)
   * - gpl, place, cts
     - 296, 280, 804
     - 198, 210, 633
   * - grt, route
     - 3,934, 2,300
     - 2,554, 1,329
   * - eco
     - 9,549
     - 4,506
   * - final, gds, views
     - 350, 200, 707
     - 262, 159, 239

Synthesis gave 118,622 cells (r13: 117,830), and the scan stage starts at 53.56% on the frozen L (r13: 53.40%).
Global routing ended without overflow, with -44.5 ps before and -14.1 ps after its repair on the stage's two-corner
line and -38.6 ps in n30 at SS on the one-corner report (r13: -37.8 ps), and a densest 10 um window of 79.2%.
Detailed routing ended with 0 violations. The ECO stage ran all three rounds, and each routed the whole
block again (about 36,000 markers after the first pass, 0 at the end of each):

.. code-block:: text

    round 1  n30 setup -28.7 ps before, 385 SLVT swaps, 3 slew drivers sized up, +20.8 ps after;
             hold: 14 endpoints buffered
    round 2  n30 +21.9 ps, no swap; hold (2 ps trigger, 10 ps margin): 54 endpoints, 44 delay cells
    round 3  n30 +22.8 ps after 22 swaps; hold: 1 endpoint, 1 delay cell, 1 cell sized up; routed again

Round 2 found hold misses of up to 22.6 ps at FF that round 1's new route had made, mostly at capture-window macro
inputs (``wd_in``, ``ce_in``) and the scan inputs of ``macro_hold`` registers. The final stage's reports on its own
extraction then read setup +10.8 / +325.8 / +54.0 ps in n30 / n15 / shift at SS and hold +17.1 / +17.1 / +27.5 ps
at SS and +2.8 ps in every mode at FF (r9: +20.3 ps and +4.8 ps). The final database holds 130,025 cells (r10:
128,737), 2,298 of them SLVT (1.77%), and the cells fill 57.99% of the L.

Starting utilization and the floorplan after r14
------------------------------------------------

53.56% is 0.06 point over the half point that the 53% target allows, so r14's own check (``scripts/check_layout.tcl``)
and CI's floorplan check fail on it. The die, the notch and the pins are frozen, so f0d40d4 moves only the core's
four outer edges out by one row and five sites (core margin 1.08 to 0.81 um, ``pin_margin`` keeps 1.08 um for the
notch and the pin spans). The L then holds 52,288 um2 of core instead of 52,069, and the same netlist starts at
53.33%. On that floorplan, the die polygon and all 251 pins equal r14's (read from both databases), ``make
ci-flow`` passed (``check_floorplan: utilization 0.5333 ... 0 failures``, both bad copies fail as they must), and
``signoff --early`` on its placed database passed (lock, placement, exceptions, constrained, sdc). Nothing past
global placement has been run on it: r14, on the previous floorplan, is the layout of record.

Sign-off
--------

No release run of sign-off ran on r14. The layout reached its hand-off views at 13:14 UTC, after 5.2 hours with
the other work beside it, and a release run with the project checks takes about 70 minutes more, which did not fit
into the session. Instead ``signoff run signoff/wetzlar_otas.toml -D build=build --only
slack,clocks,electrical,routing,ir --out build/signoff/r14_timing -j 14`` ran in r14's clone from 13:15 UTC::

    PASS  electrical   19 of 19 items passed, 699 s
    PASS  slack        63 of 63 items passed, 702 s
    PASS  clocks       33 of 33 items passed, 1322 s

Its slack tables read setup +10.8 / +325.8 / +54.0 ps in n30 / n15 / shift at SS and hold +17.1 ps at SS and +2.8 ps
at FF in every mode, the final stage's figures. The routing and ir checks had not ended when this was written. The
project checks (``scripts/project_checks.sh``) did not run, so the rate switch, the clock figures of
``scripts/check_clock.py`` and the views checks have no r14 figure, and ``scripts/check_layout.tcl`` would fail on
its starting utilization of 53.56%. The rows of ``signoff/pending`` are unchanged, since no release run could
confirm or clear them, and the rtl check's 'tool:' row was not tried again.

What was not run or not checked
-------------------------------

* A release run of sign-off and the project checks on r14.
* A layout on f0d40d4's floorplan beyond global placement.
* The old RTL on the two list runs that now hold the new cases; each case was run alone there.
