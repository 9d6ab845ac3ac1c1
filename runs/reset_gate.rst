Core reset gate: removal and recovery before and after the exception
====================================================================

The core reset synchronizer's asynchronous input is rst_core_n ANDed with the generator's released reset
(``u_core_reset_gate``), so that the generator leaves reset first by construction (DR-1). The gate makes a timed path
from ``u_clock_gen.u_pll_reset_sync.hold_stage2`` on clk_pll to the clear pins of ``u_core_reset_sync``'s first pair
on clk_core. Its release comes about 0.1 ns after a clk_pll edge, and the clk_core edge made from the same clk_pll
edge comes after the whole clk_core tree, so the removal check fails by about a clock tree's insertion. The pair is
itself a synchronizer, so the SDC drops the removal check of exactly this path in n30 and n15 (shift drops every
clk_pll to clk_core hold check already) and leaves recovery timed.

We ran ``report_checks`` on the two clear pins of layout dev1 (RTL fe69a7e, the development layout of this change,
clock-tree stage with placement parasitics and propagated clocks), once with the committed SDC and once with a
scratch copy that lacks only the exception. One corner was loaded per session.

.. list-table:: Clear pins of u_core_reset_sync's first pair, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - Removal, without the exception
     - Removal, with it
     - Recovery, with it
   * - n30 SS
     - -274.4 (clear_stage1)
     - no path
     - +1070.8
   * - n30 FF
     - -226.7
     - no path
     - +1061.9
   * - n15 SS
     - -337.5
     - no path
     - +1093.9
   * - n15 FF
     - -264.3
     - no path
     - +1064.1

The failing removal path in n15 at SS, without the exception::

    941.2  941.2   clock clk_pll (rise edge)
     24.8  965.9   clock network delay (propagated)
     49.8 1015.7 v u_clock_gen.u_pll_reset_sync.hold_stage2$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
     20.6 1036.4 ^ _112853_/Y (INVx1_ASAP7_75t_L)
     27.9 1064.3 ^ u_core_reset_gate/Y (AND2x2_ASAP7_75t_SL)
      1.7 1065.9 ^ u_core_reset_sync.clear_stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
    941.2  941.2   clock clk_core (rise edge)
    420.3 1361.5   clock network delay (propagated)
     33.9 1403.4   library removal time
           -337.5   slack (VIOLATED)

With the exception, ``report_checks -path_delay min`` to the two pins finds no path in any of the four sessions, and
the recovery check stays in the asynchronous path group with over 1 ns of slack. These figures are from the
clock-tree stage. The routed figures and the 19-point reset sweep at SS and FF on a routed layout of this RTL have
not been run yet.
