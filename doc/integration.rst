==============================
WETZLAR-OTAS integration notes
==============================

WETZLAR-OTAS is delivered as a hardened block for the SoC floorplan. Its outline is an L, a bounding box of 335.232 x
210.600 um (aspect 1.59) with the lower-right 166.536 x 104.22 um left free for the DFE's decimator, and these are the
figures of the current floorplan (run r1). The block routes on M1 to M7 and leaves M8 and M9 to the SoC's power grid
over it. Its power pins are M7 straps. Sample pins and clk_dfe sit on the notch's vertical edge. The top edge carries
the timing outputs over the upper-left quadrant and the report stream and clk_core_out over the upper-right arm. The
ring, clk_ring, the resets and the scan inputs and outputs are on the left edge below the upper-left quadrant, and
clk_pll and clk_scan on the notch's horizontal edge at the inner corner.

Clocks
======

clk_pll feeds only the block's divider and rate mux. In n30 clk_core is clk_pll itself, and the specification allows no
high or low phase shorter than 470 ps at the mux output. A clk_pll half period is 470.59 ps, so the whole budget for
duty-cycle distortion and phase jitter is 0.59 ps. With H the high phase of clk_pll at the block pin and d the amount
by which the block's n30 path lengthens the high phase, the output phases are H + d and 941.18 - H - d, and both must
be at least 470 ps::

    470.00 ps - d  <=  H  <=  471.18 ps - d        (every cycle)

With d = 0 this is a duty cycle of 50% within 0.06%, and it applies to every single phase, jitter included. The
block's d comes from the rate-switch simulation on the routed netlist at the slow and fast corners. That run is
planned and the figure will be added here. The block's n30 path is built from two matched inverting stages so that d
stays a small fraction of the window, but the window itself is the specification's and leaves the SoC's PLL and clock
route almost nothing.

clk_core_out forwards clk_core from the block's tree to the DSP. The report stream's budgets (45% of the clk_core
period on each side) count from the mean clk_core arrival at the block's report registers. The DSP has to know the
latency of clk_core_out against that mean arrival in each mode and corner. The figures will be taken from the
clock-tree run and its routed successor, and neither has been made yet.

.. list-table:: clk_core_out against the mean clk_core arrival at the report registers
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - SS
     - FF
     - Source
   * - n30
     - planned
     - planned
     - clock-tree stage, then after routing
   * - n15
     - planned
     - planned
     - clock-tree stage, then after routing

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 24 14 62

   * - Interface
     - Clock
     - External delay
   * - sample input
     - clk_dfe
     - 3.26 ns input delay
   * - timing outputs
     - clk_dfe
     - 4.07 ns output delay
   * - report stream
     - clk_core
     - 45% of the period in and out (423.5 ps in n30, 847.1 ps in n15)
   * - ring
     - clk_ring
     - 9 ns in and out
   * - every port
     -
     - driven by a BUFx2 (LVT), loaded with 10 fF

Power and IR drop
=================

The block's 3% static IR limit is its own drop, measured from feed points on its M7 power pins. The SoC's drop from
its bumps down to those points comes on top and is the integrator's to budget.

The M7 pins are vertical VDD and VSS straps, 0.544 um wide, in pairs with each net repeating every 10.8 um. We assume
the SoC's M8 straps cross them at the same pitch, 10.8 um per net, and put a feed point at every crossing of a strap
with a pin of the same net. Each net then has a feed point every 10.8 um in both directions, about 450 per net over
the L.

The pitch follows from the drop along an M7 pin between two feed points. The densest load in the block is a 256x128
macro, 6 mW over 16.72 x 84 um, which is 6.1 uA/um2 at 0.7 V. A pin that serves a 10.8 um wide strip carries
6.1 uA/um2 x 10.8 um = 66 uA per um of its length. The kit's M7 figure (12.5 ohm/um at the 32 nm minimum width) is
about 0.4 ohm/sq, so a 0.544 um pin has 0.74 ohm/um. Fed at both ends of a segment of length p, the drop in the middle
is::

    66 uA/um x 0.74 ohm/um x p^2 / 8  =  0.71 mV  for p = 10.8 um

