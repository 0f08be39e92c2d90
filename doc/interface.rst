=======================
Stanchion-SPF interface
=======================

Stanchion-SPF has ports at two levels. The top level ``spf_fabric`` is what the
DSP connects to, with one 128-bit AXI4-Stream in and one out. The stripe tile
``spf_stripe`` is placed eight times inside it, and its ports matter to the
tile's own testbench and to the integration of the hardened tile. Both levels
run on the single clock ``clk`` and sample every input on its rising edge.

In this document, cycle c is the cycle in which a value is on a pin, and a
register captures at the end of a cycle. The data formats, the configuration
word, the element semantics and the packet formats are given in the
Stanchion-SPF specification, sections Data formats, Configuration word, Element
semantics and Configuration packets.


Stripe tile ports
=================

The tile's module header lists the ports in the order of this table.
``CTX_BITS`` is the base-2 logarithm of ``CONTEXTS`` rounded up, which is 3 with
``CONTEXTS`` at 6.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 8 54

   * - Port
     - Dir
     - Width
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - clock, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - 1 in shift mode, also opens every clock gate
   * - ``ctl_enable``
     - in
     - 1
     - north
     - 0 skips the stripe for the row that follows one cycle later
   * - ``ctl_context``
     - in
     - ``CTX_BITS``
     - north
     - context slot for the row that follows one cycle later
   * - ``w_valid``
     - in
     - 1
     - west
     - row valid
   * - ``w_last``
     - in
     - 1
     - west
     - row's last flag, carried unchanged
   * - ``w_data``
     - in
     - 128
     - west
     - row lanes, lane i in bits 16i+15:16i
   * - ``w_cond``
     - in
     - 8
     - west
     - condition bits, lane i in bit i
   * - ``w_cfg_valid``
     - in
     - 1
     - west
     - configuration word valid
   * - ``w_cfg_target``
     - in
     - 8
     - west
     - bit 0 addresses this stripe, the rest is forwarded shifted
   * - ``w_cfg_slot``
     - in
     - 3
     - west
     - context slot to write
   * - ``w_cfg_pe``
     - in
     - 3
     - west
     - element to write
   * - ``w_cfg_data``
     - in
     - 64
     - west
     - configuration word
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``e_valid``, ``e_last``, ``e_data``, ``e_cond``
     - out
     - 1, 1, 128, 8
     - east
     - the row, five cycles after it entered
   * - ``e_cfg_valid``, ``e_cfg_target``, ``e_cfg_slot``, ``e_cfg_pe``,
       ``e_cfg_data``
     - out
     - 1, 8, 3, 3, 64
     - east
     - the configuration word, one cycle after it entered
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs, driven 0 in RTL and connected by scan insertion

Every east pin lies on the same layer and track as its west twin.


Stripe tile behaviour
=====================

Rows
----

The values of ``w_valid``, ``w_last``, ``w_data`` and ``w_cond`` in cycle c
appear on ``e_valid``, ``e_last``, ``e_data`` and ``e_cond`` in cycle c + 5, for
every row and every setting. The datapath computes in every cycle whatever
``w_valid`` is, so ``e_data`` and ``e_cond`` in cycle c + 5 are the stripe's
function of the west pins in cycle c even for an invalid row.

The function uses the controls on the north pins in cycle c - 1. The row's
enable is ``ctl_enable`` and (``ctl_context`` < ``CONTEXTS``). With enable 1,
element e computes from the words held in slot ``ctl_context`` as they are at
the end of cycle c. With enable 0, ``e_data`` and ``e_cond`` equal the row's own
``w_data`` and ``w_cond``.

Configuration
-------------

The values of ``w_cfg_valid``, ``w_cfg_slot``, ``w_cfg_pe`` and ``w_cfg_data`` in
cycle c appear on the ``e_cfg_`` twins in cycle c + 1, and ``e_cfg_target`` is
``w_cfg_target`` shifted right by one bit with 0 in bit 7. When
``w_cfg_valid`` = 1, ``w_cfg_target[0]`` = 1 and ``w_cfg_slot`` < ``CONTEXTS``
in cycle c, the word is written into slot ``w_cfg_slot`` of element
``w_cfg_pe`` at the end of cycle c + 1. Rows on the west pins in cycle c + 2 or
later see it.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input in cycle c
     - Effect
   * - row on the west pins
     - the row's result on the east pins in cycle c + 5
   * - ``ctl_enable``, ``ctl_context``
     - control for the row on the west pins in cycle c + 1
   * - configuration word on the west pins
     - forwarded in cycle c + 1, written at the end of cycle c + 1, seen by
       rows from cycle c + 2
   * - ``rst_n`` = 0
     - ``e_valid`` = 0 and ``e_cfg_valid`` = 0 in cycle c + 1, see `Tile
       reset`_


