Beam sequencer
==============

The beam sequencer (``beam_sequencer``) decides which SSBs are captured. At the end of every search window the
peak tracker hands over its tables. The sequencer keeps the beams of the strongest NID2 as the beam table,
predicts each beam one SSB period ahead and starts a capture just before each predicted SSB, as long as a
capture buffer is free and the capture does not overlap another one. A beam whose capture start one period ahead
has already passed when the table arrives, because it lies in the first samples of its window, is predicted two
periods ahead instead, so a beam kept in a window's table is captured wherever it lies in the window. Beams that
miss out in one window are served first in the next. It runs on clk_core and takes the current time from the pass
broadcast.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``enable``
     - in
     - 1
     - CONTROL.ENABLE
   * - ``ssb_period``
     - in
     - 32
     - SSB_PERIOD (P below)
   * - ``peak_out_valid``, ``peak_out_nid2``, ``peak_out_time``, ``peak_out_power``, ``peak_out_freq``,
       ``peak_out_last``
     - in
     - 1, 2, 32, 32, 3, 1
     - peak tables of ``peak_tracker``
   * - ``pass_strobe``, ``pass_time``, ``pass_spacing``
     - in
     - 1, 32, 6
     - pass broadcast
   * - ``buffer_busy``
     - in
     - 2
     - capture buffers in use, from ``ssb_capture``
   * - ``cap_start``
     - out
     - 1
     - one-cycle capture start
   * - ``cap_buffer``, ``cap_time``, ``cap_nid2``, ``cap_freq``, ``cap_peak_time``, ``cap_burst``, ``cap_beam``,
       ``cap_late``
     - out
     - 1, 32, 2, 3, 32, 8, 3, 1
     - capture fields, valid with ``cap_start`` and held until the next one; ``cap_late`` marks a capture two
       periods ahead
   * - ``burst_number``
     - out
     - 8
     - number of the current search window

Windows and burst numbers
-------------------------

While ENABLE is 0 the sequencer is idle, ``burst_number`` is 0 and the starved flags below are clear. The
first search window after ENABLE rises is window 0. Every ``peak_out_last`` ends a window and increments
``burst_number``, so the beams found in window k are captured in window k + 1 with ``cap_burst`` = k + 1, or
in window k + 2 with ``cap_burst`` = k + 2 when they are captured two periods ahead. The same number reaches the
SSB record, the reports and the HALF_FRAME write. The peak inputs are registered once
before use.

Beam table
----------

Entries of one window are kept per NID2, at most eight each (further entries of the same NID2 and entries
with NID2 = 3 are ignored). After ``peak_out_last`` the NID2 whose strongest entry has the largest power
is chosen (on equal power the lower NID2). If every table is empty, no captures follow in the next window.

The chosen entries are sorted by ``peak_out_time`` into ranks 0 to n - 1, earliest first. Times are compared
by their signed 32-bit difference, so the order holds across the timeline wrap. On equal times the entry that
arrived first comes first. The rank is the beam number ``cap_beam``, so a beam keeps its number from window to
window as long as the set of beams does not change.

The spacing s of the table is 16 if the last pass sample before the window end had ``pass_spacing`` < 24 and
32 otherwise. For each beam with entry time t:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (modulo 2^32)
   * - predicted peak, ``cap_peak_time``
     - t + m P
   * - capture start, ``cap_time``
     - t + m P - 135 s
   * - capture length L
     - 1280 s
   * - start lead
     - 16 s

m is 1, or 2 for a beam that the first run pass below found passed (``cap_late`` = 1).

Plan
----

A beam is starved when it was a valid rank of the previous beam table and got no capture, for any reason.
The plan accepts beams in two passes over the ranks in order, first the starved ranks and then the others.
A beam is accepted when it does not overlap any beam already accepted, where two beams with entry times t1
and t2 overlap when \|t1 - t2\| < L (signed 32-bit difference). For example, case B beams at symbols 4, 8, 16 and
20 are 1096 samples apart in pairs, so a fresh table captures ranks 0 and 2, the next window ranks 1 and 3,
and so on.

Run
---

Accepted beams are served in two passes over the ranks in order. The first pass serves every accepted beam with
m = 1 and the second serves, with m = 2, the beams that the first pass found passed. For the current beam, the
sequencer evaluates each pass sample with margin = ``cap_time`` - ``pass_time`` (signed):

- margin <= 0: the start has passed; in the first pass the beam is left to the second, in the second it is
  skipped,
- first pass, and the predicted peak lies within 2^13 cycles of the guarded peak below: the SSB has been captured
  already, and the beam is left to the second pass,
- first pass, the beam is not starved, and its entry time lies less than L from the pending peak below: its capture
  would overlap the pending beam's capture two periods ahead, and the beam is skipped,