which is about 0.1% of 0.7 V and leaves nearly all of the 21 mV for the vias, the M5 and M6 straps and the rails. If
the SoC's M8 grid is coarser, this term grows with the square of the pitch (about 2.8 mV at 21.6 um) and the
integrator should tell us, so that the analysis can be repeated with the real crossings.

The analysis loads each 256x64 and the 128x64 macro with 3 mW and each 256x128 with 6 mW at 1.0625 GHz, 48 mW for the
14 macros, and the cells with the power of the sustained workload on the final netlist. That power figure is planned
and will be given with the sign-off results.

Rate switch
===========

The sample rate and clk_core must change in this order, so that clk_core is never at n15 while samples arrive at
7.68 Msps.

Slowing down to a 15 kHz donor:

1. Switch the DFE to 3.84 Msps.
2. Write CONTROL.RATE = 1.
3. Read STATUS until RATE_ACTIVE is 1.

Speeding up to a 30 kHz donor:

1. Write CONTROL.RATE = 0.
2. Read STATUS until RATE_ACTIVE is 0.
3. Switch the DFE to 7.68 Msps.

The change of leg completes within a few clock cycles of each leg, well under the 160 ns between two ring frames, so
the read in the frame after the write already shows it. The block needs no other setting, because it recognizes each
sample's rate from its spacing. CONTROL.PATTERN and CONTROL.LMAX describe the donor and are set for the new donor before
CONTROL.ENABLE is raised.

Resets
======

The three resets are independent, and any of them can be asserted or released alone and in any order. The clocks
must run while a reset is asserted and released, clk_pll in particular, because the clock generator's own reset
synchronizer runs on it. At power-up all three resets should be held for at least 100 ns (five clk_ring cycles) with
the clocks running. After rst_core_n the block is in n30 with ENABLE cleared, and the software sets it up again.

Some effects reach past the block.

* A core reset can cut a report in the middle, and nothing in the stream marks it. The DSP must drop a partial report
  when the SoC resets the core, so the reset or a notice of it has to reach the DSP.
* The timing outputs keep their values through a core reset. The loop starts again without a fit, so its first
  correction afterwards carries an oscillator correction of 0 and withdraws earlier steering, unless four records
  have been stored by then.
* A lone DFE reset restarts the frame timer at an arbitrary point. The loop corrects the frame again, but the history
  then spans a gap that it could not measure, so a core reset after a DFE reset gives a cleaner restart.

Scan
====

scan_mode and scan_en must be held at 0 in functional use. With scan_mode at 1 every register is clocked by clk_scan
through the block's clock muxes, so the tester drives only clk_scan, at up to 100 MHz. There are 16 chains, chain i
from scan_in[i] to scan_out[i], with chains 0 to 13 in the clk_core domain, chain 14 in clk_dfe and chain 15 in
clk_ring. The divider and the rate mux's enables are not on any chain. Chain lengths come from the scan stage of the
flow and will be given with the netlist. Only shift is a signed-off mode.

Hand-off views
==============

The SoC receives the block as the views below. ``make views`` builds them from the routed database of record
(build/final/final.odb) into build/views, and ``make signoff`` builds them first. Each OpenROAD session loads one
corner and runs on two threads, and the whole target took 22 minutes for run r3a. The LEF and the six timing models
are also committed under views/, and sign-off's rebuilt check holds them to the ones just built, so a new layout
needs ``make views`` and a fresh copy of these seven files. The files described here come from run r3a.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - wetzlar_otas.gds
     - the layout merged with the kit's cell layouts, the SRAMs left empty as the kit ships them
   * - wetzlar_otas.lef
     - abstract with pins and obstructions (committed)
   * - wetzlar_otas_MODE_CORNER.lib
     - timing model for n30 and n15 at SS, TT and FF (committed)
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

