Run r11: release runs of sign-off on r10's layout, alone after the project checks
=================================================================================

Run r11 takes the layout of record, run r10 (RTL 24fb7b7, the flow of fd5ff50, the views of 59e683c), through sign-off
again in the same build folder (a clean clone, /var/cache build folder), with ``make signoff`` changed to run the
project checks first and the sign-off command alone after them: r11a at cf3693e with 14 sign-off jobs, r11b at
62fb58b with 7. Every layout stage and the views found their inputs unchanged by content hash in both, so the files
that sign-off judged are r10's. Neither change helped, and ``make signoff`` runs sign-off beside the project checks
again, as in r10. Every timing and power figure rests on the SRAMs' typical-only Liberty and is an estimate.

The case before the change
--------------------------

r10's release run of sign-off ran beside ``scripts/project_checks.sh`` at 10 jobs and ended ``SIGNOFF FAIL
wetzlar_otas (not signed off): 28 passed; failed: rtl`` (runs/signoff_r10.rst). Its rtl check read the RTL at 23:47
UTC, began a second reading of the RTL with Yosys's coarse synthesis (``read_verilog-optimised``) at 00:44, and ended
after 4,456 s with 806 of 21,200 registers' next states differing, 111 RTL registers and 8 netlist registers
(``_115863_`` to ``_115866_``, ``_185075_`` to ``_185078_``) without a partner, and no random item.

What the rtl check does when its search runs out
------------------------------------------------

The sign-off command's source (signoff 1.6d, ``signoff/induction.py``) bounds the search for register invariants, in
which merged registers are paired and recoded states are guessed, by ``SEARCH_MINUTES = 30`` of wall-clock time. The
bound is not multiplied by ``patience``, which the command's help says multiplies every tool's time-out. When it runs
out, the search drops every guess it holds (``self.constant, self.classes = [], []``) and prints no note, so a check
whose search ran out would report the registers that synthesis merged as differing rather than a time-out. Only the
lines of that search were read; the rest of the check was not examined, and no run has shown that the bound is what
fails it.

r11a: alone after the project checks, 14 jobs
---------------------------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` at cf3693e: the project checks on all 14 threads from 02:43 to
03:31 UTC, then the sign-off command alone with 14 jobs from 03:31 to 04:31.

``checks: 25 passed, 1 failed``, the failure the listed miss of ``signoff/pending``: the rate switch at a 14 ps
clk_pll transition, 469.795 ps at SS and 469.879 ps at FF (470.156 and 470.551 ps at 8 ps). The checks' logs equal
r10's but for the clone's path and one SDC comparison at FF in shift (largest difference 0.004 ps, r10 0.000 ps): the
layout check (SLVT 1.56%, utilization 53.01% at the start and 57.50% final) and its test on floorplan copies at 54.26%
and 52.2%, the six model pairs against flat timing with no flat arc left out, the model check's test on two bad
copies, the LEF (251 pins), the nine SDCs, the clock checks, the scan shift and the four-state reset simulations.

The release run ended::

    SIGNOFF FAIL wetzlar_otas (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt,
    levels, faults

    FAIL  rtl          5 of 6 items passed, 3614 s
            fail registers: 806 of 21200 registers' next states differ from the RTL
            note: 111 registers of the RTL have no partner: u_ring_node.job_address[6], ... and 106 more
            note: 8 registers of the final netlist have no partner: _115863_, _115864_, _115865_, _115866_,
            _185075_ and 3 more

Every other check passed with r10's figures (setup +20.259 ps, hold +4.766 ps, 144.64 mW, slack 63 of 63, clocks 33
of 33, electrical 19 of 19, ir 2 of 2, drc 3 of 3 on 150 of 748 windows, lvs 7 of 7, gatesim 24 of 24, mutants 2 of 2
in 2,826 s, record 18 of 18). The rtl check read the RTL at 03:32:53; its folder held a 4 kB ABC query written at
04:13:46, 41 minutes later, and the coarse-synthesis reading began at 04:16:25 (file times). The list of points not
proved differs from r10's in six undecided bits of ``u_correlator.u_replica_rom.coefficients``, so the
check's outcome on identical files is not fixed.

r11b: alone after the project checks, 7 jobs
--------------------------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--release`` at 62fb58b: the project checks from 04:34 to 05:27 UTC (25 passed,
the rate switch the one failure with the same figures), then the sign-off command alone with 7 jobs from 05:27 to
06:57, the load average near 7. The release run ended as r11a's, ``SIGNOFF FAIL wetzlar_otas (not signed off): 28
passed; failed: rtl``, every other check with the same figures (mutants 4,945 s, drc 4,548 s, gatesim 4,330 s)::

    FAIL  rtl          5 of 6 items passed, 5506 s
            fail registers: 806 of 21200 registers' next states differ from the RTL
            note: 111 registers of the RTL have no partner: u_ring_node.job_address[6], ... and 106 more
            note: 8 registers of the final netlist have no partner: _115863_, _115864_, _115865_, _115866_,
            _185075_ and 3 more

The check read the RTL at 05:28 to 05:29, wrote ABC queries until 06:28 and began the coarse-synthesis reading at
06:41:49. Its list of points not proved differs from r11a's in three undecided bits again
(``u_correlator.u_replica_rom.coefficients[0]`` and ``[44]``, ``u_timing_loop.discard_count[0]``). With half the
machine idle the check ran longer than in r11a and failed the same way, so the load on the machine is not shown to
decide its outcome.

The rtl check alone
-------------------

After r11b, ``signoff run signoff/wetzlar_otas.toml -D build=build --out <own folder> -j 4 --only rtl`` on r10's
files, alone on the machine from 07:01 to 07:26 UTC, ended::

    PASS  rtl          7 of 7 items passed, 1466 s
            note: not a full proof: 156 of 64949 compare points rest on 20000 random cycles ...

Its registers item reads "21149 of 21305 registers' next states proved equal to the RTL" and its random item "0
differences from the RTL in 64 random runs of 20000 cycles", as r9's lone runs did. Its list of registers only in the
RTL holds seven folded bits of the first ``[[retimed]]`` list, and no netlist register is without a partner. It
began the coarse-synthesis reading 7 minutes after reading the RTL, where the release runs began it after 41 to 73
minutes.

Conclusion
----------

Three release runs of r10's layout, one beside the project checks and two alone at 14 and 7 jobs, failed only the
rtl check, each with the same signature, and the check alone on the same files passed; the same signature appeared
in r6a, r8 and r9's first release run, and r9's second release run passed. The miss is listed in
``signoff/pending`` as a fault of the sign-off command, with the lone rtl check standing in. Release 1.2 (r9) stays
the signed-off release; r10's views, with the n15 report stream and clk_core_out arcs and the early models, are not
carried by a passing release run.
