Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and seen to fail, so that a pass means something.
The bad inputs were made in scratch copies under build/, never in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Bad input
     - What it did
   * - ``scripts/check_floorplan.tcl``
     - r1's placed database with ``u_capture.u_window1_2.u_macro`` turned to R180
     - exit 1, reporting the orientation, the macro outside the core, the missing keep-out and channel blockage,
       and the macro off the bottom edge of the SW arm; also exit 1 with either database missing
   * - ``make ci-flow`` constraint check
     - an SDC name that matched nothing during bring-up
     - stopped on STA-0363 and STA-0374
   * - ``python3 model/gen_cases.py --check``
     - a case's expected.hex edited by hand (a correction changed from 6 to 7, later a second edit)
     - ``CHECK FAIL wrap_phase/expected.hex: differs``, exit 1
   * - ``scripts/cell_models.sh``
     - no output folder, and a wrong FLOW_HOME
     - exit 1 in both cases
   * - bench power-word check
     - a wrong expected NID2 power in one case
     - BENCH FAIL on that report
   * - ``tests/unit/pss_correlator/check_pss_correlator.py``
     - one coefficient changed in a copy of the replica table
     - FAIL, exit 1
   * - unit testbenches of the clock generator, the handshake, the ingress FIFO, the ring node and the frame timer
     - deliberately broken copies of the RTL (an asynchronously cleared n15 enable, toggles cleared by each side's
       own reset, FIFO pointers cleared by each side's own reset, reply bytes one cycle early, a pending
       correction never cleared)
     - each reported FAIL
   * - ``tests/unit/timing_loop_tb.v``
     - ``+expect=-900`` in place of the right oscillator correction, and a copy storing positions without the
       steering phase
     - FAIL in both; without the steering phase the correction drifted from -1000 to -50 ppb

   * - ``scripts/arming_guard_check.sh``
     - the testbench's ring_errors run with clk_pll at a 100 ns period, so that clk_core gives too few edges in the
       power-up reset
     - the guard's message came first (``ERROR 210.000 ns: monitors not armed by the reset of their domain``) and the
       script passed only because it did; a copy of the script that demanded a different first error failed
   * - ``scripts/rate_switch_sweep.sh``
     - r3's routed netlist, whose phase at the mux output is 468.2 ps against 470 ps
     - every point reported ``rate_switch: FAIL`` and the sweep ended ``rate_switch_sweep: FAIL``
   * - ``scripts/local_density.tcl``
     - r5a's power-grid database (taps only) with ``DENSITY_LIMIT=0.01``
     - ``local_density: FAIL, densest window 0.034 above the limit 0.010``, exit 1; a missing variable or a
       database without rows or placed cells stops it with an error

   * - ``scripts/check_floorplan.tcl`` and ``scripts/check_layout.tcl``, starting utilization
     - copies of r10's scan-stage database at 54.26% and 52.2% (``tests/floorplan/set_utilization.tcl``)
     - ``check_floorplan FAIL starting utilization 54.26%, target 53% +-0.5 point`` and the same at 52.20%, exit
       1. The floorplan check before its tolerance was restored passed both copies with 0 failures. CI and the
       project checks run these copies on every run (``tests/floorplan/utilization_checks.sh``)
   * - ``scripts/check_views_liberty.py``
     - the n15 SS model pair written from r10's clock-tree database with placement parasitics, once with the late
       model given as the early one and once with the timing groups of report_ready, report_data, report_valid and
       clk_core_out taken out (``tests/views/model_checks.sh``)
     - ``FAIL early output arc clk_core_out fall clk_pll rise: model 302.068 ps, flat 287.223 ps`` on the first,
       and 268 flat arcs missing from the model on the second, exit 1 on both. The project checks run both copies on
       every run (views_liberty_bad). The check before the change waived the flat arcs of clk_core and
       clk_core_out and passed models without them

The ``ci`` driver itself (``scripts/ci.sh``) counts a step that cannot run, such as the early sign-off after a
failed flow, as failed.
