Clock-tree development r4dev: clock slew at TT and clk_core insertion in n15
============================================================================

Run r4dev is the current flow from synthesis to the clock-tree stage (``make final``, 6 threads), with every change
listed below except the generator's cells put back. Runs D to K took r4dev's placed database through variants of
``flow/clock_tree.tcl`` at 4 threads or fewer, as tree-only runs that stop before the constraints after the tree and
the timing repair, and were read in n15 at SS. Run I, the current ``flow/clock_tree.tcl``, was also taken through
the whole stage and read in every mode at SS, FF and TT. Its copy in that run differed from the file only in
comments and in where the generator's locations are recorded ahead of the tree builder, and a tree-only run of the
file as it stands gave the same figures in n15 at SS. The earlier tree-only runs A to C took r3a's placed database.
Every run was read with ``scripts/clock_report.tcl`` (placement parasitics, one mode and one corner a session) and
the current SDC. Every figure is from the clock-tree stage, and nothing here was routed.

Stage delays
------------

The clock report prints the path to the latest sink of each clock, and to the latest clk_core sink outside the
clock gates, one ``stage`` line per cell with the delay of the cell and of the wire into it. On r3a in n15 at SS::

    stage clk_core n15 SS latest 3 u_clock_gen.u_div_flop/QN DFFHQNx1_ASAP7_75t_SL 60.0 81.6
    stage clk_core n15 SS latest 6 clkroot_clk_core/Y BUFx4_ASAP7_75t_SL 42.6 157.5
    stage clk_core n15 SS latest 8 clkbuf_1_0__f_clk_core_root/Y BUFx24_ASAP7_75t_SL 50.5 238.6
    stage clk_core n15 SS latest 9 clkbuf_leaf_0_clk_core_root/Y BUFx12_ASAP7_75t_SL 63.8 302.4
    stage clk_core n15 SS latest 10 delaybuf_5_clk_core/Y BUFx24_ASAP7_75t_SL 23.9 326.3
    stage clk_core n15 SS latest 11 u_correlator.g_lane[5].u_lane.u_hold_gate.u_icg/GCLK ICGx1_ASAP7_75t_SL 35.8 362.1
    stage clk_core n15 SS latest 14 u_correlator.g_lane[5].u_lane.g_offset[0].result_re[0]$_DFF_P_/CLK SDFHx1_ASAP7_75t_L 2.3 446.2
    stage clk_core n15 SS ungated 10 clkbuf_6_58__f_clk_core_root_regs/Y BUFx24_ASAP7_75t_SL 72.5 375.1
    stage clk_core n15 SS ungated 12 u_capture.macro_hold0[264]$_DFF_P_/CLK SDFHx1_ASAP7_75t_L 9.8 429.4

The generator took 115 ps before the mux output (clk_pll pin 21.6, divider 60.0, n15 NAND 11.2, mux NAND 22.1). The
latest sink sat behind a lane clock gate, with a delay buffer that the builder had put ahead of the gate (23.9 ps)
and an ICGx1 (35.8 ps). The root BUFx4 took 42.6 ps because the register tree's first buffer had stayed 27 um away
when its own root buffer was bypassed. Most of the rest is the H-tree: each buffer drives two or three unbuffered
levels of wire, 30 to 61 fF, which takes 50 to 78 ps a stage. The latest ungated sink, 80 um from the root, reached
through 351 um of tree.

The slew at TT came from leaves far wider than the builder's 40 um diameter (10 leaves, the widest 156 um) because
the ring node's delay line was stretched over 200 um from the ring pins to the register file. One clk_core leaf by
the NE macro row had its buffer placed outside the macro's halo, 31 to 62 um from its sinks.

In r4dev the same path in n15 at SS reads::

    stage clk_core n15 SS latest 3 u_clock_gen.u_div_flop/QN DFFHQNx1_ASAP7_75t_SL 54.8 54.9
    stage clk_core n15 SS latest 5 u_clock_gen.u_mux_out_nand/Y NAND3x1_ASAP7_75t_SL 33.9 100.8
    stage clk_core n15 SS latest 6 clkroot_clk_core/Y BUFx4_ASAP7_75t_SL 36.1 136.9
    stage clk_core n15 SS latest 7 clkbuf_0_clk_core_root_regs/Y BUFx24_ASAP7_75t_SL 27.9 164.8
    stage clk_core n15 SS latest 8 clkbuf_1_1_0_clk_core_root_regs/Y BUFx24_ASAP7_75t_SL 50.9 215.7
    stage clk_core n15 SS latest 9 clkbuf_3_7_0_clk_core_root_regs/Y BUFx24_ASAP7_75t_SL 65.0 280.7
    stage clk_core n15 SS latest 10 clkbuf_6_63__f_clk_core_root_regs/Y BUFx24_ASAP7_75t_SL 74.6 355.3
    stage clk_core n15 SS latest 11 clkbuf_leaf_601_clk_core_root_regs/Y BUFx12_ASAP7_75t_SL 40.7 396.0
    stage clk_core n15 SS latest 12 u_report_stream.fifo_memory[15][55]$_DFFE_PP_/CLK SDFHx1_ASAP7_75t_L 1.1 397.1

