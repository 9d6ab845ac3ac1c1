Run r3: the committed flow to GDS, an ECO stage, and sign-off
=============================================================

Run r3 is the first layout that the committed flow built stage by stage, from the RTL frozen at 999b035 to GDS. It
carries the answers to r2's failures: port buffers, a fanout cap of 20 and repair margins at global routing, and
the second clock-tree script (clk_pll unbuffered, SRAM clock pins on register-tree leaves). Detailed routing
converged in 39 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 0.

Sign-off on the routed layout
-----------------------------

``signoff run --only slack,electrical`` on the filled layout before any ECO (run r3pre, 6 jobs, 6 minutes) found
setup and slew close to their limits, against r2's -64 ps and 763 pins::

    fail setup/n30/SS: -0.052775 ns (at least 0), u_correlator.rom_tap[2]$_DFF_P_/QN to
         u_correlator.u_replica_rom.coefficients[26]$_DFF_P_/D; 11 of 41733 endpoints miss, by 0.3053 ns in all
    fail hold/n30/FF: -8.7e-05 ns (at least 0), u_capture.macro_hold0[181]$_DFF_P_/QN to u_capture.window_data0[53]$_DFF_P_/D
    fail hold/shift/FF: -0.005412 ns (at least 0), scan_in[12] to u_fft.compare_metric[2]$_DFFE_PP_/SI
    fail slew/n30/SS: 18 pins over; worst _116872_/C1 0.3299 ns (at most 0.32)

The flow's own routed reports gave the same setup figure (-52.8 ps). The setup misses all end in the replica ROM's
coefficient registers, decoded from rom_tap through two fanout buffers, with the capture clock 54 ps earlier than
the launch. The two worst slew misses hang on one net of 21 loads behind a BUFx2.

ECO stage
---------

