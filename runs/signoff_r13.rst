Run r13: captures two periods ahead that take each SSB once and lie on it, and a new layout
===========================================================================================

Run r12's RTL (185b858) captured a beam in the first ~200 samples of its search window two SSB periods ahead, with
two faults. A beam that moves earlier across its window start appears near both ends of one window, and its two
entries took the same SSB, once one period ahead and once two periods ahead, so that SSB was reported and stored
twice. And a capture two periods ahead lay off its SSB by twice the beam's move per period, so a donor early in its
window that moved 3.5 samples per period stored nothing and the loop stayed in search. Run r13 covers the mends,
their tests, the function checks and a new layout. Every timing figure rests on the SRAMs' typical-only Liberty and is
an estimate.

Run r12 did not finish. Its session ended in the ECO's last hold round, and the machine that held its build folder
was replaced before the next session, so none of its stages could be resumed.

The RTL in two steps
--------------------

- 322842a: the second run pass forms the difference between its predicted peak and that of the table's last capture
  one period ahead and skips the rank when the two lie less than a capture span apart. A rank deferred by the guard
  keeps the guard's difference, the beam's move since the previous table, and the second pass adds it to the capture
  start in two new run phases. The predicted peak stays the entry time plus two periods.
- 88ae6cd: loop_tb's straddle run failed on 322842a with 9 errors. Its donor alternates 128 cycles between windows,
  so the move over one period always pointed the wrong way and each capture two periods ahead lay 8 samples off. The
  shift is now the move over the two periods that the prediction spans (the guard's difference plus the guarded
  capture's own), and, for a beam's second capture two periods ahead, the move over one period when it lies within
  4 samples, else 0.

The reference model does the same, and ``model/gen_cases.py --check`` still finds the ten cases unchanged.

Tests
-----

.. list-table:: New and changed runs, on 185b858 and on 88ae6cd
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - 185b858
     - 88ae6cd
   * - loop_tb crossing (donor 16.5 samples into window 1, 40 to 56 cycles earlier per period, CORR_ENABLE 0)
     - 4 errors: the SSB at the end of window 8 reported and stored twice, bursts 5 and 6 not stored, nine records
     - passes, ten records, each SSB once
   * - loop_tb early_drift (donor 111.5 samples into window 1, 3.5 samples earlier per period, corrections on)
     - 8 errors: no record stored, RECORD_COUNT 0, loop in search after ten periods
     - passes, six records from burst 4 on, lock at burst 7, DRIFT -1,292,705 ppb
   * - loop_tb straddle
     - passes (nine records)
     - passes (nine records); 9 errors on 322842a
   * - beam_sequencer_drift_tb, six runs
     - SSB 7 captured twice in the default run, 10 of 10 captures off by twice the move in each run at 110 samples
     - six of six pass; in each early run the captures lie 112, 56, then 0 cycles off their SSBs
   * - ``tests/unit/run_unit_benches.sh``
     -
     - 19 of 19

closed_loop, false_alarm and fade pass on 88ae6cd. crossing does not judge DRIFT, which ends at -1,039,338 ppb for
an oscillator error of -900,000 ppb: the loop places a record at its predicted peak, and when the beam changes from
two periods ahead to one, two records one SSB period apart in frame number hold measurements two periods apart. The
fit reads that period's move as drift. This is listed in tb/README.rst and left as it is.

Function checks
---------------

``make ci`` in a clean clone of b6476a5 (RTL 88ae6cd, the new loop_tb runs among the extra benches), at nice 19
beside the layout run, ended ``ci: 6 passed, 0 failed`` in 51 min 43 s. Its function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        18 of 18 items passed, 463 s
    PASS  coverage     3 of 3 items passed, 678 s
            note: lines: 95.9% by the design's own bench alone, which is what binds at a release
            note: branches: 94.7% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 3100 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

Coverage by the twelve runs alone fell from 96.6% and 95.2% (r12). No case of the twelve runs holds a beam that the
guard defers or a beam at both ends of a window, so the new shift and skip branches can only be reached by the extra
benches; the list of points that the twelve runs alone miss was not read. Over all runs, the only points of the beam
sequencer left uncovered are the two else arms of the buffer choice (``rtl/beam_sequencer.v``, lines 686 and 687).
The survivors are the five equivalent ones of tb/README.rst.

With nid2_choice
----------------

``make ci`` in a clean clone of d447d14 (the same RTL 88ae6cd, with the bench case nid2_choice in the run
``lmax8,peak_table,nid2_choice``), alone on the machine, ended ``ci: 6 passed, 0 failed`` in 31 min 47 s. Its
function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        18 of 18 items passed, 360 s
            note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 404 s
            note: lines: 96.0% by the design's own bench alone, which is what binds at a release
            note: branches: 94.8% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1905 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

Over all runs the check counted 98.1% of lines and 97.0% of branches. The mutant survivors are the five equivalent
ones of the run above (95, 98, 105, 109 and 110).

Layout
------

One unattended ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of 88ae6cd with an empty build
folder, started at 22:45 UTC. A first start on 322842a was stopped in the clock-tree stage when the straddle failure
changed the RTL.

.. list-table:: Stage figures, r13 against r12 (RTL 185b858)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r13
     - r12
   * - cells after synthesis, without the 14 macros
     - 117,830
     - 117,130
   * - starting utilization (scan stage)
     - 53.40%
     - 53.19%
   * - global route: overflow, densest 10 um window
     - 0, 78.6%
     - 0, 75.5%
   * - global route after repair, n30 / n15 / shift setup at SS, placement parasitics (ps)
     - -37.8 / +327.3 / +55.5
     - -28.6 / +325.8 / +54.0
   * - detailed route: markers
     - 0
     - 0
   * - ECO, n30 setup at SS on the route stage's extraction (ps)
     - -17.2
     - -19.6
   * - ECO, n30 / n15 / shift setup at SS on its second extraction, after its swaps (ps)
     - +21.4 / +327.7 / +55.9
     - +22.3 (n30)
   * - stage times: synth, floorplan, scan, pdn, gpl, place, cts, grt, route (s)
     - 118, 55, 54, 60, 514, 396, 1,408, 4,592, 3,146
     - 72, 27, 25, 32, 258, 256, 721, 3,179, 1,869

The stages ran 1.4 to 2.2 times longer than r12's. The function checks, the unit benches, the loop_tb runs and a
whole ``make ci`` ran beside the stages up to global route, and global routing's timing repair, which runs mostly on
one thread, took 4,592 s. The clock-tree stage read +7.2 ps setup and +7.9 ps hold. The flow's own figure after
repair at global route was -11.9 ps (global-route parasitics) from -116.1 ps before it.

runs/layout_routed_r13.jpg shows the route stage's database, before the ECO (``scripts/layout_picture.tcl``, M3
and M4 shown, supply straps hidden).

The ECO's first round swapped 355 cells to SLVT for 39 endpoints in n30 (-17.2 to +20.2 ps), sized up three slew
drivers and buffered 20 hold endpoints within 10 ps, and routed again. That detailed route rerouted the whole block
(35,593 violations after its first pass) and took about an hour. The second extraction read +16.1 ps in n30, 34 more
swaps gave +21.4 ps, and the second hold round found five endpoints in n30 and five in n15.

The run was still in that hold round's routing when this record was written, close to the end of the session, and
it ends with the session. Its final stage, GDS, views and the release run of sign-off have not run, so r13 is not
signed off and ``signoff/pending`` is unchanged. The last finished and signed-off layout remains run r9 (flow
fd5ff50, RTL 24fb7b7, release 1.2, recorded in 223051a). It lacks every change of the beam sequencer after 24fb7b7:
a beam less than about 200 samples into its search window is never captured there, so neither fault mended here
can occur on it.

Not run or not checked
----------------------

- Sign-off of the current RTL in n30, n15 and shift, the project checks and the hand-off views: not reached.
- The rtl check's 'tool:' row was not tried again, since no release run took place.
- The record in runs/signoff.csv is still r7's.
- doc/integration.rst keeps r10's figures.