Fabric top ports
================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir
     - Width
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - clock, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - 1 in shift mode
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - row lanes (lane i in bits 16i+15:16i) or a packet beat
   * - ``s_axis_tuser``
     - in
     - [0:0]
     - west
     - 1 marks a configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - ends a packet, travels with a row
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - the fabric takes a beat, from a register
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``m_axis_tdata``
     - out
     - 128
     - east
     - stripe 7's lanes, or an acknowledge
   * - ``m_axis_tuser``
     - out
     - [8:0]
     - east
     - bit 0 marks an acknowledge, bits 8:1 carry a row's condition bits
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - the row's ``tlast``, or 1 on an acknowledge
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - the consumer takes a beat
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs


Fabric stream behaviour
=======================

Input stream
------------

A beat is taken in every cycle in which ``s_axis_tvalid`` and ``s_axis_tready``
are both 1. ``s_axis_tready`` comes from a register and does not depend on
``s_axis_tvalid`` in the same cycle. It is 0 while 64 taken beats wait in the
input buffer, besides up to three at the parser's head, and while the logic
behind it is in reset. With the parser stopped, the fabric therefore takes 67
beats before ``s_axis_tready`` falls. Every beat that is taken is kept until it
is executed or a reset drops it.

A beat with ``s_axis_tuser[0]`` = 0 is one row. A beat with
``s_axis_tuser[0]`` = 1 belongs to a configuration packet. A packet starts at a
configuration beat when no packet is open and ends at the first configuration
beat with ``s_axis_tlast`` = 1, or just before a row beat that arrives while it
is open.

Output stream
-------------

``m_axis`` follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is 1, the beat
stays unchanged until ``m_axis_tready`` is 1, and ``m_axis_tvalid`` does not
wait for ``m_axis_tready``. The output carries one beat for each row and one
acknowledge for each packet, in the order in which the rows and packets were
taken from ``s_axis``.

A row beat carries the row's result in ``m_axis_tdata``, 0 in
``m_axis_tuser[0]``, stripe 7's condition bits in ``m_axis_tuser[8:1]`` and the
row's own ``tlast``. The fabric behaves as if it executed the input stream one
beat at a time in order, so the reference for a row is the eight stripes
applied in turn to its lanes with condition bits 0 at stripe 0. Stripe s runs
when bit s of the selected slot's mask is 1, with the words that the last LOAD
into that slot wrote into stripe s. Before the first SELECT after a reset no
stripe runs, and a row leaves unchanged with condition bits 0.

The acknowledge beat, its fields and its status codes are given in the
Stanchion-SPF specification, sections Checks and status and Acknowledges.

Throughput and latency
----------------------

With ``m_axis_tready`` held at 1 and only rows in the stream, the fabric
delivers one row per cycle and ``s_axis_tready`` stays at 1. A row takes 50
cycles from its ``s_axis`` handshake to its ``m_axis`` beat with
``m_axis_tready`` high (run ``port-figures-2.2``). This latency is the
design's and is not a limit of this interface.

A packet costs at least its own beats. A SELECT costs its one beat. With
``m_axis_tready`` held at 1, a stream of rows, SELECTs and rejected one-beat
packets moves one beat per cycle at any spacing, and ``s_axis_tready`` stays
at 1. This holds too for a packet that a row ends (`Input stream`_), whose
row is taken in the cycle that closes it. A STORE
costs its 33 beats and 10 cycles more while its effective mask is resolved,
and later beats wait during that time. Among rows at full rate, a STORE
therefore leaves 42 idle cycles on ``m_axis`` besides its acknowledge.

A packet is executed in the cycle in which the parser takes its header, and a
row is issued in the cycle in which the feeder captures it. Rows behind a
LOAD go on flowing while it waits and streams. The packet after a LOAD is
executed 77 cycles after the LOAD, or 124 cycles after the last row issued
with the LOAD's slot if that is later. A packet that reaches the parser after
that cycle is executed as it arrives, 4 cycles after its ``s_axis`` handshake
when the input buffer is empty. With ``m_axis_tready`` high, a row taken
directly after a LOAD and a SELECT therefore leaves 126 cycles after its
handshake, 76 cycles later than without the LOAD.