The misses were small, so they were fixed on the routed database by a scripted stage, ``flow/eco.tcl``, that the
Makefile runs between detailed routing and fill. Each session loads one corner and one mode, because with both
corners loaded the fast corner takes the slow latency up to the clock divider. The parasitics are read before the
SDC, as in sign-off, because the port budgets count from the mean clock arrival. Its steps:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Step
     - Edit
     - Result (flow's extraction, SS unless named)
   * - skew
     - the 83 earliest clk_core leaves swap from SLVT to LVT
     - clk_core skew 81.5 to 75.8 ps
   * - swap
     - 241 cells on paths within 20 ps of setup, and the 6 drivers of nets with slew over 300 ps, swap from LVT to
       SLVT (same footprint and metal, no wire changes)
     - n30 setup -52.8 to +21.0 ps
   * - hold
     - endpoints within 5 ps of hold at FF, listed in n30, n15 and shift
     - 34 endpoints (33 in n30 and n15, 25 in shift)
   * - buffer
     - an HB4xp67 delay buffer ahead of each listed endpoint, only the changed nets routed again
     - none left within 5 ps in n30; router 43 violations after its first pass, 0 after the second, 12 minutes

Run r3a is r3 through the first ECO (skew, swap, hold and buffer). Its full ``signoff run`` (12 jobs, 70 minutes,
with ``--record``) ended::

    SIGNOFF FAIL wetzlar_otas (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record

Four of the five failures were only the pending rows of r2's misses, which nothing failed under any more (``nothing
fails under the pending row ...: remove the row``), and they were removed. Setup, hold, slew, the RTL-to-layout
comparison and the record all passed. After the rows were removed, ``signoff run --only slack,electrical,clocks`` on
the same layout (12 jobs, 35 minutes) passed slack and electrical and left clocks open under its own pending row::

    SIGNOFF PARTIAL wetzlar_otas (not signed off): 2 passed; open: clocks

The one real failure was the clock slew at TT::

    fail slew/n30/TT: 104.2 ps (at most 60), u_ring_node.stage[15][3]$_SDFF_PN0_/CLK; 17 of 20291 pins over

The slew was already there after routing, before the ECO (109.8 ps at SS on r3's own extraction). The leaf buffer
``clkbuf_leaf_21_clk_ring_tree`` (BUFx12, 40 ps at its output) drives 21 ring-node flops that lie from 1 to 148 um
away from it, and 11 flops of u_capture.macro_hold0 on a clk_core leaf reach 60 to 62 ps. The cluster was already
that wide in the clock-tree stage's database (flops at x = 2 to 148 um on one leaf), although the tree builder was
given a sink cluster diameter of 40 um, so the ring node's sparse flops escaped the builder's clustering.

Run r3b tried to mend this in the ECO stage. A new step gave each such leaf a second buffer of the same kind,
driven from the leaf's own input and placed among the far sinks, which moved to it, and then routed the changed
nets. The incremental route failed::

    Completing 100% with 3765517 violations.
    Error: checkConnectivity break, net sample_data[21]
    Segmentation fault

Nets that the step never touched lost their connections ("pin not visited" on a clk_core leaf among others), so
the incremental global route had replaced guides well beyond the edited nets. The step was taken out again, and the
committed flow and its build cache stand at r3a.

Run r3c tried again with the second buffer driven by the leaf itself, so that no trunk net changes, as a last step
after the hold buffers (flow c13a0ec). The step moved 55 far sinks of four leaves (clk_core leaves 706 and 710,
clk_ring leaves 18 and 21) to new buffers. The router went from 94 violations after its first pass to 0 in
15 minutes, no register clock pin was left over 55 ps at SS on the flow's extraction, and timing held: setup
+2.2 ps at SS and hold +4.3 ps at FF in every mode.

The GDS of r3c lost wires. After this route the router writes many nets as single paths that end in segments of a
few nm with no end extension, such as ``( 60990 * ) ( 60993 * 0 )`` on M2. KLayout's DEF reader warned 26 times
that it joined such paths, and sign-off's LVS found 25 M2 wires of the database missing from the GDS::

    fail gds/wires: 25 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 50.103 um,
         on M2 at 50.736 73.557 um, on M2 at 46.734 86.283 um, ...

Reading each net as one joined path silenced the warnings but left the same 25 wires missing, and the full
sign-off of r3c streamed that way also failed drc on corner-to-corner spacing (M2.S.6 at 492 places, M3.S.6 at
2,762, M4.S.2 at 2). We first took the joined paths' bends for the cause. Streaming the wires from the database
later (runs/gds_wires.rst) gave the same markers on r3c, because r3c's second incremental route had dropped the
router's 211,761 small patch rectangles, which r3a keeps. The markers belong to r3c's routing, not to the
streaming. Its clocks check passed every item, the TT clock slew included, and failed only on the pending row that
had nothing left under it, so the split does what it should. Slack, electrical, gatesim and the other checks that
had reported by then passed. The flow was set back to r3a's ECO and GDS streaming (a936084).

.. list-table:: Figures of r3a, from sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 111,527
   * - Standard-cell area
     - 18,561 um2
   * - Signal wire length
     - 841,664 um
   * - Power at the n30 workload (estimate, typical-only SRAM views)
     - 143.47 mW
   * - Setup slack, worst mode and corner
     - +2.2 ps (n30, SS), at an SRAM data pin behind a hold buffer
   * - Hold slack, worst mode and corner
     - +5.2 ps (FF, every mode)
   * - Slew, worst data pin at SS
     - 303.9 ps against 320 ps
   * - Clock slew at the registers, TT
     - 104.2 ps against 60 ps, 17 pins
   * - Mutants caught, all and control logic
     - 90% and 70%
   * - Coverage, lines and branches
     - 96.7% and 95.5%

The setup path that binds after the ECO is an SRAM write-data path on which a hold buffer now sits. It rests on the
SRAMs' typical-only view and is an estimate::

    u_fft.write_bottom_strobe$_SDFF_PN0_/QN   ->   u_fft.u_fft_store.u_macro/wd_in[121]
         1    5.2   85.6  143.5 1166.0 v hold_eco_32/Y (HB4xp67_ASAP7_75t_L)
                                    2.2   slack (MET)

Project checks on r3a
---------------------

``scripts/project_checks.sh`` on r3a: 7 passed and 4 failed. The clock check fails at the clock-tree stage and after
routing for the same reason, clk_core insertion in n15 at SS (446 and 443 ps against 420 ps). The SLVT share
(1.6%), the scan shift through all 16 chains and the four-state reset runs of the RTL and both netlists pass. The
rate switch at SS fails on the phase alone (468.175 ps against 470 ps), with every sample taken and every frame
whole. The rate switch at FF hit the 900 s limit of the simulator on the loaded machine and counted as failed. Run again
alone, it fails on the phase too, this time the low phase (469.626 ps against 470 ps, with 20.197 ps from the
clk_pll pin to the mux output), with every sample taken, every frame whole and the core reset at 0.0 ns in order.

The full sweep of core resets at SS (``scripts/rate_switch_sweep.sh``) first ran on the ECO's first swap-only netlist
with the bench as it was. Every point failed the reset order by the same 8 ps, with the generator's synchronizer
releasing after the core's. The bench clocked the core synchronizer from the mux output with no tree delay, while
the generator's synchronizer kept its clk_pll buffer, so the two released on the same edge with the tree missing.
With the tree's buffers annotated too (tests/README.rst, section Delays), the same race shows where it really
lies. The core synchronizer catches a clk_pll edge about 313 ps after the generator's does, so a release that ends
in that window reaches the core one edge earlier, and the core then leaves reset 686 ps before the generator. On
r3a at SS the sweep gave:

.. list-table:: Core reset sweep at SS on r3a (scripts/rate_switch_sweep.sh, 4 jobs)
   :header-rows: 1
   :widths: 30 70

   * - Reset release, ns into clk_div2
     - Result of the core reset check
   * - 0.1, 0.2, 0.5 to 1.1, 1.5 to 1.8
     - pass, generator first (13 points)
   * - 0.3, 0.4, 1.2, 1.3, 1.4
     - fail, the core's last stage releases 686 ps before the generator's (5 points)
   * - 0.0
     - the sweep's run hit the 900 s limit on the loaded machine; the project check's own run of this point passed

Every point failed the phase check (468.175 ps), and every point that finished took all 27 samples and saw 11 whole
frames. DR-1 is open again and the item stands in signoff/pending. The design review gives the RTL change that
would make the order certain.

Not run or not closed
---------------------

* The mutants that survive (three of all, six of the control logic) have no new test yet. tb/README.rst gives, for
  each, whether it can be seen at the ports and the test that would kill it. Five are equivalent by reading.
* The TT clock slew is open, and the ECO attempt at it (r3b) failed in routing.
* The sweep ran at SS only. At FF only the point 0.0 ns was run.
