==============================
WETZLAR-OTAS integration notes
==============================

WETZLAR-OTAS is delivered as a hardened block for the SoC floorplan. Its outline is an L. On run r10, the layout of
record, its bounding box is 335.232 x 210.600 um, and the notch at its lower right, x 168.696 to 335.232 and y 0 to
104.220 um from the lower-left corner, is left free for the DFE's decimator. The block routes on M1 to M7 and leaves
M8 and M9 to the SoC's power grid over it, and its power pins are M7 straps. The sample input and clk_dfe sit on the
notch's vertical edge, clk_pll and clk_scan on the notch's horizontal edge at the inner corner, the timing outputs,
the report stream and clk_core_out on the top edge, and the ring, clk_ring, the resets and scan on the left edge.
Register-level behaviour is in the WETZLAR-OTAS interface specification, and these notes cover what the SoC has to
provide around the block.

Every figure of these notes is read from run r10, the layout of RTL 24fb7b7. The RTL has changed since (the beam
sequencer's captures two periods ahead), and its layout, run r13, keeps the floorplan, outline and pins but has not
reached its hand-off views, so its timing, clock and power figures are not yet known.

Pins
====

The positions below are read from the power-grid database of run r10, the last layout with hand-off views. The pins
are placed with the floorplan and do not move in the later stages, and the routed database of r10 has every pin at
the same place. flow/floorplan.tcl places the pins relative to the outline, which is held at the size frozen at the
RTL freeze, so a new layout with the same floorplan puts every pin at the same place, while a change of outline
moves them. Positions are pin centres in um from the lower-left corner of the bounding box. Signal pins are 0.024 x
0.096 um, on M4 along the vertical edges and on M5 along the horizontal ones. Bus bits follow each other in rising
order, from bottom to top on a vertical edge and from left to right on the top edge. clk_dfe sits between
sample_data[31] and sample_data[32], and clk_core_out between report_data[32] and report_data[33].

.. list-table:: Signal pins on run r10
   :header-rows: 1
   :widths: 22 7 8 20 8 35

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Position (um)
   * - clk_pll
     - in
     - 1
     - notch, horizontal
     - M5
     - x 171.660
   * - clk_scan
     - in
     - 1
     - notch, horizontal
     - M5
     - x 174.636
   * - sample_data
     - in
     - 64
     - notch, vertical
     - M4
     - y 3.612 to 100.188
   * - clk_dfe
     - in
     - 1
     - notch, vertical
     - M4
     - y 51.900
   * - sample_valid
     - in
     - 1
     - notch, vertical
     - M4
     - y 101.724
   * - timing_corr_valid
     - out
     - 1
     - top
     - M5
     - x 52.476
   * - timing_frame_corr
     - out
     - 32
     - top
     - M5
     - x 54.444 to 114.876
   * - timing_frame_start
     - out
     - 1
     - top
     - M5
     - x 116.844
   * - timing_osc_corr
     - out
     - 24
     - top
     - M5
     - x 118.812 to 163.644
   * - report_data
     - out
     - 64
     - top
     - M5
     - x 171.996 to 324.972
   * - clk_core_out
     - out
     - 1
     - top
     - M5
     - x 250.860
   * - report_ready
     - in
     - 1
     - top
     - M5
     - x 327.372
   * - report_valid
     - out
     - 1
     - top
     - M5
     - x 329.772
   * - ring_in_data
     - in
     - 8
     - left
     - M4
     - y 46.284 to 54.636
   * - ring_in_frame
     - in
     - 1
     - left
     - M4
     - y 55.836
   * - clk_ring
     - in
     - 1
     - left
     - M4
     - y 57.036
   * - ring_out_data
     - out
     - 8
     - left
     - M4
     - y 58.236 to 66.636
   * - ring_out_frame
     - out
     - 1
     - left
     - M4
     - y 67.836
   * - rst_core_n
     - in
     - 1
     - left
     - M4
     - y 69.036
   * - rst_dfe_n
     - in
     - 1
     - left
     - M4
     - y 70.188
   * - rst_ring_n
     - in
     - 1
     - left
     - M4
     - y 71.388
   * - scan_en
     - in
     - 1
     - left
     - M4
     - y 72.588
   * - scan_in
     - in
     - 16
     - left
     - M4
     - y 73.788 to 91.740
   * - scan_mode
     - in
     - 1
     - left
     - M4
     - y 92.940
   * - scan_out
     - out
     - 16
     - left
     - M4
     - y 94.140 to 112.092


The densest edge is the left one, with 56 pins over 66 um at a pitch of 1.15 to 1.2 um. The 66 pins on the notch's
vertical edge have a pitch of about 1.5 um. VDD and VSS are M7 straps, described under Power and IR drop.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Frequency
     - Requirement at the pin
   * - clk_pll
     - 1062.5 MHz (941.176 ps)
     - transition 8 to 14 ps, high and low phase as derived below
   * - clk_dfe
     - 122.88 MHz
     - asynchronous to clk_pll
   * - clk_ring
     - 50 MHz
     - asynchronous to the others
   * - clk_scan
     - up to 100 MHz
     - used only with scan_mode at 1

clk_pll feeds only the clock generator, which makes clk_core from it in n30 and from its own divide-by-2 in n15.
In n30 clk_core is clk_pll passed through two NAND3 stages, and the specification allows no high or low phase
shorter than 470 ps at the rate mux output in any cycle. A clk_pll half period is 470.588 ps, so very little is left
for the duty-cycle error and jitter of the SoC's PLL and clock route.

Let H be the high phase and T the period of one clk_pll cycle at the block pin, jitter included, and d the amount by
which the block's n30 path lengthens the high phase. The phases at the mux output are H + d and T - H - d, and both
must be at least 470 ps, so every cycle needs::

    470.000 ps - d  <=  H  <=  T - 470.000 ps - d

At the nominal period this is a window of 1.18 ps for H, which the PLL's duty cycle, its period and phase jitter and
the duty-cycle error of the SoC's clock route share. The block's d depends on the input transition, because the n30
gates delay their rising output more as the clk_pll edge slows (run record Rate-switch phase at the mux output). On
run r10, the last layout with hand-off views, d grows by 0.361 ps at SS and 0.672 ps at FF from 8 to 14 ps, so the
transition at the pin must stay between 8 and 14 ps. The sign-off SDC drives every input, clk_pll too, from the
specification's port driver (BUFx2_ASAP7_75t_L). The rate-switch check judges d with that driver and with ideal
ramps of 8 and 14 ps at the pin.

.. list-table:: Lengthening d of the high phase by the n30 path on run r10 (ps)
   :header-rows: 1
   :widths: 28 36 36

   * - Corner
     - clk_pll transition 8 ps
     - clk_pll transition 14 ps
   * - SS
     - 0.432
     - 0.793
   * - FF
     - 0.037
     - 0.709

Each figure is the shortest high phase at the mux output in the rate-switch run of r10 less 470.588 ps, which equals
470.588 ps less the shortest low phase of the same run. The phase requirement is met at an 8 ps clk_pll transition,
with a shortest phase of 470.156 ps at SS and 470.551 ps at FF, and missed at 14 ps, with 469.795 ps at SS and
469.879 ps at FF. It is listed as open in signoff/pending. Taken over both corners and both ends of the transition
range, d narrows the window above to 469.963 to 470.383 ps for H, which leaves out a clk_pll with an exact 50% duty
cycle (470.588 ps). The SoC's PLL and clock route must keep H inside it in every cycle.

Clock insertion
---------------

The sign-off counts every port budget from the mean clock arrival at the block's registers, so the SoC needs the
block's insertion from each clock pin to place its own edges. The targets are 420 ps for clk_core from the clk_pll
pin and 350 ps for clk_dfe, with 80 ps of skew in each domain. On run r10, the last layout with hand-off views,
every insertion is within its target, the largest being clk_core's in n15 at SS. The skew is 61 ps for clk_core, 24
ps for clk_dfe and 4 ps for clk_ring at SS, and 54, 25 and 4 ps at FF, the same in every mode. The clock reports of
the final extraction (scripts/clock_report.tcl) give the earliest and the latest register of each tree, and the mean
arrival lies between them. clk_dfe and clk_ring read the same in n30 and n15. In shift every tree is clocked from
the clk_scan pin.

.. list-table:: Insertion from the clock pin to the earliest and the latest register on run r10 (ps)
   :header-rows: 1
   :widths: 30 35 35

   * - Clock and mode
     - SS
     - FF
   * - clk_core from clk_pll, n30
     - 265 to 327
     - 180 to 234
   * - clk_core from clk_pll, n15
     - 327 to 388
     - 215 to 269
   * - clk_dfe, n30 and n15
     - 216 to 241
     - 143 to 167
   * - clk_ring, n30 and n15
     - 182 to 187
     - 113 to 118
   * - clk_core from clk_scan, shift
     - 308 to 369
     - 199 to 252
   * - clk_dfe tree from clk_scan, shift
     - 245 to 269
     - 157 to 182
   * - clk_ring tree from clk_scan, shift
     - 311 to 316
     - 193 to 197

clk_core_out
------------

clk_core_out forwards clk_core from the block's clock tree to the DSP, which clocks its side of the report stream
with it. It runs at 1062.5 MHz in n30, at 531.25 MHz in n15 and on clk_scan in shift, and it follows every change of
leg and every core reset without a short phase (section Rate switch). The report stream's budgets count from the
mean clk_core arrival at the block's registers, so the DSP has to know where clk_core_out's edge lies against that
arrival in each mode and corner. On run r10, the last layout with hand-off views, the edge leaves the pin ahead of
the mean in both rate modes, by the same amount in each. The figures come from scripts/forwarded_clock.tcl with one
corner loaded in each session. It takes each arrival midway between its early and late value, as the port budgets
do.

.. list-table:: Rising edge of clk_core_out at its pin and the mean clk_core arrival at the registers, run r10 (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode and corner
     - clk_core_out
     - Mean at the registers
     - Difference
   * - n30, SS
     - 241.8
     - 266.2
     - -24.4
   * - n30, FF
     - 153.8
     - 185.0
     - -31.2
   * - n15, SS
     - 297.5
     - 322.0
     - -24.4
   * - n15, FF
     - 186.1
     - 217.4
     - -31.2

The timing models of both rate modes carry clk_core_out as an arc from clk_pll (section Timing models).

Port budgets
============

Each port is timed against one clock per mode, with an external delay counted from the mean arrival of that clock at
the block's registers. For an input, the SoC's path from its launching edge to the pin may take up to the maximum,
counted from the same edge as it arrives inside the block. For an output, the SoC's path from the pin to its
capturing register may take up to the maximum. The minimum is 0 everywhere, which means that an input must not
change at the pin before the clock edge that launched it has reached the block's registers. A DFE that changes
sample_data at the clk_dfe edge itself therefore needs a hold delay of at least the clk_dfe insertion above.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports
     - Clock in n30 and n15
     - External delay, max (min 0)
     - In shift
   * - sample_data, sample_valid
     - clk_dfe
     - 3.26 ns in
     - static
   * - timing_frame_start, timing_frame_corr, timing_osc_corr, timing_corr_valid
     - clk_dfe
     - 4.07 ns out
     - static
   * - report_ready
     - clk_core
     - 45% of the period in (423.5 ps in n30, 847.1 ps in n15)
     - static
   * - report_data, report_valid
     - clk_core
     - 45% of the period out
     - static
   * - ring_in_data, ring_in_frame
     - clk_ring
     - 9 ns in
     - static
   * - ring_out_data, ring_out_frame
     - clk_ring
     - 9 ns out
     - static
   * - scan_in[13:0], scan_out[13:0]
     - none, bounded by 10 ns
     -
     - clk_core from clk_scan, 5 ns in and out
   * - scan_in[14], scan_out[14]
     - none, bounded by 10 ns
     -
     - clk_dfe tree from clk_scan, 5 ns in and out
   * - scan_in[15], scan_out[15]
     - none, bounded by 10 ns
     -
     - clk_ring tree from clk_scan, 5 ns in and out
   * - scan_en
     - held at 0
     -
     - clk_core from clk_scan, 5 ns in
   * - scan_mode
     - held at 0
     -
     - held at 1
   * - rst_core_n, rst_dfe_n, rst_ring_n
     - asynchronous, assertion within 941 ps of the pin, no hold relation
     -
     - held released

A static port in shift is bounded by one scan period (10 ns) with no hold check. Every input except clk_pll is
driven by a BUFx2_ASAP7_75t_L in the sign-off, and every output drives 10 fF. The sign-off adds 3% of each clock's
period as setup uncertainty and 8 ps for hold inside the block, and the SoC adds its own on its side.

Rate switch
===========

The block needs no rate setting for the samples, because it recognizes each sample's rate from its spacing.
clk_core must never be at n15 while samples arrive at 7.68 Msps, so the sample rate and CONTROL.RATE change in this
order.

Slowing down to a 15 kHz donor:

1. Switch the DFE to 3.84 Msps.
2. Write CONTROL.RATE = 1.
3. Read STATUS until RATE_ACTIVE is 1.

Speeding up to a 30 kHz donor:

1. Write CONTROL.RATE = 0.
2. Read STATUS until RATE_ACTIVE is 0.
3. Switch the DFE to 7.68 Msps.

The change of leg holds clk_core and clk_core_out low for at most four clk_pll cycles, and a STATUS read in the ring
frame after the write already shows it. No sample is lost and the frame timer runs on. The shortest phase at the mux
output over these switches is the one given under Clocks. CONTROL.PATTERN and CONTROL.LMAX describe the donor and
are set for the new donor before CONTROL.ENABLE is raised.

Resets
======

The three resets are independent, and any of them can be asserted or released alone and in any order. The clocks
must run while a reset is asserted and released, clk_pll in particular, because the clock generator's own reset
synchronizer runs on it. At power-up all three resets should be held for at least 100 ns (five clk_ring cycles) with
the clocks running. rst_core_n must stay low for at least 6 ns and then high for at least 6 ns. The generator's
released reset gates the core's reset synchronizer, so the generator leaves reset first, and these times keep the
two inputs of that gate from switching against each other.

After rst_core_n rises, the core registers run from the eighth or ninth clk_core edge, and a ring frame that starts
in the first clk_ring cycle after the rise is already served. After rst_dfe_n, samples are accepted from the eighth
clk_dfe edge at the latest, and after rst_ring_n every frame that starts at or after the fifth clk_ring edge is
served. A core reset puts clk_core on the n30 leg with ENABLE cleared, and it returns FRAME_CYCLES to 1,228,800 and
sends that value to the frame timer. The software sets the block up again, CONTROL.RATE included.

Some effects reach past the block.

* A core reset can cut a report in the middle, and nothing in the stream marks it. The DSP must drop a partial report
  when the SoC resets the core, so the reset or a notice of it has to reach the DSP.
* The timing outputs keep their values through a core reset. The loop starts again without a fit, so its first
  correction afterwards carries an oscillator correction of 0 and withdraws earlier steering, unless four records
  have been stored by then.
* A lone DFE reset restarts the frame timer at an arbitrary point. The loop corrects the frame again, but the history
  then spans a gap that it could not measure, so a core reset after a DFE reset gives a cleaner restart.

Power and IR drop
=================

The block's power pins are vertical straps on M7, each 0.544 um wide, and each net repeats every 10.8 um. On run
r10, the last layout with hand-off views, there are 31 VDD and 31 VSS straps. Each VDD strap has a VSS strap 1.152
um to its left, centre to centre, and no strap stands alone. The rightmost pair is at x 327.080 (VSS) and 328.232
(VDD). The straps start at y 1.071 over the lower-left arm and at y 104.292 over the upper-right arm, and those of
both nets end at y 209.529.

The block's own static drop is limited to 3% per rail (21 mV of the 0.7 V nominal supply), measured from feed points
on its M7 pins. We assume that the SoC's M8 straps cross the pins at 10.8 um per net and put a feed point at every
crossing of a strap with a pin of the same net, 454 for VDD and 439 for VSS on the grid of r10
(signoff/feed_points.toml). The SoC's drop from its bumps down to those crossings comes on top of the 3% and is the
integrator's to budget. The grid above the block is left with the SoC's total static budget less the block's 3%, and
not less the block's present figure, which will move with the layout.

The feed pitch follows from the drop along an M7 pin between two feed points. The densest load in the block is a
256x128 macro, 6 mW over 16.72 x 84 um, which is 6.1 uA/um2 at 0.7 V. A pin that serves a 10.8 um wide strip carries
6.1 uA/um2 x 10.8 um = 66 uA per um of its length. The kit's M7 figure (12.5 ohm/um at the 32 nm minimum width) is
about 0.4 ohm/sq, so a 0.544 um pin has 0.74 ohm/um. Fed at both ends of a segment of length p, the drop in the middle
is::

    66 uA/um x 0.74 ohm/um x p^2 / 8  =  0.71 mV  for p = 10.8 um

which is about 0.1% of 0.7 V and leaves nearly all of the 21 mV for the vias, the M5 and M6 straps and the rails. If
the SoC's M8 grid is coarser, this term grows with the square of the pitch (about 2.8 mV at 21.6 um), and the
analysis has to be repeated with the real crossings.

The analysis loads the cells and the macros with the power of the sustained n30 workload on the final netlist, and
it adds 3 mW to each 256x64 and the 128x64 macro and 6 mW to each 256x128 at 1.0625 GHz, 48 mW for the 14 macros. On
run r10, the last layout with hand-off views, the workload power is 144.64 mW, of which the macros take 89.81 mW
with the added 48 mW included. VDD drops 1.17% (8.19 mV) and VSS 1.14% (7.97 mV), both worst at the delay-line
macro, within the 3% limit. Like every power figure, these are estimates (section Estimates).

The notch
=========

The abstract obstructs M1 to M7 over the L only, standing back from each pin by the layer's minimum spacing, and
leaves M8 and M9 open over the whole block. A LEF macro has only a rectangle for its size, so the SoC's placer has to
be told that the notch inside the bounding box is free for the DFE's decimator.

Two edges of the notch carry pins, and the decimator has to leave room to reach them.

* The pins of the sample input and clk_dfe lie on M4 along the vertical edge. They are reached on M4 from the
  notch, so the M4 tracks in front of them must stay free of the decimator's blockages and wiring.
* clk_pll and clk_scan lie on M5 on the horizontal edge close to the inner corner. clk_pll carries the tight phase
  window derived under Clocks, so its driver belongs close by in the notch, with a short route whose transition
  stays within 8 to 14 ps and no aggressor running alongside it.

Inside the L, the clock generator sits at the inner corner, and a row of six SRAM macros runs along the notch's
horizontal edge, with their lower edge at y 105.3. On run r14, the layout of record, the row runs from x 209.8 to
334.1 and the block keeps its own cells 1.08 um inside its edges. The floorplan after it moves the core's outer
edges out by 0.27 um, so the row runs from x 210.1 to 334.4 and the cells stay 1.08 um inside the notch's edges and
0.81 um inside the outer edges. The edges and pins are the same in both. The project specifies no keep-out width in
the notch, so the clearances in front of the pins are for the integrator to set with the SoC's routing rules.

Estimates
=========

The SRAM macros have typical-only timing and power views, and every timing and power figure of these notes rests on
them, so each of them is an estimate. These are the clock insertion and skew, the edge of clk_core_out, the
lengthening d and the clk_pll window that rests on it, the slack of the block and of its port budgets, the arcs of
the hand-off timing models, the workload power, and the IR drop, whose load rests on that power and on the assumed 3
and 6 mW per macro. The sign-off derates the macros by 10% each way to cover the missing corners.

Scan
====

scan_mode and scan_en must be held at 0 in functional use. With scan_mode at 1 every register is clocked by clk_scan
through the block's clock muxes, so the tester drives only clk_scan, at up to 100 MHz. There are 16 chains, chain i
from scan_in[i] to scan_out[i], with chains 0 to 13 in the clk_core domain, chain 14 in clk_dfe and chain 15 in
clk_ring. The divider and the rate mux's enables are not on any chain. The chains are stitched during placement, so
their lengths come with the routed netlist of the hand-off views. Only shift is a signed-off mode.

Hand-off views
==============

The SoC receives the block as the views below. ``make views`` builds them from the routed database of record
(build/final/final.odb) into build/views, and ``make signoff`` builds them first. Each OpenROAD session loads one
corner and runs on two threads. On run r10, the last layout with hand-off views, the whole target took 599 s, and
the files described here come from that run. None of the views is committed, so sign-off's rebuilt check has nothing
to compare.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - wetzlar_otas.gds
     - the layout merged with the kit's cell layouts, the SRAMs left empty as the kit ships them
   * - wetzlar_otas.lef
     - abstract with pins and obstructions (built, not committed)
   * - wetzlar_otas_MODE_CORNER.lib, wetzlar_otas_MODE_CORNER_early.lib
     - late and early timing models for n30 and n15 at SS, TT and FF (built, not committed)
   * - wetzlar_otas.v, wetzlar_otas_pg.v
     - routed netlist with the scan chains stitched, without and with supply pins
   * - wetzlar_otas_CORNER.spef
     - parasitics at SS, TT and FF
   * - wetzlar_otas_MODE_CORNER.sdc
     - standalone constraints for n30, n15 and shift at SS, TT and FF
   * - register map
     - the WETZLAR-OTAS interface specification, section Register map

Abstract
--------

A LEF macro has only a rectangle for its size, and the kit's technology LEF defines no OVERLAP layer, so the SIZE is
the bounding box and the obstructions draw the L. M1 to M7 are obstructed over the whole L and nowhere in the notch,
and each obstruction stands back from every pin by its layer's minimum spacing. M8 and M9 carry nothing, so the SoC's
power grid can run across the whole block. The SoC's placer has to be allowed to put the DFE's decimator inside the
bounding box, in the notch. The signal pins are those of the table under Pins, on M4 along the left edge and the
notch's vertical edge and on M5 along the horizontal edges, and VDD and VSS are the M7 straps described under Power
and IR drop.

Constraints
-----------

The sign-off SDC takes its mode from the environment and counts every port budget from the register nearest the mean
clock arrival, which it picks on the layout at each corner. The picks differ from corner to corner. For clk_core in
n30 on run r10 they are u_beam_sequencer.bank_freq[12][0] at SS and u_fft.u_butterfly.parts[1].sum_s3[5] at FF, and
every new layout gets its own. There is therefore one standalone SDC for each mode and corner, written by
scripts/gen_views_sdc.tcl. It reads the sign-off SDC on the routed layout as sign-off does, records every constraint
with its objects and reference registers by name, and carries the source's comments along as the reasons. The result
needs no environment variable, flow variable or other file. Times are in ps and capacitances in fF, as in the kit's
Liberty.

Timing models
-------------

Each mode and corner has a late model (``wetzlar_otas_<mode>_<corner>.lib``) and an early model
(``wetzlar_otas_<mode>_<corner>_early.lib``). The SoC reads the pair with ``read_liberty -max`` and ``read_liberty
-min``, so that setup uses the latest clock-to-output arrival and hold the earliest. Liberty has no place for both in
one arc, and OpenSTA keeps only the first of two timing groups between the same pins, so the two cannot share one
file. The two models differ only in their clock-to-output arcs. Setup, hold and clock insertion are the same in
both.

Each pair is written in a session that loads one corner, from the standalone SDC of that mode and corner and the
SPEF of that corner. write_timing_model writes the setup and hold arcs and the clock insertion. Derates, uncertainty,
port delays and loads are no part of any arc. The tool also counts a clock port's driving cell into every arc, so
the clock ports have none in these sessions. The data inputs keep the BUFx2 of the port environment, so each input
arc includes that buffer's delay from an ideal edge.

The clock-to-output arcs are written by scripts/write_views.tcl, because write_timing_model gives the latest arrival
only and relates arcs only to clocks whose pin is a port. Each arc is the flat arrival at the port's own load, latest
or earliest, plus the change of the port driver's delay with load from write_timing_model's table of the same port.
Each clock counts from an edge of a port clock:

* In n30 clk_core is clk_pll passed by the rate mux, so the session folds clk_core into clk_pll, and the report
  stream's arcs relate to clk_pll.
* In n15 clk_core is the inverted clk_div2 of the block's divider, and both of its edges follow rising edges of
  clk_pll. The report stream's arcs and the setup and hold of report_ready and scan_in relate to the rising edge
  of clk_pll, with the divider's delay inside them. The arcs do not say which rising edges. The report stream moves
  only at the clk_pll edges at which clk_core_out rises, every second one, so the SoC sets a multicycle path of 2
  from clk_pll to the DSP's report registers and defines clk_core_out as a clock divided by 2 from clk_pll. The
  clock insertion of clk_pll covers clk_core's registers in the same way (its rise values); the fall values cover
  the registers on clk_pll itself.
* clk_core_out follows both edges of clk_pll in n30 and is written as one positive-unate arc, which the SoC's timer
  carries a generated clock through. In n15 both of its edges follow the rising edge of clk_pll, and it is written
  as a rising-edge arc.

In n15 write_timing_model leaves the report stream and clk_core_out without a table, so those ports take the change
of delay with load from the n30 model of the same corner, and the views stage writes each corner's n30 model before
its n15 model. The SRAMs have typical views only, so every arc
that passes through a macro is an estimate at SS and FF, and the SDC's 10% SRAM derate is not in the models.

Parasitics
----------

The kit's extraction rules hold a single process corner, so one extraction with those rules, as the final stage and
sign-off make it, is written out for SS, TT and FF alike.

Checks
------

Three project checks compare the views with the layout they come from. They run in scripts/project_checks.sh with
the other project checks.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Script
     - Compared with the routed database or flat timing
   * - LEF
     - scripts/check_views_lef.tcl
     - size and origin, the L taken from the floorplan's corner blockage, every pin's name, direction, use, layer,
       rectangle and edge, obstructions inside the L and covering it except for the pin clearances, nothing
       above M7
   * - SDC
     - scripts/check_views_sdc.py
     - the sign-off SDC and the standalone one on the routed netlist and SPEF, in each mode and corner: the same
       endpoints and the same slack at each (so the same worst slack per clock), and nothing in the file that
       reaches outside it
   * - Liberty
     - scripts/check_views_liberty.py
     - every setup, hold and clock insertion arc and every latest and earliest clock-to-output arrival of each
       model pair against flat timing at the same mode and corner, within tolerances derived in the script (0.01
       ps for checks and insertion, 0.05 ps for output tables). A flat arc that a model leaves out fails the check

On run r10, the last layout with hand-off views, every view check passed. The LEF check found all 251 pins in place.
The SDC check found the same endpoints in all nine modes and corners (86,932 endpoint checks in n30 and n15, 72,907
in shift), and every endpoint's slack agreed to the 0.001 ps that the check prints, against a tolerance of 0.02 ps
for OpenSTA's single-precision sums. Each of the six model pairs holds 335 input arcs, 298 late and 298 early output
arcs and 6 insertion arcs, and no flat arc is missing from any of them. They agreed with flat timing to 0.0001 ps on
input arcs, 0.0005 ps on late and 0.0003 ps on early output arcs and 0.0009 ps on insertion.

The model check also runs on two bad copies of the n15 SS pair with the project checks (views_liberty_bad), and on
run r10 it failed on both, as it must. With the late model given as the early one, all 298 early output arcs failed,
by up to 39.6 ps (clk_core_out falling, for example, 275.397 ps in the model against 261.524 ps flat). With the
report stream's ports and clk_core_out taken out of both models, it found 268 flat arcs missing from the model.