Requests that meet
==================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Read and write of one buffer entry
     - Never in one cycle, in either buffer. A beat written into an empty
       input buffer is read at the earliest in the next cycle. The input
       buffer is not written while full because ``s_axis_tready`` is 0, and the
       output buffer is not written while full because the feeder has no
       credit.
   * - STORE and LOAD on the configuration store's single port
     - A STORE waits while a LOAD reads the store. Every packet after a LOAD
       waits until the LOAD's last word has been written into stripe 7. A LOAD
       after a STORE runs after the STORE's last beat and loads the new
       program.
   * - LOAD and rows that use its slot
     - The LOAD waits until no row in the fabric uses the slot. A LOAD into
       the selected slot is rejected with SELECTED and writes nothing. Rows
       that follow the LOAD flow while it waits and while it streams, with the
       current selection, and the next packet waits until the LOAD has
       finished.
   * - LOAD into a loaded slot that is not selected
     - Allowed. The slot's words and mask are replaced, and only rows after a
       later SELECT of the slot use them.
   * - Acknowledges and rows
     - Each acknowledge leaves after exactly the rows that preceded its packet
       and before any row that follows it. Acknowledges need no credit. When
       48 acknowledges wait, the parser stops, and the input backs up behind
       it. With ``m_axis_tready`` held at 1 at most 43 wait, so this happens
       only while ``m_axis`` stalls.
   * - SELECT behind a row that waits for a credit
     - The row stays at the head of the input buffer until a credit is free, and
       the SELECT is executed only after the row has been issued. The row runs
       with the old selection, and its result leaves before the SELECT's
       acknowledge.
   * - Slot number of ``CONTEXTS`` or more
     - At the tile, ``w_cfg_slot`` writes nothing and the word is forwarded,
       and ``ctl_context`` passes the row through unchanged. At the top, LOAD
       and SELECT return RANGE. STORE ignores the slot field.
   * - Back-to-back packets
     - Executed one at a time in stream order, each acknowledged in that order.
       A SELECT directly after a LOAD waits for the LOAD to finish. A LOAD into
       a slot that the packet before selected returns SELECTED. Of two SELECTs
       with no row between, only the second is seen by any row. With one row
       between, that row uses the first.
   * - SELECT of the slot already selected
     - Returns OK and changes nothing.
   * - STORE over a program that is loaded in a slot
     - The slot keeps its words and mask, so rows that use it are unaffected.
       A LOAD of the program that was queued before the STORE loads the old
       contents.
   * - Context write and the first row that sees it
     - At the tile, a word on the west pins in cycle c is seen by rows on the
       west pins in cycle c + 2 and later, and a row in cycle c + 1 reads the
       old word. At the top, the first row that sees a LOAD is the first row
       after a later SELECT of that slot.
   * - Two words into one slot and element
     - The later one is kept.


Reset in mid-traffic
====================

Tile reset
----------

When ``rst_n`` is sampled low at the end of cycle c, ``e_valid`` and
``e_cfg_valid`` are 0 from cycle c + 1. Every row in the tile and every row or
word on the west pins in cycle c is dropped, and such a word is never written
into a slot. A word that entered in cycle c - 1 is already in R1 in cycle c, so
it is still forwarded in cycle c and written at the end of cycle c. The
registered ``ctl_enable`` is cleared, context slots keep their words, and
``e_data``, ``e_cond`` and ``e_last`` are not reset.

``e_valid`` stays 0 until a row that enters after the reset reaches the east
pins. A row on the west pins in the first cycle with ``rst_n`` high is accepted
and passes through unchanged, because the enable that it uses reads 0. A row one
cycle later uses the north pins as they are. A configuration word in the first
cycle with ``rst_n`` high is written normally.

Fabric reset
------------

``rst_n`` must stay low for at least two cycles with ``clk`` running.
``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the 3rd rising edge of
``clk`` after ``rst_n`` falls, the edge at which the synchronized reset
reaches them. A beat taken on ``s_axis`` before then is dropped by the reset,
and a beat that leaves on ``m_axis`` before then has left.

The reset drops every row and acknowledge in flight. A packet that was only
partly taken gets no acknowledge. Every program and slot becomes invalid, no
slot is selected, and the feeder again holds 64 credits. The tiles are cleared
first, and the top leaves reset 3 cycles after the tiles, so no row that was
in a tile appears on ``m_axis`` after the reset.

``s_axis_tready`` rises on the 7th rising edge of ``clk`` after ``rst_n``
rises (two synchronizer flops, the 4 extra cycles of the top and the ready
register), as the fabric testbench checks after every reset in the sign-off
(20 resets in ``make-signoff-9``). When ``s_axis_tvalid`` is 1, a beat is
taken in the cycle that this edge starts. That beat starts a new stream, so a configuration
beat is a header. Rows before the first successful SELECT leave unchanged with
condition bits 0, a LOAD before any STORE returns INVALID, and a SELECT before
any LOAD returns EMPTY.


Registers
=========

The fabric has no software-visible registers besides the state below. It is
written only by configuration packets and read only through rows and
acknowledges.

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 14 30

   * - State
     - Size
     - Reset value
     - Written by
     - Seen through
   * - Program words (configuration store)
     - 8 programs of 64 words of 64 bits
     - not reset
     - STORE payload
     - rows, after LOAD and SELECT
   * - Program valid
     - 8 x 1 bit
     - 0
     - cleared at a STORE header, set by STORE OK
     - INVALID status
   * - Program mask
     - 8 x 8 bits
     - 0
     - STORE OK
     - STORE and LOAD acknowledges
   * - Slot loaded
     - ``CONTEXTS`` x 1 bit
     - 0
     - LOAD OK
     - EMPTY status
   * - Slot mask
     - ``CONTEXTS`` x 8 bits
     - 0
     - LOAD OK
     - LOAD and SELECT acknowledges, stripe enables
   * - Slot words (in the tiles)
     - 8 stripes x 8 elements x ``CONTEXTS`` x 33 bits
     - not reset
     - LOAD
     - rows, after SELECT
   * - Selection
     - valid bit, slot number, 8-bit mask
     - none selected, mask 0
     - SELECT OK
     - SELECTED status, rows