With the generator seeded at its pin, the clk_pll wire is gone (0.1 ps) and the generator takes 101 ps. The latest
sink is now an ungated register. Of the 296 ps
after the mux, the four BUFx24 levels of the H-tree take 218 ps (28 to 75 ps each, estimated on M5), the root BUFx4
36 ps and the leaf 41 ps.

r4dev missed clk_dfe instead, 358 ps at SS in n30 and n15::

    stage clk_dfe n15 SS latest 2 u_clock_gen.u_dfe_mux_func_nand/Y NAND2xp5_ASAP7_75t_SL 82.3 99.2
    stage clk_dfe n15 SS latest 3 u_clock_gen.u_dfe_mux_out_nand/Y NAND2x1_ASAP7_75t_SL 101.8 201.0

The tree builder moves the cell that drives a tree's root to the tree's centre. It took the clk_dfe mux's output
gate from (167.0, 78.3) to (179.5, 137.7) um, 60 um from the NAND2xp5 ahead of it, which then drove 13.4 fF at
282 ps of slew. The clk_ring mux's output gate moved 43 um the same way (clk_ring 258 ps against 214 ps when put
back). The clk_core mux is not moved, because it drives only the root buffer.

Changes
-------

* Ring domain and clock generator seeded in ``flow/global_place.tcl``. The clk_ring registers and the logic fed
  only by them and the ring pins (1,492 cells, 253 um2) are laid out in data-flow order at 40% density in a 25 um
  square at the ring pins, held fixed during global placement and released for legalization. The generator's own
  cells start in the row above the clk_pll pin. A placement region was tried first: the placer counted every macro
  halo and pin channel against the region's area and diverged (``[ERROR GPL-0304] RePlAce diverged at initial
  iteration``). A first seed that also took the ring clock's scan mux to the ring pins drew the scan_mode inverter
  80 um away. That static net's 520 ps slew then entered the rate mux and the clk_dfe mux at SS (clk_dfe 359 ps), so
  those gates stay free.
* In ``flow/clock_tree.tcl`` every clock gate is an ICGx3 SLVT, and the first tree buffers are moved beside the
  root buffer after the bypass. The delay buffers ahead of a late clock gate are removed. SRAM leaves are BUFx24,
  since a BUFx12 took 48 ps and made the SRAMs the latest sinks. Leaves wider than 36 um are split by halving, with
  a buffer of the same master for each extra part, and a leaf buffer more than 20 um from its nearest sink is moved
  to its sinks. A check at the end of the stage fails it if any leaf's register sinks lie more than 40 um apart.
  The root buffer's master is the variable ``mux_buffer_master``.
* ``flow/clock_tree.tcl`` records the generator's cell locations before the tree builder and puts back any cell it
  moved. A generator gate that drives a tree gets a BUFx12 beside it (``clkroot_clk_dfe_tree``,
  ``clkroot_clk_ring_tree``), which drives the wire to the tree's first buffer at the tree's centre. Moving that
  first buffer beside the gate instead (run H) gave clk_dfe 294 ps but 65 ps of skew, against 29 ps before, because
  one BUFx24 then drove the whole top level of the tree.
* ``scripts/clock_report.tcl`` prints the stage lines and the worst clock-pin slew of each clock, and runs at TT.
  ``scripts/check_clock.py`` holds that slew to 60 ps at TT, and the Makefile's clock reports include TT.

Tried and left out
------------------

