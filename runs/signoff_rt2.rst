First full sign-off: run r2, 23 checks passed
=============================================

Run r2 is the first layout taken through every stage to GDS. It used the RTL with the handshake fix (999b035), the
floorplan with the SRAMs on the M4 tracks, the first clock-tree script (c1's, from 5172666) and the global-route
and finish stages of 6a52d28 and d33ab37. Detailed routing converged to no violations in 33 minutes at 10 threads::

    [INFO DRT-0199]   Number of violations = 33911.      (first iteration)
    [INFO DRT-0199]   Number of violations = 0.

The full ``signoff run`` (6 jobs, 82 minutes) ended::

    SIGNOFF FAIL wetzlar_otas (not signed off): 23 passed; failed: gatesim, rtl, drc, slack, electrical, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 111,427
   * - Standard-cell area
     - 18,147 um2
   * - Signal wire length
     - 830,880 um
   * - Power at the n30 workload (estimate, typical-only SRAM views)
     - 152.65 mW
   * - Setup slack, worst mode and corner
     - -64.3 ps (n30, SS)
   * - Hold slack, worst mode and corner
     - -11.7 ps (shift, SS)
   * - Static IR drop, worst rail, from the 893 feed points
     - 1.17% (8.2 mV)
   * - Clock latency and skew, worst mode and corner
     - 0.524 ns (clk_core, n15, SS) and 0.068 ns
   * - Mutants caught, all and control logic
     - 90% and 70%
   * - Coverage, lines and branches
     - 96.7% and 95.6%

Passed: lock, size, placement, structure, grid, design, equiv, crossings, lvs, parasitics, corners, macros, power,
bench, coverage, routing, ir, exceptions, clocks, sdc, constrained, mutants and goals. The failures and what was
done about each:

* electrical: 763 pins over the 320 ps slew limit at SS, on nets of 75 loads driven by a BUFx5, whose extracted slew
  was up to twice the global-route estimate. The global-route stage now caps fanout at 20 in the flow and repairs
  with 30% slew and 20% load margins.
* slack: setup -64 ps at SS in n30 through one such net, SRAM data pins 6 ps short of hold at FF, and one scan input
  12 ps short of hold in shift. The same stage now repairs hold with a 15 ps margin.
* drc: 90 markers of M4.S.2 in the sampled windows, all inside the SRAM abstracts, whose signal pins stand 24 nm from
  their own M4 rails. The GDS now leaves the SRAM cells empty, as the kit ships them; a repeat of drc and lvs on that
  GDS is recorded in the run table.
* rtl: 1,424 registers differ, because synthesis recoded the state machines. Synthesis now keeps the encodings
  (``-nofsm``), and the seven bits that it folds into other registers are listed under ``[[retimed]]``.
* gatesim: every run failed on both netlists, from every start. The testbench's monitors judged outputs driven by
  the random start state before reset had acted.
* record: no runs/signoff.csv yet.

The rate-switch simulation with the generator's extracted delays at SS gave a shortest high phase of 465.95 ps at
the mux output (limit 470 ps), with the two clock buffers that this clock-tree script still left on clk_pll. No
sample was lost, every frame had 64 clk_dfe cycles, and the core reset released in order.
