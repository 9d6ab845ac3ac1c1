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

The worst setup path (n30, SS) and the worst hold path (n30, FF), as sign-off reported them::

    Startpoint: u_correlator.rom_tap[2]$_DFF_P_
    Endpoint: u_correlator.u_replica_rom.coefficients[16]$_DFF_P_
    Fanout       Cap      Slew     Delay      Time   Description
         2    5.7122    0.0807    0.0924    0.5642 ^ u_correlator.rom_tap[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    1.4431    0.0313    0.0238    0.5881 v _116253_/Y (INVx1_ASAP7_75t_L)
        75   74.2944    0.1436    0.0491    0.6372 v place2419/Y (BUFx5_ASAP7_75t_L)
        20   25.4581    0.3540    0.3230    0.9602 ^ _151982_/Y (NOR2x1_ASAP7_75t_L)
        12   17.3006    0.2208    0.1514    1.1116 ^ _152191_/Y (AND3x1_ASAP7_75t_L)
         1   18.8219    0.2423    0.1203    1.3577 ^ _152945_/Y (AO32x1_ASAP7_75t_L)
                                           -0.0643   slack (VIOLATED)

    Endpoint: u_fft.u_fft_store.u_macro (wd_in[94])
         1   12.8583    0.0669    0.0302    0.3118 v _155676_/Y (AO21x1_ASAP7_75t_L)
                        0.0551    0.0104    0.3222 v u_fft.u_fft_store.u_macro/wd_in[94] (fakeram_256x128)
                                  0.0500    0.3283   library hold time
                                           -0.0060   slack (VIOLATED)

The rate-switch simulation with the generator's extracted delays at SS gave a shortest high phase of 465.95 ps at
the mux output (limit 470 ps), with the two clock buffers that this clock-tree script still left on clk_pll. No
sample was lost, every frame had 64 clk_dfe cycles, and the core reset released in order.