- second pass, and the predicted peak lies less than L from that of the table's last capture one period ahead: the
  beam is skipped. Within 2^13 cycles that capture holds the same SSB and the beam counts as served, otherwise it
  counts as starved,
- 0 < margin <= 16 s: the capture starts now, if a buffer is free, otherwise the beam is skipped,
- margin > 16 s: the sequencer waits for the next pass sample.

The tables of a window arrive about 68 samples after the window end (the tracker confirms the last peaks 65 samples
after it), so a beam up to about 200 samples into its window is captured two periods ahead and a beam beyond that
one period ahead. The table times lie within one window of P, so every start of the second pass lies after every
start of the first, and a capture two periods ahead is issued, 16 samples ahead of its start, at most about 55
samples into its window, before the next table arrives and ends the run. The entry time of the second pass is moved
by P through the same adders (one more step of three cycles), and ``cap_late`` goes with the capture to the timing
loop, which takes the measured peak 2P before ``cap_peak_time`` for such a record. Two rules below can still move
the start of a beam in the second pass or skip it.

The guarded peak is the predicted peak of the last capture two periods ahead that the previous table started. The
capture two periods ahead of table k takes the same SSB as a capture one period ahead of table k + 1 would, so a
beam near the boundary whose position moves by a sample from window to window would be captured twice, or, if the
second capture were just dropped, be left out in the next window. With the guard the beam stays two periods ahead
from table to table, once in every window, until ENABLE is cleared. 2^13 cycles is 512 samples at 7.68 Msps and 256
at 3.84 Msps, less than the 512 samples that keep two entries of a table apart. Accepted beams lie at least L apart
and only the first ~240 samples of a window go to the second pass, so a table has at most one beam two periods
ahead, and one guarded peak is enough.

A beam held two periods ahead by the guard would lie off its SSB by twice its move per period, since its entry time
is one period older than that of a capture one period ahead. The difference d between its predicted peak and the
guarded peak is the beam's move over one period, as measured between the two tables. The sequencer keeps d with
the capture, and the next table receives it with the guarded peak. The shift of the deferred rank is then d plus
the guarded capture's own d, which is the move over the two periods that the prediction spans. It is exact for a
steady drift and 0 for a peak that alternates between two positions from window to window, as the rounding of an
SSB_PERIOD that is not a whole number of samples can make it. When the guarded capture has no d of its own (the
beam's second capture two periods ahead), the shift is d if d lies within 4 samples (-64 to +63 cycles at 7.68
Msps, -128 to +127 at 3.84 Msps), the range in which the loop acquires, and 0 otherwise. In the second pass the
sequencer adds the shift to that rank's ``cap_time`` (two more steps of one cycle). ``cap_peak_time`` stays the
entry time plus 2P, which the guard of the next table and the timing loop use. A beam's first capture two periods
ahead lies off its SSB by twice the move, its second by at most one period's move, and the later ones by the change
of the move.

A beam that moves earlier across its window start shows up twice in one table, a few samples after the window
start and a few samples before its end. The first entry goes to the second pass and the last to the first pass,
and both predict the same SSB. The second pass therefore compares its predicted peak with that of the table's last
capture one period ahead, which is the latest one since every first-pass start lies before every second-pass start,
and skips the beam when the two lie less than L apart, the overlap rule of the plan. The beam is then captured once
in every window on either side of the crossing.

The plan compares entry times, so it cannot see that a capture two periods ahead overlaps the capture one period
ahead of a later beam in the same table. A case B pair shows it. With index 0 about 2,745 samples into a window of
3,780 samples, index 1 lies 1,096 samples later, about 60 samples into the next window. From window 1 on every table
holds index 1 early and the next burst's index 0 at its end, 2,684 samples apart, so the plan accepts both, and
index 1's capture two periods ahead would start 1,096 samples after index 0's capture one period ahead. The first
starved beam that the first pass leaves to the second pass therefore becomes pending, and its predicted peak one
period ahead is the pending peak. A later beam that is not starved itself and lies less than L from the pending
peak is skipped. It is starved in the next table and captured one period ahead there, while the early beam, now
served and not pending, is skipped in the second pass. The two beams take turns, each captured in about every
other window, as a fresh table's pair does, and no SSB is captured twice.

The buffers alternate. The capture takes the buffer after the one used last (buffer 0 first after ENABLE)
if that one is free, else the other one, and the next capture prefers the buffer after the one just used.
``ssb_capture`` then begins with the first pass sample whose ``pass_time`` >= ``cap_time``. A new table that
arrives before every accepted beam has been served ends the run, and the unserved beams count as starved.

Timing and size
---------------

Choosing, sorting (two cycles per entry and rank) and planning (one pair of ranks per cycle through a pipeline
four cycles deep) take at most about 270 core cycles after the window end, which is less than three samples. The
beam memory is held in flops: 24 entries per window for the three NID2 tables and 8 for the sorted table.
