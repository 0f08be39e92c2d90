Fabric cycle figures at the ports, release 2.2
==============================================

These figures were measured on the top-level RTL of commit da0e373 (the
48-entry acknowledge queue) with two scratch testbenches that are not part of
the repository: a directed testbench that drives the ports cycle by cycle and
counts at the rising edge that samples each event, and the committed fabric
testbench with monitors added on internal signals. Both ran in the
four-state simulator with the kit's cell models and a copy of the
``fakeram_256x64`` model that replaces the written word instead of ORing into
it. ``scan_en`` was held at 0 and ``CONTEXTS`` was 6. The specification and
the interface cite this record. A packet is executed in the cycle in which
the parser takes its header (``take_header``), and a row is issued in the
cycle in which the feeder captures it (``row_issue``).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - ``s_axis_tready`` and ``m_axis_tvalid`` low after reset
     - from the 3rd rising edge after ``rst_n`` falls, in all 70 resets
       (5 phases of the fall, 2 to 8 cycles low, two traffic patterns)
   * - ``s_axis_tready`` high after reset
     - 7th rising edge after ``rst_n`` rises, and a waiting beat is taken at
       the 8th
   * - Top's reset release against the tiles'
     - 3 cycles later (tiles at the 3rd edge after ``rst_n`` rises, top
       at the 6th)
   * - Beats taken with the parser stopped
     - 67: 64 in the input buffer, 3 at the parser's head, under a credit
       stall and behind a waiting LOAD
   * - ``s_axis_tready`` against the buffer's fill
     - equal to fewer than 64 reserved entries in every cycle of a
       20,000-cycle random run (11,918 low cycles)
   * - Row from ``s_axis`` to ``m_axis``
     - 50 cycles, ``m_axis_tready`` high
   * - Row issue to its read by the drain
     - 43 cycles
   * - Credit loop
     - 52 cycles (returned to the feeder after 51)
   * - Drain stage at three entries, ``tready`` run
     - 2,622 of the 5,367 cycles after reset
   * - Acknowledges waiting at once
     - at most 43 (row, then a SELECT in every cycle)
   * - STORE
     - 33 beats and 10 cycles, 42 idle output cycles among rows at full
       rate, and headers of back-to-back STOREs 43 cycles apart
   * - LOAD executed in cycle x, slot free
     - first word on stripe 0 at x + 5, last word in stripe 7 at the end
       of x + 76, next packet executed at x + 77
   * - LOAD after a row issued with its slot in cycle r
     - first word at r + 52, next packet at r + 124 when that is later
       (spacings of 2 to 60 cycles, masks 0xFF, 0xF0, 0x00 and 0xA5)
   * - Row after a LOAD and a SELECT taken at t, t + 1, t + 2
     - leaves 126 cycles after its handshake, 76 more than without the
       LOAD
   * - Clock stopped low (ten stops of 0.6 to 1000 ns)
     - every output beat at the same edge and with the same content as
       without stops

A packet that reaches the parser after the cycle in which the LOAD lets it
go is executed as it arrives, 4 cycles after its ``s_axis`` handshake when
the input buffer is empty, so the LOAD figures are exact and not bounds. A
``rst_n`` pulse that started and ended while the clock was stopped was not
seen, and ``rst_n`` low at one running edge only still reset the RTL, which
the interface does not allow. Metastability at the synchronizer is not
modelled by an RTL simulation.

The credit loop and the drain stage's count are release 2.0's figures again.
The row latency of 50 cycles is also what the committed rate cases
``one_beat_packets`` and ``ack_queue_depth`` assume in their budgets, and
both pass on this RTL.
