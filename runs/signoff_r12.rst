Run r12: the beam sequencer's captures two periods ahead, function checks and a new layout
==========================================================================================

A beam whose PSS peak lay less than about 203 samples after the start of its search window was found in every
window and never captured: the peak tracker emits a window's tables 65 samples after the window end, the sequencer
set the capture start of a beam with peak time t to t + P - 135 samples and skipped the beam when that start had
passed, so the beam was starved in every window and the loop never left search. Run r12 covers the mend in the RTL,
its tests, the function checks on the new RTL and a new layout of it. Every timing figure rests on the SRAMs'
typical-only Liberty and is an estimate.

The RTL in three steps
----------------------

- 198b9a6: the run step makes a second pass that serves, two periods ahead, the ranks whose start one period ahead
  had passed, with ``cap_burst`` one higher; ``cap_late`` travels through ``ssb_capture`` and ``ssb_fft`` to the
  timing loop, which takes the measured peak two periods before the predicted one. The reference model does the
  same, and the case generator keeps every first-period start out of 40 to 104 samples into its window. New case
  early_beam and unit bench ``beam_sequencer_late_tb``.
- f6ef337: a beam near the boundary whose position moves by a sample from window to window was captured twice in a
  window (the unit bench with ``+wobble``, built against 198b9a6, shows it: the two straddle runs fail with the
  beam captured twice in three windows). The sequencer keeps the predicted peak of the last capture two periods
  ahead, and the next table takes a beam whose prediction one period ahead lies within 2^13 cycles of it two
  periods ahead as well.
- 185b858: the guard of f6ef337 compared peak times only. In loop_tb's false_alarm and fade, the table of a window
  in which the faded donor lost to a spurious NID2 2 entry 53 samples into the window captured that entry two
  periods ahead, and the next table's donor, 349 samples from it, was taken for the same SSB and deferred. The
  guard now also needs the same NID2.

Tests
-----

- early_beam (bench run, extra bench of the sign-off): on RTL 0f6aea0, before the mend, ``BENCH FAIL early_beam:
  5 errors`` with no SSB report against the model's four, RECORD_COUNT 0, SSB_COUNT 0, LAST_CELL 0 and the loop in
  search. On 185b858 it passes: four SSB reports of bursts 2 to 5, one correction, every register as modelled.
- ``tests/unit/run_unit_benches.sh``: 13 of 13 on 185b858. With ``RTL_DIR`` at the RTL of 198b9a6, 11 of 13: the two
  straddle runs fail, as they must.
- loop_tb straddle (extra bench, written for mutant 109 below): passes on 185b858 (nine donor records, each two
  periods ahead) and fails with 9 errors on a scratch copy with the mutant applied by hand.
- loop_tb false_alarm and fade fail on 185b858 with HOLDOVER_FRAMES 3 and pass with 4, the setting they now use
  (tb/README.rst, section loop_tb).
- ``model/gen_cases.py --check``: the ten cases match, the nine earlier ones unchanged by the new rules.

Function checks on RTL 185b858
------------------------------

``signoff run signoff/wetzlar_otas.toml --only lock,design,bench,coverage,mutants -j 3`` in a clean clone of
9fc37a5 (RTL 185b858, loop_tb with HOLDOVER_FRAMES 4, before the straddle run), beside the layout run at nice 19::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        18 of 18 items passed, 613 s
    PASS  coverage     3 of 3 items passed, 840 s
            note: lines: 96.6% by the design's own bench alone, which is what binds at a release
            note: branches: 95.2% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 3478 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release

The survivors are the five equivalent ones under new numbers and 109, the guard's ``late_peak`` (tb/README.rst,
section Surviving mutants). The same check on f6ef337 had failed coverage and mutants on loop_tb false_alarm. Run
again in a clean clone of 4192968, with loop_tb's straddle run among the extra benches, it passed every item again
(bench 18 of 18 in 730 s, coverage 96.6% and 95.2% in 1,046 s, mutants 100.0% and 70.0% by the design's own bench
in 3,631 s), and its survivors were the five equivalent ones: straddle catches 109.

Layout
------

One unattended ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` in a clean clone of 185b858 with an empty build
folder, started at 12:23 UTC. Two earlier starts, on 198b9a6 and on f6ef337, were stopped at global placement and
global route when their RTL changed.

.. list-table:: Stage figures, r12 against r10 (RTL 24fb7b7)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r12
     - r10
   * - cells after synthesis, without the 14 macros
     - 117,130
     - 116,571
   * - starting utilization (scan stage)
     - 53.19%
     - 53.01%
   * - global route: overflow, densest 10 um window
     - 0, 75.5%
     - 0, 76.6%
   * - global route after repair, n30 / n15 / shift setup at SS, placement parasitics (ps)
     - -28.6 / +325.8 / +54.0
     - -16.8 / +326.5 / +54.7
   * - stage times: synth, floorplan, scan, pdn, gpl, place, cts, grt (s)
     - 72, 27, 25, 32, 258, 256, 721, 3,179
     - 51, 22, 24, 31, 198, 204, 658, 2,830

The n30 path that limits global route runs from the ring access's request register to ``u_register_file.ssb_period``.
Detailed routing took 1,869 s and ended with no marker (r10: none). The ECO started from -19.6 ps in n30 at SS on
the route stage's extraction (r10: -3.3 ps). Its first round swapped 323 cells to SLVT for 53 endpoints (+21.3 ps),
buffered 60 hold endpoints and routed again; the second swapped 154 more (+22.3 ps) and buffered 2; the third
extraction read +23.9 / +326.7 / +54.9 ps in n30 / n15 / shift at SS and needed no swap, and clk_core's skew read 62
ps. The ECO's last hold round, the final stage, the views and the release run of sign-off had not finished when this
record was written, so r12 is not signed off, and the run ends with this session.

A ``make ci-flow`` started by mistake in another clone with the r12 build folder given as an absolute path found
different input hashes (the hash covers the file names) and ran floorplan, scan and pdn again into that folder and
began global placement; it was stopped at 15:09, before gpl.odb was written. The stages after it keep their
files, but a later ``make`` in the clone will run floorplan to gpl again before it can find the later stages
unchanged.
