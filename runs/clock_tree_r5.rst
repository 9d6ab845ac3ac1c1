Clock trees of r5b and r5c: the builder's obstruction awareness
================================================================

Runs r5b (20be12a) and r5c (88aafb1) share one placement: the ring cells seeded by the ring pins and held through
``improve_placement`` (routing_r4c.rst). r5b built the trees with the committed script of r4c; r5c adds
``-no_obstruction_aware`` to ``clock_tree_synthesis``. Figures are the clock-tree stage's reports
(``scripts/clock_report.tcl``, placement parasitics), clk_core from the clk_pll pin, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Limit
     - r4c
     - r5b
     - r5c
   * - clk_core insertion at SS, n30 / n15 / shift
     - 420
     - 337 / 398 / 363
     - 398 / 458 / 426
     - 327 / 387 / 355
   * - clk_core insertion at FF, n30 / n15 / shift
     -
     - 247 / 282 / 258
     - 314 / 348 / 325
     - 236 / 271 / 248
   * - clk_core skew at SS / FF
     - 80
     - 65 / 65
     - 117 / 130
     - 63 / 58
   * - Clock slew at TT, clk_core / clk_dfe / clk_ring
     - 60
     - 40.3 / 25.8 / 16.6
     - 39.2 / 23.7 / not read
     - 24.4 / 21.1 / 14.5
   * - clk_dfe insertion at SS, n30 / shift
     - 350
     - 247 / none given
     - 237 / 266
     - 245 / 274

In r5b the latest clk_core sinks were an SRAM clock pin (398 ps in n30) and the registers of one leaf above the
window 0 macro row (397 ps). Their tree buffers one level above the leaves, ``clkbuf_6_58`` and ``clkbuf_6_63``,
stood at x 214 to 217 um, while every leaf they drove lay at x 298 to 335 um: the wire to ``clkbuf_leaf_651``
(118 um) took 141 ps at SS and the one to ``clkbuf_sram_5`` (100 um) 144 ps. Every clk_core tree buffer above the
leaves stood at x 176 to 232 um, none over the NE arm. The builder reported that it used seven blockages from hard
placement blockages and placed macros (CTS-0201), and the line of buffers at the left edge of the window 0 row
(x 214 um) fits branch points moved off that row; the builder's code was not read to confirm it. With the
obstruction awareness off (exp2 on the same placement, then r5c), the n15 insertion fell by 71 ps and the skew by
54 ps, and ``scripts/check_clock.py`` passed on all nine reports of r5c. A buffer that lands on a macro is then
legalized beside it.

Whether r4c's machine ran the builder with the same default is not known: its logs went with it, and its tree
had no such line of buffers in the reports that were kept.
