First routing attempt: SRAM pins off the M4 tracks
==================================================

Run rt1 took c1's clock-tree database (RTL 8dadbc1) through ``flow/global_route.tcl`` and ``flow/detail_route.tcl``
at 8 and 10 threads. Global routing had no overflow, with 22% of the resources in use::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              818291        367749           44.94%             0 /  0 /  0
    M3             1345938        476294           35.39%             0 /  0 /  0
    M4             1134003        338677           29.87%             0 /  0 /  0
    Total          6482461       1420002           21.91%             0 /  0 /  0

Setup read -91.6 ps with global-route parasitics, against +2 ps with placement estimates after the tree. Repair at
both corners brought it to -1.2 ps and hold to +5.1 ps, with 185 slew buffers and 152 setup endpoints mended.

Detailed routing stopped in its first iteration::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_capture.u_window0_0.u_macro/rd_out[0]
    [ERROR DRT-0255] Maze Route cannot find path of net u_capture.u_window1_3.rdata[8] in worker of routeBox
    ( 63840 0 ) ( 67830 3990 ).

Every SRAM pin drew DRT-0419. The pins are 24 nm squares on M4 at multiples of 48 nm from the macro's origin, which
matches the kit's M4 tracks (offset 12 nm, pitch 48 nm) only when the origin itself lies on the 48 nm grid. The
floorplan had snapped the macros to the 270 nm row grid, so the window 1 row at y = 1.08 um put every pin half a
track off. The router reached most pins off the track and failed on seven in the channel of window 1's third and
fourth macros.

The floorplan now raises each macro's origin onto the 48 nm grid (``place_at`` in ``flow/floorplan.tcl``). The run
also showed that no port had a buffer, so the global-route stage now starts with ``buffer_ports`` and an explicit
buffer on scan_mode, which the case analysis hides from it. Both changes took effect from run r2 on.
