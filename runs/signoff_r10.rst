Run r10: r9's layout rebuilt on a new machine, with the late and early timing models
====================================================================================

Run r10 builds the layout of r9 again from an empty build folder, because the machine was replaced and r9's build
folder was gone, and builds the hand-off views with the view writer of 1415fc9: a late and an early model per mode
and corner, the n15 models with the report stream and clk_core_out related to clk_pll through the divider. The
layout stages ran as ``make gds feed-points THREADS=14`` in a clean clone of ece119c (RTL 24fb7b7, the flow of
fd5ff50: no flow, constraint or RTL file has changed since). The clone was then brought to 59e683c and one
unattended ``make signoff THREADS=14 SIGNOFF_ARGS=--release`` found every layout stage's inputs unchanged by content
hash, built the feed points and the views, and ran the release run of sign-off beside ``scripts/project_checks.sh``.

Layout
------

.. list-table:: Stage times at 14 threads, seconds, from the make log
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - r10
     - r9
   * - synth, floorplan, scan, pdn
     - 51, 22, 24, 31
     - 48, 22, 20, 24
   * - gpl, place
     - 198, 204
     - 198, 210
   * - cts, grt, route
     - 658, 2,830, 2,126
     - 633, 2,554, 1,329
   * - eco
     - 4,735
     - 4,506
   * - final, gds, views
     - 271, 158, 599
     - 262, 159, 239

Global and detailed routing ran beside the development of the view writer and beside a CI run at nice 19, which
accounts for their longer times. The views now take 599 s, since each corner writes its n30 and n15 models one after
the other.

Every figure of the final stage equals r9's: setup +20.3 / +326.9 / +55.2 ps in n30 / n15 / shift at SS and +249.6 /
+382.7 / +110.9 ps at FF, hold +20.2 / +20.2 / +20.0 ps at SS and +4.8 ps in every mode at FF; 128,731 cells,
utilization 57.50% final, 2,003 SLVT cells; clk_core insertion 327 / 388 / 369 ps (n30 / n15 / shift) at SS with 61
ps of skew, clk_dfe 24 ps and clk_ring 4 ps of skew. The layout picture drawn from r10's final database is
byte-identical to runs/layout_routed_r9.jpg, so it is not committed again. Every timing figure rests on the SRAMs'
typical-only Liberty and is an estimate.

Hand-off views
--------------

The six model pairs were written as 298 clock-to-output groups each (149 late and 149 early). The n15 models relate
17 more check groups to clk_pll (setup and hold of report_ready, setup of scan_in[0] to scan_in[13] and of
rst_core_n), and their clk_pll insertion
covers clk_core's registers (at SS 276.0 to 356.5 ps from an ideal edge at the pin, at FF 186.4 to 249.5 ps).

Project checks (scripts/project_checks.sh)
------------------------------------------

``checks: 25 passed, 1 failed``, the failure the listed miss of ``signoff/pending``: the rate switch at a 14 ps
clk_pll transition, 469.795 ps at SS and 469.879 ps at FF (470.156 and 470.551 ps at 8 ps), as on r9. The new
checks pass: the layout check fails as it must on floorplan copies at 54.26% and 52.2%, the six model pairs match flat
timing with no flat arc left out (335 input arcs to 0.0001 ps, 298 late and 298 early output arcs to 0.0005 ps,
insertion to 0.0009 ps), and the model check fails on the n15 SS pair without early arcs (``FAIL early output arc
clk_core_out fall clk_pll rise: model 275.397 ps, flat 261.524 ps``) and without the report stream (268 flat arcs
missing). The LEF check found 251 pins and the SDC check every endpoint in place.

Release run of sign-off
-----------------------

The run ended::

    SIGNOFF FAIL wetzlar_otas (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every other check passed (slack 63 of 63, clocks 33 of 33, electrical 19 of 19, ir 2 of 2, power 5 of 5 at 144.64
mW, drc 3 of 3, routing 6 of 6, lvs 7 of 7, gatesim 24 of 24, mutants 2 of 2, record 18 of 18). The rtl check failed
after 4,456 s with r9's signature::

    FAIL  rtl          5 of 6 items passed, 4456 s
            fail registers: 806 of 21200 registers' next states differ from the RTL
            note: 111 registers of the RTL have no partner: u_ring_node.job_address[6], ... and 106 more
            note: 8 registers of the final netlist have no partner: _115863_, _115864_, _115865_, _115866_,
            _185075_ and 3 more

On r9 the same files then passed the rtl check alone and a second release run alone. A lone ``--only rtl`` run on
r10 was started and stopped unfinished, and no second release run was made, so r10 is not signed off and r9 stays
release 1.2.
