GDS from the database's wires, report order, and the SRAM write-data path
=========================================================================

The gds stage used to take every wire from ``build/final/final.def`` through KLayout's DEF reader. After r3c's second
incremental route the DEF carried short end segments with no extension, such as ``( 60990 * ) ( 60993 * 0 )`` on
M2, and the reader dropped 25 of them, so sign-off's LVS failed on ``gds/wires``.

Streaming
---------

The stage now reads only cells, pins and the supply grid from the DEF (``produce_routing`` off) and takes the
routed wires from the database. ``scripts/dump_wires.py`` runs in ``openroad -python`` and writes, for every net with
a wire, each segment with its end extensions and each via from ``odb.dbWirePathItr``. The Python API has no
``dbWireShapeItr``, and the path iterator skips the router's RECT patches, so the script also reads those from the
wire decoder (four offsets from the last point). ``scripts/stream_gds.py`` draws the segments and patches as
rectangles in the top cell and places one cell per via, as the DEF reader did. The reader still warns once for each
routing layer that the NET purpose has no mapping, which is expected with routing off.

On r3a the metal outside the cells is the same as before on every layer. On r3c the only change against the GDS that
failed is the 25 M2 end pieces, each 6 by 18 nm (merged shapes compared layer by layer in KLayout):

.. list-table:: Streamed from the database (folder build/dev_gds)
   :header-rows: 1

   * - Database
     - Segments
     - Patches
     - Vias
     - Against the DEF's GDS
     - ``--only lvs``
   * - r3a
     - 997,108
     - 211,780
     - 1,289,232
     - no difference on 18 layers
     - pass, 7 of 7 (lvs_r3a)
   * - r3c
     - 1,051,184
     - 0
     - 1,289,349
     - 25 M2 pieces added, nothing lost
     - pass, 7 of 7, gds/wires included (lvs_r3c)

The dump takes 45 s and the stream 2.5 minutes. The Makefile's gds recipe runs both and hashes the database and
both scripts with its other inputs.

DRC on r3c still fails. ``--only drc`` on the new r3c GDS (3 jobs, 38 minutes) gave the same markers, rule by rule
and count by count, as r3c's earlier GDS, although the reason was thought to be the reader's joined paths::

    fail rule/M2.S.6: 492 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    fail rule/M3.S.6: 2762 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/V1.M2.EN.2: 38810 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/V1.S.3: 14 of 'Min. corner-to-corner spacing between two V1 instances ...'

These five classes are not in r3a's sign-off DRC, which passed. They come from the r3c database itself. The routed
database before the ECO (r3pre) holds 211,761 RECT patches and r3a, after the hold-buffer route, holds 211,780,
while r3c holds none. Its second incremental route wrote every net back as joined paths without the patches.
Compared with r3a, r3c lacks 116,510 pieces of M2 (20.7 um2 in all) and 17,612 of M3, and the markers lie all over
the die. At the marker at (146.96, 17.43) um, for example, r3a has the M2 patch from (146.938, 17.424) to (146.961,
17.442) um beside a V1, and r3c has the same vias without it. The leaf split therefore needs a route that keeps the
patches before it can be taken up again, and the streaming cannot make up for that.

Stage reports
-------------

``flow/report.tcl`` now reads the SPEF before the SDC, as the ECO stage and sign-off do, because the SDC sets the port
budgets from the mean clock arrival. Placement estimates still follow the SDC, since they need its clocks. Run on
r3a's final database and SPEF (folder build/dev_gds/report_r3a):

.. list-table:: r3a final stage, worst slack in ps
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - n30, SS
     - 2.2
     - 2.2
     - 22.5
     - 22.5
   * - n30, FF
     - 236.8
     - 252.1
     - 5.2
     - 5.2
   * - n15, SS
     - 326.0
     - 323.0
     - 22.5
     - 22.5
   * - n15, FF
     - 378.0
     - 377.5
     - 5.2
     - 5.2
   * - shift, SS
     - 54.2
     - 54.2
     - 9.9
     - 20.5
   * - shift, FF
     - 106.3
     - 106.3
     - -3.3
     - 5.3

Sign-off gave +5.2 ps for hold at FF. The old -3.3 ps was scan_in[6] to ``u_fft.top_delay[38]`` with the input delay
taken from a clock arrival of 182.1 ps computed without parasitics. The worst shift hold at FF is now the register
path ``weak_power[24]`` to ``event_index[3]`` at +5.3 ps.

The SRAM write-data path
------------------------

r3a's worst setup, +2.2 ps at SS in n30, runs from ``u_fft.write_bottom_strobe`` through seven buffers of the select
tree (507 ps), the write-data mux (NOR2 and AO21) and ``hold_eco_32`` to ``u_fft.u_fft_store.u_macro/wd_in[121]``.
The macro is placed MY at x = 1.08 to 17.80 um, so its pins face the core at x = 17.8 um. The mux lies at
x = 63.9 um, beside the result registers that feed it, and drives 62 um of wire to the hold buffer, which sits at
x = 20 um, 2.5 um from the pin. The buffer's position and the wire are not what costs the margin.

On the database after the ECO's swap step (build/r3swap), before any hold buffer, the pin had +137.3 ps of setup
at SS and +4.98 ps of hold at FF. The hold
step lists every endpoint within 5 ps, so the buffer step put an HB4xp67 on it. That cell adds 52 ps at FF and
135 ps at SS, for a shortfall of 0.02 ps. The same fixed cell went on all 34 listed endpoints, whose shortfalls are
0 to 11.9 ps.

``flow/eco.tcl`` (buffer step) now takes, for each endpoint, its worst listed slack over the modes and the smallest
cell that covers the shortfall: BUFx2 up to 8 ps, HB2xp67 up to 14 ps, HB3xp67 up to 22 ps, else HB4xp67. The
bounds rest on the least hold gain that each cell gave at FF among the 34 endpoints after routing (BUFx2 9.5 ps,
HB2xp67 16.1, HB3xp67 24.0, HB4xp67 33.6). On r3a's list this gives 33 BUFx2 and one HB2xp67
(``u_fft.compare_metric[2]`` SI, 11.85 ps short). The report lines now carry the cell and the shortfall.

The ECO stage was not run again. The estimate below swaps the r3a buffers in place on the final database with its
SPEF, so the wires are r3a's:

.. list-table:: r3a with its hold buffers swapped in place, ps (estimate)
   :header-rows: 1

   * - Buffers
     - n30 setup, SS
     - wd_in[121] setup, SS
     - Worst hold at the 34 endpoints, FF
   * - HB4xp67, as routed
     - +2.2
     - +2.2
     - +33.2 (shift)
   * - BUFx2
     - +21.0
     - +89.5
     - +5.6 (shift, compare_metric[2])
   * - HB2xp67
     - +21.0
     - +47.1
     - +15.3 (shift)

Hold WNS at FF stays at +5.2 ps (n30, n15) and +5.3 ps (shift), set by endpoints without a buffer. The path also
shows where more margin lies: the select tree of write_bottom_strobe and a write-data mux 46 um from the macro's pin
edge. Placing the write-data muxes next to their SRAM would need a placement change in flow/global_place.tcl, which
was not tried.

Not run or open
---------------

* The flow was not rerun through the ECO, final and gds stages. The new gds recipe ran on r3c's final database in
  build/dev_gds/mk_r3c.
* DRC ran once, on r3c's new GDS, and fails as above. It was not run on r3a's new GDS, which has the same metal as
  the GDS that passed.
* The hold-buffer figures are an estimate. The endpoints at the SRAMs rest on the SRAMs' typical-only models.
