Report stream
=============

The report stream (``report_stream``) formats SSB records, PBCH resource elements and loop corrections into
64-bit words for the baseband DSP. A formatter writes one report at a time into a 16-entry FIFO, so reports
never interleave, and a skid buffer at the port drives ``report_data`` and ``report_valid`` straight from
flops. ``report_ready`` reaches only the skid buffer's control, which keeps the port's path short enough for
the 45% output budget.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ssb_valid``, ``ssb_ready``
     - in, out
     - 1, 1
     - SSB record handshake
   * - ``ssb_nid2``, ``ssb_nid1``, ``ssb_index``, ``ssb_half_frame``, ``ssb_hf_known``, ``ssb_freq``,
       ``ssb_rate``, ``ssb_peak_time``, ``ssb_power``, ``ssb_quality``, ``ssb_stored``, ``ssb_burst``
     - in
     - 2, 9, 6, 1, 1, 3, 1, 32, 32, 16, 1, 8
     - SSB record fields
   * - ``pbch_valid``, ``pbch_ready``, ``pbch_last``, ``pbch_data``
     - in, out, in, in
     - 1, 1, 1, 64
     - PBCH bin stream, 576 words per SSB
   * - ``pbch_burst``, ``pbch_nid2``, ``pbch_nid1``, ``pbch_index``
     - in
     - 8, 2, 9, 6
     - PBCH header fields, valid while ``pbch_valid`` is high
   * - ``corr_report_valid``, ``corr_report_ready``
     - in, out
     - 1, 1
     - correction report handshake
   * - ``corr_report_state``, ``corr_report_osc``, ``corr_report_frame``
     - in
     - 2, 24, 32
     - correction report fields
   * - ``report_data``, ``report_valid``
     - out
     - 64, 1
     - port, registered
   * - ``report_ready``
     - in
     - 1
     - port

Word formats
------------

Every report starts with a word whose bits [63:60] give the type.

.. list-table::
   :header-rows: 1

   * - Report
     - Word
     - Contents
   * - SSB (type 1)
     - w0
     - [59:52] burst, [51:50] NID2, [49:41] NID1, [40:35] SSB index, [34] half-frame, [33] hf_known,
       [32:30] frequency index, [29] rate (1 = 3.84 Msps), [28] stored, [27:16] 0, [15:0] quality
   * -
     - w1
     - [63:32] peak time, [31:0] power
   * - PBCH (type 2)
     - w0
     - [59:52] burst, [51:50] NID2, [49:41] NID1, [40:35] SSB index, [34:16] 0, [15:0] 576
   * -
     - w1 to w576
     - ``pbch_data`` unchanged, in stream order
   * - correction (type 3)
     - w0
     - [59:58] loop state, [57:56] 0, [55:32] oscillator correction, [31:0] frame correction

Arbitration
-----------

When no report is in progress and the FIFO is not full, the formatter takes one source per cycle in fixed
priority: correction, then SSB, then PBCH. A source's ready is high exactly in the cycle in which the
formatter takes it and writes its first word.

- A correction is one word, written in the cycle it is taken.
- An SSB record writes w0 in the cycle it is taken and w1 (held internally) in the next cycle in which the FIFO
  is not full. Nothing else is taken in between.
- A PBCH stream writes its header in the cycle it is taken, without consuming a bin (``pbch_ready`` stays low
  in that cycle). After that ``pbch_ready`` is high whenever the FIFO is not full, and each accepted bin is
  written. The bin accepted with ``pbch_last`` = 1 ends the report. The word count comes from
  ``pbch_last``, so a stream of another length is passed on as it is, with 576 still in the header.

Sources that wait keep their valid high, so a long PBCH report under back-pressure holds back SSB records and
corrections until it ends.

FIFO and port
-------------

The FIFO holds 16 words in flops. A word leaves the FIFO only into an empty skid register, so the pop never
depends on ``report_ready`` in the same cycle. The port register loads whenever it is empty or its word is
taken (``report_valid`` and ``report_ready`` high at the clock edge), from the skid register if that holds a
word, else from the FIFO. A word that leaves the FIFO while the port is held goes to the skid register. With
``report_ready`` held high the port carries one word per cycle. While ``report_valid`` is high and
``report_ready`` low, ``report_data`` does not change.

Reset
-----

The synchronous reset empties the FIFO and the skid register, clears ``report_valid`` and ``report_data``, and
ends any report in progress. No ready is high while reset is asserted, so no source transfer is lost.