A LEF macro has only a rectangle for its size, and the kit's technology LEF defines no OVERLAP layer, so the SIZE
is the bounding box (335.232 x 210.6 um) and the obstructions draw the L. M1 to M7 are obstructed over the whole L
and nowhere in the notch, and each obstruction stands back from every pin by its layer's minimum spacing. M8 and M9
carry nothing, so the SoC's power grid can run across the whole block. The SoC's placer has to be allowed to put
the DFE's decimator inside the bounding box, in the notch. Signal pins are 0.024 x 0.096 um, on M4 along the
vertical edges (the left edge and the notch's vertical edge) and on M5 along the horizontal ones. VDD and VSS are
31 M7 straps each.

Constraints
-----------

The sign-off SDC takes its mode from the environment and counts every port budget from the register nearest the
mean clock arrival, which it picks on the layout at each corner. The picks differ from corner to corner (for
clk_core in n30, u_capture.macro_hold0[113] at SS and a register of the correlator at FF), so there is one
standalone SDC for each mode and corner. scripts/gen_views_sdc.tcl writes them. It reads the sign-off SDC on the
routed layout as sign-off does, records every constraint with its objects and reference registers by name, and
carries the source's comments along as the reasons. The result needs no environment variable, flow variable or
other file. Times are in ps and capacitances in fF, as in the kit's Liberty.

Timing models
-------------

Each model is written by write_timing_model in a session that loads one corner, from the standalone SDC of that
mode and corner and the SPEF of that corner. The tool leaves out derates, uncertainty, port delays and loads. It
also counts a clock port's driving cell into every arc, so the clock ports have none in these sessions. The data
inputs keep the BUFx2 of the port environment, so each input arc includes that buffer's delay from an ideal edge.

write_timing_model relates arcs only to clocks whose pin is a port. In n30 clk_core is clk_pll passed by the rate
mux, so the session folds clk_core into clk_pll, and the report stream gets its arcs to clk_pll. In n15 clk_core
comes from the block's own divider and cannot be folded, so the n15 models have no arcs for report_ready,
report_data, report_valid and clk_core_out. The SoC has to time the report stream in n15 flat, from the netlist,
SPEF and SDC of this folder.

The tool writes a forwarded clock as a rising-edge and a falling-edge arc, and only the rise of the first and the
fall of the second are real. scripts/write_views.tcl therefore rewrites clk_core_out as one positive-unate arc
from clk_pll, which the SoC's timer can carry a generated clock through.

Clock-to-output arcs hold the latest arrival only, at every corner, so a hold check at the SoC's receiving register
sees the block's late clock-to-output. The SRAMs have typical views only, so every arc that passes through a macro
is an estimate at SS and FF, and the SDC's 10% SRAM derate is not in the models.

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
     - every setup, hold, clock-to-output and clock insertion arc of each model against flat timing at the same
       mode and corner, within tolerances derived in the script (0.01 ps for checks and insertion, 0.05 ps for
       output tables)

On run r3a every check passed. The LEF check found all 251 pins in place. The SDC check found
the same endpoints in all nine modes and corners, and no endpoint's slack differed by more than 0.009 ps (shift at
SS), against a tolerance of 0.02 ps for OpenSTA's single-precision sums. The six models agreed with flat timing to
0.0001 ps on input arcs, 0.0003 ps on output tables and 0.0009 ps on insertion. In n15 the check waives 778 flat
arcs of clk_core and 2 of clk_core_out, which the models cannot hold, as described above. Each check was seen to
fail on a broken copy of its input: a pin moved by 48 nm and an obstruction added on M8 in the LEF, a sample input
budget raised from 3260 to 3400 ps in an SDC (140 ps of slack at the sample endpoints), and one setup value raised
by 2 ps in a model.
