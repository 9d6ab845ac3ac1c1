Rate-switch phase at the mux output: cause and fix
==================================================

r3a's rate-switch simulation gave a shortest high phase of 468.175 ps at SS and a shortest low phase of 469.626 ps
at FF, against 470 ps. The high-phase error was -2.41 ps at SS and +0.96 ps at FF. We split it over the parts of the
n30 path, using the delay files of that run (``build/ratesim/ss`` and ``build/ratesim/ff``, routed r3a with its
extracted SPEF, max column at SS and min column at FF as in the project checks). The bench measures at the output
of ``u_mux_out_nand``, so a high phase there is 470.588 ps plus the delay of the clk_pll fall through the path minus
that of the rise.

.. list-table:: r3a n30 path, delay of the rising and falling output edge of each part (ps)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Part
     - SS rise
     - SS fall
     - SS rise - fall
     - FF rise
     - FF fall
     - FF rise - fall
   * - clk_pll net, pin to ``u_mux_n30_nand/A``
     - 19.702
     - 16.954
     - +2.748
     - 9.512
     - 8.986
     - +0.526
   * - ``u_mux_n30_nand`` A to Y
     - 19.941
     - 10.495
     - +9.446
     - 8.504
     - 4.364
     - +4.140
   * - n30_leg net
     - 0.094
     - 0.094
     - 0.000
     - 0.058
     - 0.057
     - +0.001
   * - ``u_mux_out_nand`` A to Y
     - 15.434
     - 6.323
     - +9.111
     - 6.264
     - 3.611
     - +2.653
   * - clk_core net, mux to root buffer
     - 0.020
     - 0.020
     - 0.000
     - 0.019
     - 0.018
     - +0.001
   * - ``clkroot_clk_core`` (BUFx4)
     - 38.898
     - 36.674
     - +2.224
     - 18.039
     - 18.249
     - -0.210

The high-phase error is the n30 gate's rise minus fall, less the clk_pll net's and the output gate's, plus the
n30_leg net's: -2.748 + 9.446 + 0.000 - 9.111 = -2.413 ps at SS and -0.526 + 4.140 + 0.001 - 2.653 = +0.962 ps at FF,
which is the simulation's result to 1 fs. The only part whose rise minus fall changes sign is the root buffer, and
it lies behind the measured pin. The two local nets are below 0.1 ps and are not the cause. The sign change of the
total comes from two model effects whose weight differs between the corners, and from one property of the gate:

* The clk_pll net term is the SDC's driving cell (a BUFx2 LVT) working into the router's route, 22 um of M2 from the
  M5 pin to the mux (930 ohm, 4.0 fF with coupling). Its weaker pull-up makes the rise 2.75 ps slower than the fall at
  SS but only 0.53 ps at FF, and it brings 44 ps (rise) and 35 ps (fall) edges to the n30 gate at SS.
* The timer keeps one slew per pin, the worst over all arcs into it (the largest for the max column, the smallest
  for the min column). At both mux gates the static side inputs (n30 enable, functional_mode, the n15 and scan legs)
  set that slew. At SS the output gate's pin A got 58.8 ps rising and 33.5 ps falling, where the clock arc alone gives
  21.7 and 18.3 ps, and its rise delay came out 3.1 ps too long. At FF the smallest slew is the clock arc's within
  2 ps, so the FF figures hold. The circuit itself never sees these slews, because the side inputs do not switch while
  clk_pll runs in n30.
* A NAND3x1 entered on pin A delays its rising output more as the input edge slows, and its falling output hardly
  changes (Liberty, 0.19 ps per ps at SS, 0.16 at FF). With both gates, the high phase grows by about 0.13 ps per ps
  of clk_pll transition at either corner. This is why the transition has to be stated.

Fix
---

* The SDC states the clk_pll transition at the pin as an ideal ramp with a smallest and a largest value, and clk_pll
  no longer has the BUFx2 driving cell. The pin-to-gate rise and fall are then equal (2.50 ps at SS, 2.16 ps at FF on
  r3a's route).
* ``flow/clock_mux.tcl`` keeps the n30 gate, the output gate, the root buffer, clk_pll, n30_leg and the mux output
  net out of every repair step (dont_touch), checks that the mux output drives exactly one BUFx2 to BUFx4, and after
  global routing replaces clk_pll's guides by an M6 trunk in the n30 gate's row with stacks down to the three loads.
  Detailed routing then follows them. The global-route repair, hold buffering and the ECO steps leave these cells and
  nets alone (the ECO only swaps LVT cells to SLVT and clock leaves from SLVT to LVT, and these are SLVT cells that
  drive no sink), and r3a's reports confirm that none of them was touched.
* The clock-tree stage places one BUFx4 (``mux_buffer_master``) beside the mux, which is kept.

Not yet judged
--------------

The fix has not been through a routed layout yet. It has to be judged with routed extraction at SS and FF, at the
smallest and the largest stated clk_pll transition, by scripts/rate_switch_sim.sh on the next routed layout. The
r3a figures above were read from that run's delay files, which are no longer at hand, so the table is kept as it
was measured.