.. list-table:: Tree-only runs on r4dev's placement, n15 at SS (ns)
   :header-rows: 1

   * - Run
     - Change against r4dev's script
     - clk_core max
     - clk_core skew
     - clk_dfe max, skew
     - Clock slew
   * - r4dev's script
     - none
     - 0.397
     - 0.060
     - 0.356, 0.028
     - 0.0472
   * - D
     - trunk, the builder's root buffer at each tap bypassed, clock gate copies
     - 0.446
     - 0.069
     - 0.356, 0.028
     - 0.0633
   * - E
     - trunk, clock gate copies
     - 0.466
     - 0.066
     - 0.356, 0.028
     - 0.0633
   * - F
     - trunk
     - 0.452
     - 0.063
     - 0.356, 0.028
     - 0.0472
   * - G
     - clock gate copies
     - 0.426
     - 0.064
     - 0.356, 0.028
     - 0.0634
   * - H
     - generator put back, the first buffer beside the gate
     - 0.397
     - 0.060
     - 0.294, 0.065
     - 0.0472
   * - I
     - generator put back, a BUFx12 beside the gate
     - 0.397
     - 0.060
     - 0.259, 0.029
     - 0.0472
   * - J
     - as I, a buffer every 60 um
     - 0.408
     - 0.061
     - 0.273, 0.027
     - 0.0472
   * - K
     - as I, clusters of 16 registers
     - 0.438
     - 0.078
     - 0.280, 0.051
     - 0.0414

The trunk gave each arm a BUFx24 beside the root buffer and a BUFx24 tap at the sink nearest the centroid of that
arm's clk_core sinks (the arms split at the L's inner corner, taken from the outline), and the builder then made
one tree per tap (``-clk_nets``). It lost in every form. On F's latest ungated path the arm tree took 161 ps from
its root buffer to the leaf, against 231 ps below r4dev's root buffer, but the trunk reached that root buffer 108 ps
later (272 against 165 ps). The root BUFx4 now drove three BUFx24 (47 against 36 ps), and the trunk driver and the
tap added two stages. The builder's H-tree already starts at the inner corner, which is the centre of the L's box,
and its first levels run toward the arms' centres, so the trunk only repeated them with more stages. In D the taps
drove the trees' first levels directly. The lower arm's tree had no buffer above level 4, so its tap drove 16
level-4 buffers and 20 gate feeds, 158 fF at 100 ps of slew, and the next stage took 137 ps.

The trunk nets were estimated at M5 like every clock net (``set_wire_rc -clock -layer M5``), since this stage has
one wire estimate for all clock nets. On M7 at the kit's layer RC (12.5 ohm/um and 0.147 fF/um against 19.3 ohm/um
and 0.172 fF/um on M5), the Elmore delay of a 120 um trunk wire into a tap falls from about 29 to 17 ps, and to
about 9 ps with a double-width rule. That recovers at most 20 ps of F's 55 ps loss, so the trunk was not routed on
M6 or M7 and no rule was set for it.

The clock gate copies replaced each leaf buffer of a gated tree with an ICGx5 copy of its gate, on the gate's enable
and test enable, and took out the gate and the rest of its tree. Up to six neighbouring copies shared a feed buffer
driven from the net above the nearest register leaf, so that a copy sat at the depth of a register leaf. In r4dev's
tree the leaf feeds hang straight on level-3 nets, and 14 gate feeds landed on one of them (107 fF at 73 ps of
slew), so the level after it took 98 ps (G). The copies also raised the worst clock slew at SS from 47 to 63 ps. In
r4dev no gated register is the latest sink, so the copies had nothing to win.

The divider stays a DFFHQNx1. At 1.44 fF and 5 ps of clock slew the Liberty at SS gives 46.8 ps rising for the x1,
49.4 ps for the x2 and 55.6 ps for the x3, and at 2.88 fF 54.7, 54.2 and 59.3 ps. r4dev's divider drives 2.0 fF
(54.8 ps), so a stronger flop gains nothing. Two settings of the builder on top of I, a buffer every 60 um (J)
and clusters of 16 registers (K), put clk_core 11 and 41 ps later. From earlier runs:
a buffer every 40 um (run B) put seven BUFx24 in series and gave 456 ps in n15, and every 120 um (run C) gave
384 ps against 357 ps in the func mode.

Results
-------

.. list-table:: Clock-tree stage, ns (targets: clk_core 0.420, clk_dfe 0.350, skew 0.080, clock slew 0.060 at TT)
   :header-rows: 1

   * - Figure
     - r3a
     - A (r3a placement)
     - r4dev
     - I (r4dev placement)
   * - clk_core max, n30 / n15 / shift, SS
     - 0.382 / 0.446 / 0.403
     - 0.356 / 0.427 / 0.377
     - 0.334 / 0.397 / 0.397
     - 0.334 / 0.397 / 0.397
   * - clk_core max, n15, FF
     - 0.296
     - 0.297
     - 0.280
     - 0.280
   * - clk_core skew, SS
     - 0.064
     - 0.063
     - 0.059
     - 0.059
   * - clk_dfe max and skew, SS
     - 0.267, 0.020
     - 0.267, 0.023
     - 0.358 (shift 0.406), 0.029
     - 0.261 (shift 0.300), 0.029
   * - clk_ring skew, SS
     - 0.069
     - 0.054
     - 0.003
     - 0.003
   * - Clock slew at TT, clk_core / clk_ring
     - 0.0851 / 0.1030
     - 0.0535 / 0.0444
     - 0.0430 / 0.0163
     - 0.0430 / 0.0163
   * - Setup WNS n30 SS, hold WNS FF
     - +0.002, +0.008
     - not repaired
     - +0.000, +0.008
     - +0.000, +0.008

