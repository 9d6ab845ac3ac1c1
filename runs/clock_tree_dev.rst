Clock-tree development: clk_core from 477 to 358 ps in n30
==========================================================

These runs took the placed database of r1, and later of r2, through successive versions of ``flow/clock_tree.tcl`` at 4 threads, one
version a run, and read the latest and earliest sinks of every clock with ``scripts/clock_report.tcl`` (placement
parasitics, one mode and one corner a session). Each change below answers a path that was traced in the run
before it.

* clk_pll no longer passes through the tree builder's buffers. The builder gave the eleven clk_pll synchronizer and
  divider flops a register tree whose first two BUFx12 also lay ahead of the rate mux (46 ps) and the divider
  (69 ps). The script removes exactly the buffers and dummy loads on the pin's net. The pin drives the divider flop
  and the n30 NAND, and one BUFx4 drives the other flops.
* A BUFx4 beside the rate mux drives the tree. The mux's NAND3x1 had driven 6.8 fF at 103 ps of slew.
* The builder's delay padding on the register branch and the branch's extra root buffer are removed. They had made
  the gated registers about 30 ps early.
* Clusters of 20 sinks within 40 um, a buffer every 80 um, BUFx16f and BUFx24 allowed, and clock gates clustered in
  pairs. Paths went from about ten buffer levels to six or seven.
* The first buffer of a late gated tree moves next to its clock gate (about 25 ps), and a leaf more than 60 ps ahead
  of the latest sink gets a BUFx4 in front (skew from 80 to 64 ps).
* Each SRAM clock pin (25 fF) gets its own BUFx12 at the macro's edge, fed from the net that feeds the nearest leaf.
  In c1 two of them had shared one BUFx8 leaf.
* The divider's QN drives only the n15 NAND, and its other loads sit behind a BUFx2 (65 to 48 ps).

.. list-table:: Run P at SS, in ns (targets: clk_core 0.420 from the clk_pll pin, clk_dfe 0.350, skew 0.080)
   :header-rows: 1

   * - Clock
     - Mode
     - Min
     - Max
     - Skew
   * - clk_core
     - n30
     - 0.294
     - 0.358
     - 0.064
   * - clk_core
     - n15
     - 0.356
     - 0.420
     - 0.064
   * - clk_core
     - shift
     - 0.311
     - 0.375
     - 0.064
   * - clk_dfe
     - n30, n15
     - 0.230
     - 0.253
     - 0.023
   * - clk_ring
     - n30, n15
     - 0.436
     - 0.463
     - 0.027

At FF every clock stayed within its target. Run P missed shift hold at the scan_in ports by 50 ps (FF), because the
chain ports were still timed against clk_scan at the pin. The SDC now times each chain port from its own tree's mean
arrival and keeps their hold budget in the flow's func mode. Run Q, with that SDC, cleared shift hold (+8 ps at FF)
but its tree came out differently and clk_core in n15 reached 0.439 ns at SS, 19 ps over. The tree builder's result
moves by about 20 ps from run to run with small changes of its input, so the n15 target has no margin.

In n15 the generator costs about 92 ps before the mux output (pin 11, divider 48, n15 NAND 12, mux NAND 21 ps) and the
tree about 328 ps after it, against the 275 ps that the plan gives the tree. The upper 80 um stages on M5 take 45 to
65 ps each, and the latest sinks lie behind the clock gates (ICGx1 35 ps and a three-level gated tree). Meeting n15
with margin needs another 20 to 30 ps, for example a hand-built upper trunk or stronger clock gates.

Hold repair still runs with both corners loaded in one session, and added 7,818 buffers in run P. Nothing here was
checked with routed parasitics; run r3 is the first whose trees are reported after routing.
