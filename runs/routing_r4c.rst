Detailed routing of r4c: four markers and the router's last iterations
======================================================================

Run r4c (``make signoff THREADS=14`` on 49b779b) reached detailed routing twice. The first attempt was stopped after
three iterations when a working session ended. The second started from the cached global-route database at 01:27
and followed the first one's counts exactly (37,795, 7,152 and 5,787 markers after iterations 0 to 2), so the router
is repeatable at a fixed thread count. Pin access took 8.5 minutes and the database grew to 19 GB.

The count fell quickly and then stalled at four markers. Minutes below are the router's elapsed time from the start
of the first iteration, summed from its DRT-0267 lines:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Iteration
     - Markers after it
     - Minutes from the first iteration
   * - 0
     - 37,795
     - 9
   * - 3
     - 1,222
     - 48
   * - 11
     - 258
     - 86
   * - 20
     - 17
     - 119
   * - 22
     - 10
     - 122
   * - 39
     - 4
     - 138
   * - 52
     - 4
     - 229

The last four were one short on M2 and three end-of-line keep-out markers on M4::

    Viol/Layer          M2     M4
    Short                1      0
    eolKeepOut           0      3

From the 39th iteration on, the router's stubborn-tile and guide iterations took 14 seconds to 51 minutes each, the
longest ones almost entirely on one thread (the 51st: cpu time 00:51:21, elapsed 00:51:22), without removing a
marker. The 53rd iteration was still running after 36 minutes, at 80% of its tiles, when the run was stopped at
06:23, five hours after the stage began and with eleven of the router's 64 iterations left. No routed database was
written, since the router writes its result only at the end, and the markers' positions were never reported for the
same reason.

The detailed-routing stage now stops at the 40th iteration and writes its marker report every ten iterations
(``flow/detail_route.tcl``), and the ECO stage's incremental route stops at the 20th (``flow/eco.tcl``). With the
same global-route database and thread count, the next run should reach the 40th iteration after about 140 minutes
with four markers, which the report then places. Whether those four are real shorts and spacing errors for the
sign-off deck, and what causes them, has not been seen yet. They have to be found and removed at their cause before
the layout can pass DRC and LVS.

r4c is the first layout to reach detailed routing with two changes made after r3, whose router converged to no
marker in 39 minutes: clk_pll's hand-made M6 guides to the rate mux (``flow/clock_mux.tcl``), which make the router
drop from M6 to each load's pin inside boxes that it did not choose, and the rate mux's own static-input buffer and
inverter placed beside its gates (``flow/clock_tree.tcl``). Both sit in a few square microns around the mux, so the
first report is to be read there. This is a suspicion from the changes alone, not from the markers.

r4d: where the markers are
--------------------------

Run r4d (``make signoff THREADS=14 --release --record`` on 217450a, from an empty build folder) repeated r4c's
clock-tree and global-route reports exactly and started detailed routing with the same database. Its marker report
after the tenth iteration (``route_drc.rpt-10.rpt``) placed all 340 markers left at that point in one window,
x 6.8 to 18.8 um and y 49.2 to 55.9 um, on M2 to M4, beside the ring pins on the left edge (ring_in_data[2] to [7],
ring_in_frame and clk_ring, whose pins sit between y 46 and 57 um)::

    Lef58EolKeepOut  168      Short          62      EOL spacing     41
    metal spacing     35      cut spacing    32      cut short        2

None lay at the rate mux, so the suspicion above was wrong. The global-route database showed the cause: the
12 x 11 um window around the markers held 940 cells with 112.4 um2 of cell area in 132 um2 of rows, about 85% of
its free area against 53% for the design. Global placement seeds the clk_ring registers and the logic fed only by
them and the ring pins at 40% density by those pins and holds them fixed; the placer then filled the free 60% of
that block to its own density, and the ring clock's leaf buffers and repair's buffers came on top. r3, whose router
converged, predates the seeding. r4c's four stubborn markers are most likely the last of this cluster; their
positions were never reported, so this is an inference from r4d's report, not a reading.

The run was stopped at the end of its working session, in detailed routing, without a routed database.

Run r5a (57ba2d1) closed the seeded block to other cells during global placement with a placement blockage, removed
before legalization, and checks every placement with ``scripts/local_density.tcl`` (standard-cell area over free
row area in 10 um windows at 2 um steps; the place stage fails above 75%, the global-route stage above 80%). Its
global placement left the window at x 7 to 17 um, y 49 to 59 um with 40.6 um2 of cells, as seeded, but the place
stage failed the check at 87.2% there. Counting the window's cells in both databases showed the mover: the
clk_ring registers of the ring node in it went from 9 to 99 during the place stage, whose ``improve_placement``
(global swaps, 5.7% of its wirelength gain) pulled the ring cells together at the ring pins. So the blockage was
not the fix; the wirelength optimization undid the seed.

The placement stage now holds the seeded ring cells (marked by global placement) fixed while ``improve_placement``
runs and releases them after it. Trial exp1 ran the committed ``flow/detail_place.tcl`` on r5a's global-placement
database with the 1,531 cells of the seeded block marked: the densest window fell to 67.2%, away from the ring
pins (x 111 um, y 7 um), and the wirelength objective after the optimization rose 2.9% (6.32e8 against 6.14e8),
with the stage's setup slack at +81 ps against +109 ps. Run r5b (20be12a) carries both changes from global
placement on.

r5c: the detailed route converges
---------------------------------

Run r5c (88aafb1, both placement changes and the clock-tree change of runs/clock_tree_r5.rst) entered detailed
routing from a global route with no overflow and a densest 10 um window of 70.1%. The router's markers after its
iterations 0 to 5 were 35,505, 5,161, 3,318, 108, 5 and 0; the router took 16.6 minutes of elapsed time
(3 h 18 min of CPU time at 14 threads) and the stage 1,229 s with pin access and the write. ``check_antennas``
found no net and no pin violation. The marker report is empty.
