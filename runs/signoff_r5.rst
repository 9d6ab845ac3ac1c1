Run r5c: routed, extracted and signed off
=========================================

Run r5c is ``make signoff THREADS=14 SIGNOFF_ARGS='--release --record'`` in a clean clone of main, on RTL 24fb7b7,
in one build folder that started empty. Four invocations were needed, each taking the next commit into the same
clone; make reran only the stages whose inputs had changed (runs/README.rst rows r5a to r5c):

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Commit
     - Stages run
     - Outcome
   * - 57ba2d1
     - synthesis to detailed placement
     - the place stage's density check failed at 87.2% by the ring pins (routing_r4c.rst)
   * - 20be12a
     - global placement to clock tree
     - stopped in global routing: 117 ps of clk_core skew from the obstruction-aware tree builder
       (clock_tree_r5.rst)
   * - 88aafb1
     - clock tree to the ECO stage
     - clock tree, global route (0 overflow) and detailed route (no marker, no antenna violation) passed; the ECO
       stage's incremental route stopped on a broken clk_ring (checkConnectivity)
   * - 2187b3d, 54f963a
     - ECO stage to sign-off
     - the ECO stage routes the whole design again; ``make feed-points`` first stopped on a feed-point list older
       than the current L, which 54f963a regenerates

ECO stage (2187b3d)
-------------------

On the route stage's extraction (n30 at SS unless named): the leaf swaps took clk_core skew from 78.9 to 74.2 ps;
the SLVT swaps took n30 setup from -35.2 to +20.4 ps (92 endpoints, 357 cells, and 5 of 7 slew drivers); n15
(+324.5 ps) and shift (+52.8 ps) needed none. One endpoint missed the 5 ps hold margin at FF, in shift
(``u_fft.top_result[77]`` SI, -6.62 ps), and got an HB2xp67 sized to its 11.6 ps shortfall. The whole design was
then routed again from a new global route, with the clock mux's M6 guides laid again: markers 34,777, 5,134,
3,639, 98, 8, 7, 7 and 0 after iterations 0 to 7, 17 minutes of router time at 14 threads; the stage took 1,876 s.

Final stage, extracted (flow/report.tcl and scripts/clock_report.tcl, parasitics before the SDC)
----------------------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - r5c final
   * - Setup WNS at SS, n30 / n15 / shift
     - 0
     - +5.0 / +324.3 / +52.6 ps
   * - Hold WNS at SS, n30 / n15 / shift
     - 0
     - +16.2 / +16.2 / +22.6 ps
   * - Hold WNS at FF, every mode
     - 0
     - -1.5 ps, one endpoint: ``u_correlator.u_delay_line.u_macro`` wd_in[38] from ``u_correlator.pass_data[38]``
   * - clk_core insertion at SS, n30 / n15 / shift
     - 420
     - 321 / 382 / 369 ps
   * - clk_core skew at SS / TT / FF
     - 80
     - 62 / 58 / 59 ps
   * - clk_core clock slew at TT
     - 60
     - 30.8 ps
   * - Cells, standard-cell area, utilization, SLVT share
     -
     - 128,278 cells (43,738 fillers not counted), 19,034 um2, 56.0%, 1.63%

``scripts/check_clock.py`` on the final reports: every insertion, skew and clock slew figure met, and ``FAIL, 3
misses``, the same -1.5 ps hold endpoint in each mode at FF.

The hold miss comes from the ECO's order: its endpoints were listed on the route stage's extraction, and the
whole-design route that followed moved this path by more than the 5 ps margin (it was not listed). n30 setup
moved from +20.4 to +5.0 ps the same way. The ECO needs a second hold listing on the new extraction, or an
incremental route that leaves the other nets' wires in place, so that the buffers' routes do not move the rest.

Project checks on the final layout (scripts/project_checks.sh)
--------------------------------------------------------------

Rate switch with extracted delays (``scripts/rate_switch_checks.sh``), 15,408 phases each, 27 samples sent and
counted, no drop, 11 frames of 64 clk_dfe cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Corner, clk_pll transition
     - Shortest high (ps)
     - Shortest low (ps)
     - Verdict
   * - SS, 8 ps
     - 470.984
     - 470.192
     - PASS
   * - SS, 14 ps
     - 471.413
     - 469.763
     - FAIL
   * - FF, 8 ps
     - 470.660
     - 470.516
     - PASS
   * - FF, 14 ps
     - 471.342
     - 469.834
     - FAIL

The 19-point core reset sweep (``scripts/rate_switch_sweep.sh``) found every point clean at both corners, the
generator released first (at 1,800 ps offset, for example: generator 3.173 ns, core stages from 3.421 ns at SS).
The FF sweep passed; the SS sweep's one run ended ``rate_switch: FAIL`` on its phase check alone (shortest low
469.763 ps), so the script reports ``FAIL (0 of 19 points not clean, 1 of 1 runs failed)``.

The four-state reset simulation of the final netlist and the scan shift through its 16 chains first stopped on a
cell without a simulation model: the clock-tree stage sizes the clock gates up to ICGx3_ASAP7_75t_SL, for which
the project had no model. With the model added (ebc6625), both passed when run again on the same netlist by the
same commands (``reset_x: PASS``, ``scan_shift: PASS``, every chain with no mismatch and no unknown). The RTL and
synthesized-netlist reset simulations passed in the first run. The views checks that had ended when this was
written (SDC in every mode at SS and TT, n15 and n30 at FF; Liberty models of n30 and n15 at SS and TT) passed.

Sign-off
--------

``make signoff`` passed ``--release --record`` to the sign-off command, which refused the pair
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``); the Makefile
now says so and records in a run of its own. The release run was then started by hand on the same build folder
(``signoff run signoff/wetzlar_otas.toml -D build=... --out .../signoff/release -j 10 --release``, 00:11 UTC). When
this record was written (01:03 UTC) it had given::

    PASS  lock, size, structure, design (14), placement, bench (18), equiv, coverage, lvs (7), crossings (20),
          grid (7), power (5), parasitics (3), corners (14), macros (15), gatesim (24), drc (3, 2,903 s)
    FAIL  electrical   16 of 19 items passed
          fail slew/n30/SS: 13 pins over; worst u_clock_gen.u_ring_mux_out_nand/B 0.3431 ns (at most 0.32),
          _122161_/A1 0.3396 ns (at most 0.32)   [the same in n15 and shift]
    FAIL  slack        60 of 63 items passed
          fail hold/n30/FF: -0.001458 ns (at least 0), u_correlator.pass_data[38]$_DFFE_PP_/QN to
          u_correlator.u_delay_line.u_macro/wd_in[38]; 1 of 43299 endpoints miss   [the same in n15 and shift]

Setup passed in every mode and corner, and DRC passed. The mutant check and the remaining ones were still
running, so the verdict line is not recorded here; it cannot be PASS with the two failures above and
the rows of signoff/pending. The slew misses are new against the flow's ECO, which swapped slew drivers to 300 ps
on the route stage's extraction: the whole-design route that followed moved 13 data pins over 320 ps at SS, the
worst the ring clock mux's static input (343 ps). Both misses have the same cause, the ECO's order, and the next
ECO round has to list slew and hold again on the extraction of its own route.