Run I by mode and corner, in ns. The clock slew is the worst register clock pin of all three clocks (clk_core in
every row), clk_ring's skew is 0.003 ns throughout, and the slack comes from the mode's own SDC with scan_en held.

.. list-table:: Run I, clock-tree stage (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - clk_core max / min
     - clk_core skew
     - clk_dfe max, skew
     - Clock slew
     - Setup WNS
     - Hold WNS
   * - n30
     - SS
     - 0.334 / 0.274
     - 0.059
     - 0.261, 0.029
     - 0.0472
     - +0.000
     - +0.012
   * - n30
     - FF
     - 0.243 / 0.187
     - 0.055
     - 0.181, 0.028
     - 0.0425
     - +0.265
     - +0.008
   * - n30
     - TT
     - 0.273 / 0.216
     - 0.056
     - 0.207, 0.028
     - 0.0430
     - +0.209
     - +0.011
   * - n15
     - SS
     - 0.397 / 0.338
     - 0.059
     - 0.261, 0.029
     - 0.0472
     - +0.325
     - +0.012
   * - n15
     - FF
     - 0.280 / 0.225
     - 0.055
     - 0.181, 0.028
     - 0.0425
     - +0.382
     - +0.008
   * - n15
     - TT
     - 0.319 / 0.263
     - 0.056
     - 0.207, 0.028
     - 0.0430
     - +0.361
     - +0.011
   * - shift
     - SS
     - 0.397 / 0.337
     - 0.059
     - 0.300, 0.029
     - 0.0472
     - +0.054
     - +0.014
   * - shift
     - FF
     - 0.275 / 0.220
     - 0.055
     - 0.202, 0.028
     - 0.0425
     - +0.110
     - +0.008
   * - shift
     - TT
     - 0.315 / 0.259
     - 0.056
     - 0.234, 0.028
     - 0.0430
     - +0.090
     - +0.015

The stage of run I took 1,763 s at 4 threads, and its nine clock reports 604 s, four sessions at a time. r4dev's
stage wrote its database after about 30 minutes at 6 threads, and its ``make`` target took 3,593 s with the nine
reports run one after another. The stage's own session reported ``setup_wns_ps 0.2 hold_wns_ps 7.8`` in both runs,
after 7,860 hold buffers in r4dev and 7,841 in run I.

``scripts/check_clock.py`` fails on r4dev's clock reports with three misses, and passes on run I
(``check_clock: PASS, 9 reports``)::

    n30 SS: clk_dfe insertion 0.358 ns over 0.350
    n15 SS: clk_dfe insertion 0.358 ns over 0.350
    shift SS: clk_dfe insertion 0.406 ns over 0.350
    check_clock: FAIL, 3 misses

The leaf check at the end of the stage passed in both. Earlier, ``scripts/check_clock.py`` failed on r3a's
clock-tree database (build/dev_clock/explore/r3a, 7 misses: n15 insertion and the TT slew), and the leaf check
failed on r3a's tree (``clock_tree: 10 leaves wider than 40 um``).

Not done
--------

Nothing was routed for run I, so its routed insertion and sign-off's clock slew at TT are not known. r4dev's own
layout goes on to routing without the generator put back, and its routed figures were not read here.

In n15 clk_core reaches 397 ps in r4dev and in run I, 3 ps inside the 400 ps aim and 23 ps inside the limit. The
tree builder moves by about 20 ps from run to run (runs P and Q in the record "Clock-tree development: clk_core from
477 to 358 ps in n30"), so the next tree could come out anywhere up to about 417 ps. No change tried here lowered
clk_core on this placement. The clk_core tree is the same in r4dev and run I, which is why every clk_core figure and
both slacks agree.

The trunk was never routed on M6 or M7, and no wider rule was set. Doing so needs route guides in the global-route
step and a wire estimate per net at this stage, which it does not have. The clock gate copies were only tried after
the tree builder. Copies made before it, so that the builder balances them as sinks, were not tried. The tree-only
runs D to K were read in n15 at SS only.
