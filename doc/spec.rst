===========================
Stanchion-SPF specification
===========================

Stanchion-SPF is the predicated pipeline fabric of the DSP, hardened in ASAP7.
Releases 1.0 to 1.2 run at 1,105.92 MHz (904 ps, nine times the 122.88 MHz
radio base rate), and the speed grade of 1,228.8 MHz (813 ps, ten times that
rate) is specified in `Speed grade: 1,228.8 MHz`_. A row of
eight 16-bit lanes enters the fabric on the west, passes eight identical
stripes with a fixed latency and leaves on the east, or on the west in the
folded outline of release 2.1 (see `Derivative: folded outline`_). Every lane
operand carries a condition bit. A stripe holds eight processing elements, and
each element can be predicated on a condition bit that an earlier stripe has
set. Configuration
travels in band with the rows as packets, and a stripe whose work a program does
not need can be skipped to save power.

The design has two levels. Release 2.1 adds a third beside them, the folded
top, which is the top level's RTL in another physical implementation.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Stripe tile, hardened
     - ``spf_stripe``
     - ``u_stripe0`` to ``u_stripe7``
     - eight elements, operand crossbar, ``CONTEXTS`` configuration contexts
   * - Top level
     - ``spf_fabric``
     - one
     - input buffer, parser, configuration store, feeder, context loader,
       skip controller, output buffer, drain, six SRAMs
   * - Top level, folded outline
     - ``spf_fabric``, handed off as ``spf_fabric_folded``
     - one
     - the top level's RTL, with the tiles in two rows of four

The tile is hardened once and placed eight times in a chain from west
(``u_stripe0``) to east (``u_stripe7``), so every stripe has the same netlist,
timing and clock insertion delay. In the folded top the chain runs east along
the north row and back west along the south row.

``CONTEXTS`` is 6, its maximum. The first estimate put a tile at about 23,500
cells and the top at about 14,000, about 202,000 placed in all, and asked for
the value of ``CONTEXTS`` that brings the tile nearest its estimate. In the
first synthesis the tile had 12,054 cells at 4 contexts (run
``first-synthesis-c4``) and 12,470 at 6 (``first-synthesis-c6``), and a
scratch synthesis of the same RTL gave 10,315, 11,264 and 11,925 cells at 2, 4
and 6. Every value lies far below the estimate, so the largest accepted value
comes nearest. The planned size is therefore the measured one: a tile of
12,470 cells after synthesis and about 17,000 placed, and a top
of about 18,400 placed, about 153,000 placed in all, as measured on release
1.0's layouts. Release 2.0 holds 12,484 and 14,438 cells a tile and 15,622 at
the top, spares apart (``make-signoff-8``). These figures were
measured with every unit at full function and nothing padded, so the
difference from the first estimate is the estimate's error and not a cut. Every part of the design
that ``CONTEXTS`` sizes must still work for any value from 2 to 6. The control
input ``ctl_context`` is ``CTX_BITS`` wide, the base-2 logarithm of
``CONTEXTS`` rounded up, which is 3. The context numbers 6 and 7 can therefore
be driven, and they pass the row through (see `Controls`_).


Clock and modes
===============

The only clock is ``clk`` at both levels. Two modes are timed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Period of ``clk``
     - Use
   * - ``func``
     - 0
     - 813 ps (904 ps in releases 1.0 to 1.2)
     - normal operation and at-speed capture
   * - ``shift``
     - 1
     - 5.0 ns (200 MHz)
     - scan shift

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Corners are
the kit's SS (0.63 V, 100 C) for setup, hold, power and IR drop, TT for the
typical views, and FF for hold, with 5% OCV throughout. ``scan_en`` is held
constant within a mode and is not timed as a data signal.

In functional mode ``clk`` may stop low between two rising edges for any
length of time, and the fabric keeps its state. ``rst_n`` may change while
the clock is stopped, but it acts only at rising edges, so a reset needs
``rst_n`` low at two or more rising edges of ``clk``, and a pulse that starts
and ends while the clock is stopped is not seen.

The top input ``rst_n`` is asynchronous and active low. The top synchronizes it
and hands each tile a registered synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. Only control state is reset (valid bits, pointers,
credits, enables, flags). Datapath registers, context slots and SRAM contents
are not reset. Section `Reset`_ gives what a reset does at each level.


Data formats
============

A lane holds a 16-bit Q1.15 two's complement value (from -1 to 1 - 2^-15) and
one condition bit. Add, subtract, shift left and multiply saturate, so a result
above 0x7FFF gives 0x7FFF and a result below 0x8000 (as a signed value) gives
0x8000.

A multiply forms the full 32-bit product, adds 2^14 and takes bits 30:15. This
rounds to nearest with ties toward plus infinity (for example 1 x 0x4000 gives 1
and -1 x 0x4000 gives 0, in units of 2^-15). The only product that overflows is
0x8000 x 0x8000 (-1 times -1), which saturates to 0x7FFF.

A row is packed with lane i in bits 16i+15:16i, in the tile's ``w_data`` and
``e_data`` as in the stream's ``tdata``, and a condition vector carries lane i
in bit i.


Configuration word
==================

A configuration word is 64 bits and configures one element in one context.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``imm``
     - Immediate. Operand B when ``b_imm`` is 1. Its bits 3:0 are the shift
       amount of SHL and SHR when ``b_imm`` is 1.
   * - 20:16
     - ``opcode``
     - Operation, see `Element semantics`_.
   * - 23:21
     - ``src_a``
     - Lane of the stripe input that is operand A.
   * - 26:24
     - ``src_b``
     - Lane of the stripe input that is operand B when ``b_imm`` is 0.
   * - 27
     - ``b_imm``
     - 1 selects ``imm`` as operand B.
   * - 30:28
     - ``pred_src``
     - Index of the input condition bit that predicates the element.
   * - 31
     - ``pred_en``
     - 1 predicates the element.
   * - 32
     - ``pred_sense``
     - 1 takes the result when the condition bit is 1. 0 takes it when the bit
       is 0.
   * - 63:33
     - reserved
     - Ignored. A tile stores only bits 32:0 but forwards all 64 bits.


Element semantics
=================

Element e of a stripe sees the stripe's input lanes L[0] to L[7] and input
condition bits C[0] to C[7]. Its operands are a = L[``src_a``] and
b = ``imm`` if ``b_imm`` is 1, else L[``src_b``], both signed Q1.15. The shift
amount s is bits 3:0 of b. The pass-through operand of element e is the pair
(L[e], C[e]), so a stripe whose elements all pass through is an identity.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - Code
     - Name
     - Data out
     - Condition out
   * - 0
     - PASS
     - L[e]
     - C[e]
   * - 1
     - MOV
     - a
     - C[e]
   * - 2
     - ADD
     - a + b, saturated
     - C[e]
   * - 3
     - SUB
     - a - b, saturated
     - C[e]
   * - 4
     - MIN
     - smaller of a and b (signed)
     - C[e]
   * - 5
     - MAX
     - larger of a and b (signed)
     - C[e]
   * - 6
     - SHL
     - a x 2^s, saturated
     - C[e]
   * - 7
     - SHR
     - a shifted right arithmetically by s (rounds toward minus infinity)
     - C[e]
   * - 8
     - AND
     - a AND b, bitwise
     - C[e]
   * - 9
     - OR
     - a OR b, bitwise
     - C[e]
   * - 10
     - XOR
     - a XOR b, bitwise
     - C[e]
   * - 11
     - CMPEQ
     - a
     - 1 if a = b
   * - 12
     - CMPNE
     - a
     - 1 if a is not equal to b
   * - 13
     - CMPLT
     - a
     - 1 if a < b (signed)
   * - 14
     - CMPLE
     - a
     - 1 if a <= b (signed)
   * - 15
     - MUL
     - a x b, rounded and saturated as in `Data formats`_
     - C[e]
   * - 16 to 31
     - unused
     - as PASS
     - as PASS

Multipliers exist only in elements 0, 2, 4 and 6. A word is illegal when its
opcode is unused (16 to 31) or when it holds MUL for an odd element (1, 3, 5 or
7). An illegal word acts exactly as PASS. It is never predicated, sets no
condition bit and consumes none. The opcode that results after this rule is
called the effective opcode below.


Predication and condition bits
==============================

When ``pred_en`` is 1 and the effective opcode is not PASS, the element looks at
C[``pred_src``]. If that bit differs from ``pred_sense``, the element outputs
its pass-through operand (L[e], C[e]) instead of its result. Predication
selects between values and never stalls or branches.

A lane's condition bit changes only where element e executes a compare that is
not predicated off. Every other element passes C[e] on with its result. At the
top, the condition bits at stripe 0's input are all 0, and the condition bits
that stripe 7 outputs are delivered with the row in ``m_axis_tuser[8:1]``.


Stripe skipping
===============

A program may ask to skip stripes that it does not need. A skipped stripe is an
identity. It outputs its input lanes and condition bits unchanged, with the same
five-cycle latency as a running stripe. Its element registers stop through clock
gates, and only the pass-through registers stay clocked (see `Skip gating`_).
The skip controller never skips a stripe whose condition bits are still needed
downstream. It resolves this per lane, from the program's words and its skip
request, into the program's effective mask, in which bit s is 1 when stripe s
runs.

This follows the register bypass of a pipeline register by a multiplexer, and
the stopping of the clock of registers that a mode leaves unused, described in
"A Design and Evaluation of Low Energy Processor by Variable Stages Pipeline
Technique", section 3 (related work, the D-FF and multiplexer pipeline register)
and section 4.3 (the VSP processor in its low-energy mode), and in the thesis
cited under `References`_, sections 2.3 and 2.4. Unlike those designs, the
fabric does not merge stages or change its clock. A skipped stripe keeps its
five registers in the row path, so the latency of every stripe stays five
cycles, and the skip is decided per program when it is stored, not by a
workload-driven mode controller.

Effective-mask rule
-------------------

For each stripe s, derive three 8-bit lane sets from its eight words, looking
only at elements whose effective opcode is not PASS.

* sets(s) holds lane e when element e is a compare, predicated or not.
* kills(s) holds lane e when element e is a compare with ``pred_en`` 0.
* consumes(s) holds lane ``pred_src`` of every element with ``pred_en`` 1.

Then resolve the stripes from stripe 7 back to stripe 0 with a demand set D of
lanes, which starts empty because the condition bits that leave stripe 7 are not
a consumer.

1. Stripe s runs when its skip-request bit is 0, or when sets(s) and D share a
   lane (it sets a bit that a later running stripe still needs).
2. When stripe s runs, D becomes (D without kills(s)) together with
   consumes(s). An unpredicated compare ends the demand for its lane, and the
   bits that the stripe reads are demanded from the stripes before it.
3. When stripe s is skipped, D is unchanged, because a skipped stripe passes its
   bits through.

The effective mask holds the stripes that run. The reference model implements
this rule, and a verifier can apply it by hand. In the example below, the skip
request is 0x4C (stripes 2, 3 and 6).

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 12 24

   * - Stripe
     - Words that matter
     - Skip request
     - Runs
     - D after the stripe
   * - 7
     - none
     - 0
     - yes
     - empty
   * - 6
     - element 6 CMPNE, not predicated
     - 1
     - no
     - empty
   * - 5
     - element 0 ADD predicated on bit 3
     - 0
     - yes
     - {3}
   * - 4
     - none
     - 0
     - yes
     - {3}
   * - 3
     - element 1 CMPEQ predicated on bit 5
     - 1
     - no
     - {3}
   * - 2
     - element 3 CMPLT, not predicated
     - 1
     - yes (sets 3)
     - empty
   * - 1, 0
     - none
     - 0
     - yes
     - empty

The effective mask is 0xB7. Stripe 3 is skipped although it sets a bit and a
later stripe consumes one, because the bits differ. If stripe 4 held an
unpredicated compare in element 3, it would end the demand for bit 3 and
stripe 2 would be skipped as well (mask 0xB3).


Stripe tile
===========

Pipeline
--------

A row takes exactly five cycles from the tile's west pins to its east pins, for
every lane, opcode, context and skip setting. Cycle c below is the cycle in
which the row is on the west pins, and a register captures at the end of the
cycle named.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Register
     - Captures at end of
     - Contents
     - Logic before it
   * - Control
     - c - 1
     - ``ctl_enable``, ``ctl_context`` from the north pins
     - none
   * - R1
     - c
     - west pins (row, condition bits, valid, last, configuration word)
     - none (flop to flop with the upstream tile)
   * - Context
     - c
     - the selected slot's fields for all eight elements, and the row's enable
     - slot multiplexer
   * - R2
     - c + 1
     - two operands per element, pass-through lanes
     - field decode, 8:1 operand crossbar, Booth recoding
   * - R3
     - c + 2
     - ALU result, multiplier partial sums in carry-save form with the rounding
       constant, pass-through
     - ALU, partial products and compression
   * - R4
     - c + 3
     - ALU result, multiplier sum, pass-through
     - multiplier carry-propagate add
   * - R5
     - c + 4
     - element outputs or pass-through, drives the east pins in cycle c + 5
     - saturation, predicate select, condition result

The context register lines up with R1, so ``ctl_context`` never reaches the
crossbar in the cycle in which it arrives. Each field then moves along R2 to R5
with its row, and every stage uses the configuration of the row that it holds.
A context change therefore needs no drain. Nothing follows R5, so the east pins
are flop outputs.

The datapath computes in every cycle whatever ``w_valid`` is. The valid and last
bits only travel with the row.

Controls
--------

The row on the west pins in cycle c uses ``ctl_enable`` and ``ctl_context`` as
they are on the north pins in cycle c - 1. This one-cycle lead is the same at
every tile. The row's enable is ``ctl_enable`` and (``ctl_context`` <
``CONTEXTS``), so a context number of ``CONTEXTS`` or more (6 or 7) passes the
row through as a skipped stripe.

Skip gating
-----------

When a row's enable is 0, R5 takes the pass-through lanes and their condition
bits, and the element registers (the context register and the operand and
result registers of R2 to R4) do not capture that row. They are stopped by clock
gates, one ``spf_clock_gate`` per stage group and never one per flop. Each
stage's gate enable is the row's own enable as it moves with the row, so a
stripe that is enabled or skipped between two rows treats each row by its own
setting. R1, the pass-through lanes in R2 to R4, R5 and the configuration path
stay clocked. ``spf_clock_gate`` wraps an ICG cell whose test enable is tied to
``scan_en``, so every gate is open in shift mode.

Configuration chain
-------------------

The configuration word passes through the tile in one cycle. The fields
``w_cfg_*`` in cycle c appear on ``e_cfg_*`` in cycle c + 1 from R1, with
``e_cfg_target`` set to ``w_cfg_target`` shifted right by one bit (bit 7 becomes
0). At the top, stripe s is therefore addressed by bit s of the target that
enters stripe 0.

When ``w_cfg_valid`` and ``w_cfg_target[0]`` are 1 and ``w_cfg_slot`` is less
than ``CONTEXTS`` in cycle c, the tile writes the word into slot ``w_cfg_slot``
of element ``w_cfg_pe`` at the end of cycle c + 1. A row on the west pins in
cycle c + 2 or later sees the new word, and a row in cycle c + 1 or earlier sees
the old one. A slot number of ``CONTEXTS`` or more writes nothing, and the word
is still forwarded. Each slot is written through a clock gate of its own (per
slot, or per slot and element).


Fabric top
==========

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Input buffer
     - Registers ``s_axis`` and writes every beat, row or configuration, into
       64 entries held in ``u_inbuf_lo`` and ``u_inbuf_hi`` side by side (128
       bits), with ``tuser`` and ``tlast`` in flops. It keeps the stream in
       order and holds rows while a packet waits.
   * - Parser
     - Takes beats from the head of the input buffer in stream order, at most
       one per cycle. It hands rows to the feeder, and checks and carries out
       configuration packets one at a time.
   * - Configuration store
     - ``u_cfgstore_lo`` and ``u_cfgstore_hi``, 256 addresses of 128 bits, eight
       programs of 32 addresses. Each program's valid bit and effective mask
       are flops.
   * - Feeder
     - Moves a row from the head of the input buffer into the register that
       drives stripe 0's west pins, at most one per cycle and only with a free
       output credit.
   * - Context loader
     - Carries out a LOAD by streaming the program's 64 words down the
       configuration chain, one per cycle, while rows go on flowing.
   * - Skip controller
     - Computes each program's effective mask as it is stored, keeps each
       slot's mask, and drives the selected slot and mask into the control
       chain along the north strip (north and middle strips in the folded
       top), five registers per tile.
   * - Output buffer
     - 64 rows in ``u_outbuf_lo`` and ``u_outbuf_hi``, with last and condition
       bits in flops.
   * - Drain
     - Moves rows from the output buffer into ``m_axis`` through an output
       stage of three entries, returns one credit per row, and inserts each
       acknowledge after exactly the rows that preceded its packet.

Streams
-------

Both streams are 128-bit AXI4-Stream. ``s_axis_tuser[0]`` is 0 on a row beat
and 1 on a configuration beat. A row beat is one row, and its ``tlast`` travels
with the row to ``m_axis_tlast`` with no framing meaning. On ``m_axis`` a row
beat carries stripe 7's lanes in ``m_axis_tdata``, 0 in ``m_axis_tuser[0]`` and
stripe 7's condition bits in ``m_axis_tuser[8:1]``. An acknowledge beat carries
1 in ``m_axis_tuser[0]`` (see `Acknowledges`_). Rows leave in the order in which
they entered.

Flow control
------------

The feeder holds 64 credits after reset. It spends one for each row that it
issues, and the drain returns one for each row that it moves out of the output
buffer, so the output buffer can never overflow and nothing stalls the
stripes. A row is issued in the cycle in which the feeder register captures it,
and it is on stripe 0's west pins in the next cycle.

No row waits between the parser and stripe 0. A row leaves the head of the
input buffer only with a free credit and goes straight into the feeder
register. A packet at the head is therefore executed only after every earlier
row has been issued, and a SELECT cannot overtake a row.

One row per cycle is sustained while ``m_axis_tready`` is high when a credit
comes back in fewer than 64 cycles after it was spent. The loop is budgeted as
follows, and the RTL must keep its total under 64 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Cycles
   * - Feeder register to stripe 0's west pins
     - 1
   * - Stripe 0's west pins to stripe 7's east pins
     - 40
   * - Output capture register (flop to flop with stripe 7)
     - 1
   * - Output buffer write
     - 1
   * - Earliest read of the written entry, and the credit's launch
     - 1
   * - Credit return registers, east to west along the north strip (a hop
       inside the west column in the folded top, with the same registers)
     - at most 16
   * - Credit counter to the feeder's next issue
     - 1
   * - Total
     - at most 61

The loop takes 52 cycles (run ``port-figures-2.2``).

Neither buffer reads and writes the same entry in one cycle.

Drain output stage
------------------

The drain passes rows and acknowledges through an output stage of three
entries into the ``m_axis`` registers. The output buffer's memory returns a row
in the cycle after the drain reads it, and the row is written into the stage at
the end of that cycle. The drain decides each read of the output buffer and
each pop of the acknowledge queue from registered state alone. It issues one
only while the stage's registered occupancy plus the read in flight is at most
two. A stall therefore shows in the occupancy one cycle late, and the third
entry takes the row that was read in the cycle in which ``m_axis_tready`` fell.
Occupancy plus reads in flight never exceeds three, however long
``m_axis_tready`` stays low, so no row is lost. Three entries are also what one
row per cycle needs. With ``m_axis_tready`` high a row waits one cycle in the
stage before the output register takes it. One entry is then held and one read
is in flight whenever the next read is issued.

``m_axis_tready`` is not registered. It acts in the same cycle only in the
handshake, where the output register is free when ``m_axis_tvalid`` is 0 or
``m_axis_tready`` is 1. That condition advances the stage and, through one OR
gate, enables the clock gate of the output data registers.

.. list-table:: Drain decisions
   :header-rows: 1
   :widths: 34 33 33

   * - Decision
     - Decided from
     - Registers loaded
   * - Read of the output buffer, pop of the acknowledge queue
     - Registered occupancy, the read in flight, and the registered state of
       the output buffer and the acknowledge queue
     - Read in flight, count of rows read, credit return
   * - Advance of the stage
     - ``m_axis_tvalid`` and ``m_axis_tready`` in the same cycle, and the
       occupancy
     - Head pointer, occupancy, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser[0]``
   * - Load of the output data
     - ``m_axis_tvalid`` and ``m_axis_tready``, through one OR gate into the
       clock gate's enable
     - ``m_axis_tdata``, ``m_axis_tuser[8:1]``

The clock gate keeps ``m_axis_tready`` off the load enable of 136 data flops,
and the stage's advance drives only seven. These paths start from the port's
450 ps input budget (`Port budgets`_). The table gives their slack on release
2.0's routed top (run ``readings-2.0``), timed with OpenSTA by ``make
fabric-tready-timing`` one corner at a time, from the functional constraints,
the propagated clock, the router's parasitics and the tile's Liberty views.
In the same run ``m_axis_tready`` reaches no endpoint other than the clock
gate's enable and the seven flops of the stage's advance.

.. list-table:: Slack of the paths from ``m_axis_tready``
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Port buffer and OR gate to the clock gate's enable
     - 81.4 ps
     - 113.3 ps
     - 55.9 ps
   * - Worst path of the stage's advance
     - 83.3 ps
     - 52.8 ps
     - 28.7 ps

The worst setup path of the advance passes the port buffer and seven more
cells to the stage's count, and its worst hold path ends at
``m_axis_tvalid``. The path to the clock gate's enable is the top's worst
setup path, which the sign-off's slack check, on its own extraction, puts at
79.0 ps (``make-signoff-9``).

The testbench's tready run (``spf_fabric_tb +test=tready``) compares every beat
with the model while it drives ``m_axis_tready`` at random (high in 50% and in
90% of cycles), low in one cycle of every two and of every five, in stalls of
1 to 200 cycles between runs of 1 to 30 high cycles, and in stalls of 1 to 3
cycles between single high cycles. In that run the stage holds three entries
in 2,622 of the 5,367 cycles after reset (run ``port-figures-2.2``).


Control lead
------------

A SELECT changes the slot and mask that every later row uses, at every tile,
without draining the fabric. The registers on both paths set the lead.

* Control path. The parser writes the selection register at the end of the
  cycle x in which it executes the SELECT. That register drives tile 0's
  ``ctl_context`` and ``ctl_enable`` (mask bit 0) from cycle x + 1. A chain of
  five registers per tile along the north strip (north and middle strips in
  the folded top) carries slot and mask on, so
  tile s sees the new selection from cycle x + 1 + 5s.
* Row path. The parser handles one beat per cycle, so the first row after the
  SELECT is issued at the end of cycle x + 1 at the earliest and is on stripe
  0's west pins in cycle x + 2. Each tile adds five registers (R1 to R5), so
  the row is on tile s's west pins in cycle x + 2 + 5s or later.

A row on tile s's west pins in cycle d uses the north pins of cycle d - 1
(`Controls`_). The first row after the SELECT reads them in cycle x + 1 + 5s or
later and sees the new selection. The last row before it was on stripe 0's west
pins in cycle x at the latest, reads tile s's north pins in cycle x - 1 + 5s at
the latest and sees the old one. Because both paths have five registers per
tile, the relation fixed at tile 0 holds unchanged at every tile, and no single
register drives all eight tiles.

Configuration store
-------------------

A program is the 64 element words of the eight stripes for one context. Program
word w configures element w mod 8 of stripe w div 8. Program p occupies
addresses 32p to 32p + 31, and address 32p + k holds word 2k in
``u_cfgstore_lo`` (bits 63:0 of the beat) and word 2k + 1 in ``u_cfgstore_hi``
(bits 127:64). The store has one port, so a STORE never writes while a LOAD
reads it.

Configuration packets
---------------------

A packet starts at a configuration beat when no packet is open (the header) and
ends at the first configuration beat with ``tlast`` set. A row beat that arrives
while a packet is open ends the packet just before it, which gives that packet
the wrong length, and is then handled as a row. When a credit is free the
parser issues that row in the cycle in which it closes the packet, so the
packet costs no cycle beyond its beats.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - command
     - 1 STORE, 2 LOAD, 3 SELECT, any other value illegal
   * - 10:8
     - program
     - program number (STORE, LOAD)
   * - 18:16
     - slot
     - context slot (LOAD, SELECT)
   * - 31:24
     - skip request
     - bit s asks to skip stripe s (STORE)
   * - 47:32
     - tag
     - returned in the acknowledge

Other header bits are ignored.

.. list-table:: Packet lengths
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Beats
   * - STORE
     - header and exactly 32 payload beats, ``tlast`` on beat 33
   * - LOAD
     - header only, ``tlast`` on the header
   * - SELECT
     - header only, ``tlast`` on the header

STORE payload beat k (0 to 31) carries program word 2k in bits 63:0 and word
2k + 1 in bits 127:64, and is written to address 32p + k as it arrives. Payload
beats past the 32nd are not written, so a long STORE never reaches the next
program.

Checks and status
-----------------

A packet is executed in the cycle in which the parser takes its header. It is
checked then in the order below, and the first check that fails sets the
status.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Status
     - Condition, checked in this order
   * - 1
     - BAD_COMMAND
     - command is not 1, 2 or 3
   * - 2
     - LENGTH
     - packet length differs from the table above
   * - 3
     - RANGE
     - LOAD or SELECT with a slot of ``CONTEXTS`` or more
   * - 4
     - SELECTED
     - LOAD into the slot that is selected
   * - 5
     - INVALID
     - LOAD of a program that is not valid
   * - 6
     - EMPTY
     - SELECT of a slot that holds no loaded program
   * - 0
     - OK
     - none of the above

A rejected packet changes nothing, with one exception. A STORE clears its
program's valid bit at its header and sets it only when the packet ends with
exactly 33 beats. A STORE of the wrong length therefore returns LENGTH and
leaves its program invalid, with the payload beats that arrived written into
it. A packet with an illegal command is discarded up to its ``tlast``.

Execution
---------

STORE (program p, status OK)
   The program becomes valid, and its effective mask, computed from its 64
   words and the skip request by the `Effective-mask rule`_, is kept in flops.
   The mask is resolved one stripe at a time after the last payload beat, and
   later beats wait until it is known.

LOAD (program p into slot S, status OK)
   The loader waits until no row in the fabric uses slot S. It keeps a
   countdown of 48 cycles per slot, restarted whenever a row is issued with
   that slot selected, which covers the 41 cycles from a row's issue until it
   leaves stripe 7 and the one-cycle control lead. It then sends word w (0 to
   63) w cycles after the first word, with ``cfg_slot`` = S, ``cfg_pe`` =
   w mod 8 and ``cfg_target`` = 1 shifted left by w div 8, when the program's
   effective mask enables stripe w div 8. For a stripe that the mask skips, the
   word's cycle carries ``cfg_valid`` = 0, so that stripe's slot S is not
   written. Rows go on flowing with the current selection. Slot S is recorded
   as loaded, with the program's effective mask. When the LOAD is executed in
   cycle x, the first word is on stripe 0's pins in cycle x + 5, or in cycle
   r + 52 if that is later, where r is the last cycle in which a row was
   issued with slot S. The last word is written into stripe 7 at the end of
   the 72nd cycle, counting that cycle as the first, and the next packet is
   executed in the cycle after, or as it reaches the head of the input buffer
   if that is later. A SELECT therefore never runs a half-written slot, and a
   STORE never meets the LOAD's reads.

SELECT (slot S, status OK)
   Slot S and its recorded mask become the selection for every later row
   (`Control lead`_). Tile s receives ``ctl_context`` = S and ``ctl_enable`` =
   bit s of the mask.

Waiting for the slot is conservative, because each stripe reads the slot only
once per row, as the row enters it. The slot's own mask, recorded at LOAD, is
what a SELECT drives, so a later STORE over the same program never changes which
stripes of a loaded slot run. Rows behind a waiting packet wait too, so the
stream stays in order.

Acknowledges
------------

Each packet gets exactly one acknowledge beat on ``m_axis``. It leaves after
exactly the rows that preceded the packet in the input stream and before any
row that follows it. Acknowledges wait in a queue of 48 entries, each tagged
with the count of rows issued before its packet, and the drain sends an
acknowledge when its tag equals the count of rows already sent. The parser
waits while the queue is full. Acknowledges use neither output buffer entries
nor credits.

The depth follows from the row latency. With ``m_axis_tready`` at 1 the drain
reads a row from the output buffer 43 cycles after the feeder issued it, so
an acknowledge waits at most 43 cycles for the rows before its packet. The
parser takes at most one packet per cycle, so at most 43 acknowledges wait,
when one-beat packets follow a row in every cycle (run
``port-figures-2.2``), and the queue never stops the parser while
``m_axis`` flows. The five entries beyond that leave room for a latency a few
cycles longer. Only under a stalled ``m_axis`` does the queue fill, after 48
packets, and the input then backs up behind the parser. The queue keeps a copy
of its oldest entry in a head register, so the drain compares that entry's tag
with its count of rows straight from flops, and every push writes the store,
whose write enables therefore depend on the parser alone.

A LOAD's acknowledge is queued when its header is checked, so it can leave on
``m_axis`` before the LOAD's words have been written. LOAD OK reports that the
LOAD was accepted, not that it has finished. Every later packet waits until the
LOAD's last word has been written into stripe 7.

.. list-table:: Acknowledge beat
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Value
   * - ``m_axis_tuser``
     - 9'h001
   * - ``m_axis_tlast``
     - 1
   * - ``m_axis_tdata[3:0]``
     - command as received
   * - ``m_axis_tdata[7:4]``
     - status code
   * - ``m_axis_tdata[10:8]``
     - program as received
   * - ``m_axis_tdata[18:16]``
     - slot as received
   * - ``m_axis_tdata[31:24]``
     - the effective mask for STORE OK, the slot's recorded mask for LOAD OK,
       the mask sent for SELECT OK, and 0 otherwise
   * - ``m_axis_tdata[47:32]``
     - tag as received
   * - all other bits
     - 0


Reset
=====

Tile reset
----------

When ``rst_n`` is sampled low at the end of cycle c, the tile clears the
registered ``ctl_enable``, the enable bit that travels with each row in R1 to
R4, the row valid bits in R1 to R5, the configuration valid bit in R1 and the
slot write enable in R1 (``w_cfg_valid`` and ``w_cfg_target[0]`` as
registered). In cycle c + 1 ``e_valid`` and ``e_cfg_valid`` are 0. Rows and
configuration words on the west pins in cycle c are dropped, so such a word is
never written, and the north pins of cycle c count as ``ctl_enable`` = 0. A word
that is already in R1 in cycle c is still written at the end of cycle c.
Context slots, data, last and condition bits keep their values. A row on the
west pins in the first cycle with ``rst_n`` high is accepted normally. It
passes through unchanged, because the enable that it uses was cleared. A
configuration word in that cycle is written normally.

Fabric reset
------------

``rst_n`` must stay low for at least two cycles of a running ``clk``. The
reset synchronizer (``spf_reset_sync``, two flops) gives the synchronized
reset, which is registered once more per tile in the north strip (for the
folded top's south row, the middle strip) and drives
each tile's ``rst_n``. The top's own logic (input buffer pointers, parser,
feeder, credits, acknowledge queue, output buffer pointers, drain, selection and
control chain, program and slot flags) is held in reset from the synchronized
assertion until 4 cycles after the synchronized release. Every tile has then
been cleared before the top leaves reset, so no row that was in a tile can reach
the output buffer or return a credit.

A reset drops every row and acknowledge in flight, including a packet that is
only partly received, which gets no acknowledge. It empties both buffers and the
acknowledge queue, restores 64 credits, invalidates every program and slot and
selects none, so every stripe is skipped and rows pass through unchanged with
condition bits 0. Tile contexts and SRAM contents are kept but cannot be used
until a new STORE, LOAD and SELECT.

``s_axis_tready`` and ``m_axis_tvalid`` are 0 while the logic behind them is in
reset, and the first beat accepted afterwards is the first beat of a new
stream. The Stanchion-SPF interface, section Fabric reset, gives the cycles in
which both ports fall and rise.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 26 22 12 20

   * - Memory
     - Instances and wrapper
     - Macro
     - Size (um)
     - Use
   * - Input buffer
     - ``u_inbuf_lo``, ``u_inbuf_hi`` (``spf_sram_2p_64x64``)
     - ``fakeregfile_64x64``, one read and one write port
     - 8.36 x 28
     - stream beats
   * - Configuration store
     - ``u_cfgstore_lo``, ``u_cfgstore_hi`` (``spf_sram_1p_256x64``)
     - ``fakeram_256x64``, one port
     - 16.72 x 42
     - programs
   * - Output buffer
     - ``u_outbuf_lo``, ``u_outbuf_hi`` (``spf_sram_2p_64x64``)
     - ``fakeregfile_64x64``
     - 8.36 x 28
     - rows behind the credits

Every read is registered before any logic. The kit's simulation model of
``fakeregfile_64x64`` has the wrong ports, so the project writes its own from
the macro's LEF and Liberty. Both macros have only a typical Liberty, which is
read with a 10% derate, so every timing and power figure that involves them is
an estimate. Each macro has its pins on one edge on M4 and blocks M1 to M4 over
its area.

Memory clocks
-------------

The macros' Liberty models draw the same internal power at every rising edge
of a clock pin, whether the edge accesses the memory or not (2.977 mW for each
configuration store and 5.951 mW for each register file at 904 ps, estimates
from the typical models). Each of the ten clock pins is therefore driven
through a clock gate of its own, the project's ``spf_clock_gate``, in the
memory's wrapper:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Memory
     - Clock pin
     - Runs in the cycles in which
   * - Input and output buffer
     - ``wclk``
     - ``write_enable`` is high: a beat or a row is written
   * - Input and output buffer
     - ``rclk``
     - ``read_enable`` is high: a beat or a row is read
   * - Configuration store
     - ``clk``
     - ``chip_enable`` is high: a ``STORE`` packet writes a beat, or a
       ``LOAD`` reads one

In functional mode an edge that a gate passes is an edge that accesses the
memory, and an edge that it holds back is one that the macro would have
ignored, apart from its read output. A read port without an edge keeps its
last read data, where the models make it unknown. The input buffer, the loader
and the drain capture read data only in the cycle after a read, so the
function is unchanged. ``scan_en`` opens every gate, as it opens the other
clock gates of the design, so that in scan shift the memories are clocked at
every edge as before and shift timing is unchanged.

The gates save power only where a port is idle. In the sustained workload the
input and output buffers are written and read in almost every cycle, so most
of the saving comes from the configuration stores, which are clocked only
while a packet is stored or loaded. Each gate's clock pin hangs on the top's
register tree (see `Top clock tree`_).


Floorplan
=========

The tile's outline is derived from its first synthesis at ``CONTEXTS`` = 6
(run ``first-synthesis-c6``), and the die from the tile's outline. The
floorplan scripts carried out both derivations on the netlist up to release
1.2. Since the speed grade they take release 1.0's outlines as they were
derived then, and the floorplan check holds the placement to the starting
utilization (``grade-813-closure``).

Tile outline
------------

The tile is about one wide by three tall at 58% starting utilization, with a
whole number of rows in each of the eight lane bands.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Quantity
     - Derivation
     - Value
   * - Cell area A
     - synthesized cells (2,084 um2) and the area that the scan flops add
       (268 um2)
     - 2,352 um2
   * - Core area
     - A / 0.58
     - 4,055 um2
   * - Rows
     - height of a core three times as tall as wide (square root of three
       times the core area, 110.3 um), in rows of 0.27 um, rounded up to a
       multiple of eight
     - 416, 52 per lane band
   * - Core height h
     - rows x 0.27 um
     - 112.32 um
   * - Core width
     - core area / h, rounded up to whole sites of 0.054 um
     - 36.13 um
   * - Die
     - core and a margin of 1.08 um on each side
     - 38.29 x 114.48 um

This replaces the plan's first cut of about 40 x 120 um, which assumed
2,800 um2 of cells. Release 2.0's routed tile contains 14,438 cells besides
its taps, spares and their tie cells, 530 of them hold buffers, at 64.0%
utilization (``make-signoff-8``).

Lanes are horizontal bands from north (lane 0) to south (lane 7), each 52 rows
(14.04 um) tall, and each band's west and east pins lie at its own height. The
operand crossbar is a column just east of R1, since it is the only logic that
spans all lanes. Multipliers sit in the even bands, with each element's context
storage beside it. The west and east pins are on M4, the horizontal layer with a
48 nm pitch, and every east pin lies on the same track as its west twin. With
225 pins on each side of a 114 um edge, about one track in ten is used.
``clk`` enters at the middle of the north edge, with ``rst_n``, ``scan_en``,
``ctl_enable`` and ``ctl_context``. Signals route on M1 to M6. The power grid
has M1 and M2 rails and M5 and M6 straps, with the supply pins on M6.

Die
---

This is the one-row top's die. The folded top of release 2.1 has an outline of
its own, derived by its floorplan (see `Derivative: folded outline`_).

The die is about three wide by one tall, at 52% starting utilization counting
the tiles and SRAMs as macros. The eight tiles stand in one row at R0 with
channels of about 10 um (12 um at most), so every east pin faces its
neighbor's west twin across a straight wire. The tiles stand on a grid of
0.432 um by 2.16 um, which keeps their rows and pins on the top's own rows and
tracks. The figures below are those of the top-level floorplan
(``make fabric-place``).

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Quantity
     - Derivation
     - Value
   * - Tile pitch p
     - tile width (38.286 um) and a 10 um channel, rounded up to the 0.432 um
       grid, which gives a channel of 10.098 um
     - 48.384 um
   * - Row of tiles
     - 7p + tile width
     - 376.97 um
   * - West column
     - input buffer, parser, configuration store, feeder, loader, skip
       controller. 55 um, widened with the east column in proportion until the
       core is 52% filled.
     - 70.848 um
   * - East column
     - output buffer, drain. 35 um, widened in proportion.
     - 44.658 um
   * - Die width
     - row + west column + east column
     - 492.48 um
   * - South strip
     - keep-out (25 um) and 3 um clearance, rounded up to the 2.16 um grid
     - 28.08 um
   * - North strip
     - control chain, credit return, reset registers, clock entry (17 um),
       rounded up to whole rows
     - 17.01 um
   * - Die height
     - south strip + tile height (114.48 um) + north strip
     - 159.57 um
   * - Core
     - die less a margin of 2.16 um on each side
     - 488.16 x 155.25 um

At this size the tiles, the six SRAMs and the top's cells with their scan flops
filled 52.0% of the core at release 2.0's floorplan (``readings-2.0``). The
48-entry acknowledge queue of release 2.2 adds about 1,300 um2 of cells, and
the same die starts at 53.7% (``runs/closure-2.2.rst``). The first cut of
about 490 x 165 um is replaced.

The six memories stand on the two rows of the SoC's bumps (see `IR drop`_),
because each one draws as much current as a few thousand cells. In the west
column each row holds a configuration store and an input buffer back to back,
halfway between a VDD and a VSS bump, the store's pins facing the input logic
at the west edge and the buffer's pins facing the feeder and tile 0. The
south pair holds the high half of the row (lanes 4 to 7). ``s_axis`` enters on
M6 along the west edge, in the tiles' lane order. The output buffer's two
macros stand under the last bump column between tile 7 and the drain, their
pins facing tile 7, each on the row beside the lanes that it holds. ``m_axis``
leaves on M6 along the east edge.
``clk`` enters at the middle of the north edge with ``rst_n`` and
``scan_en``. The north strip holds the control chain, five registers above each
tile, and the credit return registers, which run east to west.

The keep-out for the SoC's thermal and process monitor is 25 x 25 um on the
south edge, with its west edge 10 um east of the die's center line (x from
256.24 to 281.24 um and y from 0 to 25 um), under the middle of the row. It
carries a hard placement blockage and routing blockages on M1 to M4. Signals
may cross it on M5 to M7.

Signals route on M1 to M7, and M8 and M9 carry only the power mesh. M7 straps
join the mesh to each tile's M6 supply pins. The standard-cell areas of the
columns and strips have M1 and M2 rails tied to the mesh through strap stacks.
The channels carry only the straight boundary wires, with no cells: the
macro stage cuts the cell rows in each channel and sets a placement blockage
over it, as in the folded top, and ``make fabric-channel-cells`` checks the
routed top. Releases 1.2 to 2.2 had no such blockage, and their one-row
layouts held cells in the channels (380 in release 2.0, run
``readings-2.0``; 7,608 in release 2.2, most of them the acknowledge queue's
store).

IR drop
-------

The drops of the two levels add, so the 3% limit per rail is shared out. The
tile, fed at its own M6 pins, gets 0.65% (4.1 mV at 0.63 V), and the top, from
its sources to the tile pins, gets 2.35% (14.8 mV). Releases 1.0 to 1.2 had
0.5% and 2.5%, and the split moved with the faster clock (see
`Speed grade: 1,228.8 MHz`_). Most of the margin goes to
the top because its mesh spans the whole die from sparse feed points, while a
tile's current travels only from its own pins. Power and drop are taken at SS.
Each SRAM counts at its own model's power on the workload plus 3 mW, so that
none counts at less than the 3 mW per SRAM of the requirement. With the
memory clock gates (see `Memory clocks`_), a 64-word register file counted
about 8.1 to 8.3 mW and a 256-word store about 3.3 mW on the workload in
release 1.1 (run ``fabric-memclk-f``). In release 2.0 the six memories' models
draw 23.66 mW together (``release-2.0``), and they were not read one by one.
The
top's sources are the M9 strap segments under the
SoC's bumps. The fabric needs from the SoC one regular array in which VDD and
VSS alternate every 50 um along each row, with rows 100 um apart and each row
starting with the other net, so that each net has one bump in 10,000 um2. The
first bump (VDD) stands 10.0 um east and 29.8 um north of the die's south-west
corner, which gives 10 bumps of each net on the one-row die and nine on the
folded die. Each bump is taken as a
16 um pad that feeds the M9 straps of its net under it.


Spare cells
===========

Both levels carry groups of spare cells, so that a logic change found after
release can be made in the metal and via layers alone. The spares are not part
of the planned cell count (see `Budgets`_) and add about 1% to 2% to each
level's placed cells. They are placed in free sites once the placement is
legalized, so that no other cell moves, and are then fixed.

Group
-----

A group holds 15 spare cells and one ``TIELOx1_ASAP7_75t_L``, whose output
net ``spare_gNN_tie_lo`` ties every spare input of group ``spare_gNN`` low,
the flop's D and clock pins included. Every spare output is left open. The
flop has no scan input and is on no clock net and in no scan chain, so a
register built from it is not scanned. Members are named
``spare_gNN_<kind>_<flavour><n>``, for example ``spare_g05_nand2_l0``.

==========================================  =====  ===========================
Cell                                        Count  Sized by
==========================================  =====  ===========================
``NAND2x1_ASAP7_75t_L``                     3      saturation condition
``NOR2x1_ASAP7_75t_L``                      2      saturation condition
``INVx1_ASAP7_75t_L``                       2      three cases, and polarity
``AOI21x1_ASAP7_75t_L``                     1      credit count
``OAI21x1_ASAP7_75t_L``                     1      three cases
``XOR2x2_ASAP7_75t_L``                      2      predicate on two bits
``BUFx2_ASAP7_75t_L``                       1      predicate select
``DFFHQNx1_ASAP7_75t_L``                    1      saturation, added register
``NAND2x1_ASAP7_75t_SL``, ``INVx1_..._SL``  1, 1   paths with little slack
==========================================  =====  ===========================

Each count is the largest need of its kind among the changes below, which are
the ones each level is likeliest to need. The flops of the design have only
an inverted output, so a change often needs a signal's other polarity, and
the group keeps two inverters. The credit count takes both (see `Change
cases made in metal`_). The XOR is the x2
size because it is narrower than the x1 in this kit (0.594 against 0.648 um).
A threshold flavour is set by implant layers and cannot be changed in metal,
so one SLVT NAND2 and one SLVT inverter are placed in advance for a change on
a path with little slack. The other spares are LVT, the design's default
flavour.

=========================  ====================================================
Cells                      Change
=========================  ====================================================
3 NAND2, 2 NOR2, INV, DFF  Saturation condition in one element's ALU
                           (``spf_stripe_alu``). For example SHR (7) flags
                           ``overflow`` from ``shl_overflow``. The gates form
                           the term from ``opcode_r2``, the flop registers it
                           on ``gclk_r3``, and a NAND2 ORs it into
                           ``alu_overflow_r3`` at the saturation select.
NAND2, NOR2, BUF           Predicate select at R5 (``spf_stripe_pe``). A
                           compare element passes its data lane through. The
                           NAND2 and NOR2 drop ``compare_r4`` from the data
                           select, and the BUFx2 drives its 16 multiplexers.
2 XOR2, OAI21              Predicate on two bits (``spf_stripe_pe``).
                           ``pass_cond_r1`` must match ``pred_sense_r1`` too.
                           The OAI21 of both XOR2 and ``pred_en_r1`` replaces
                           the inverted ``predicate_fail``.
DFF, INV                   Register added in one lane. The flop takes a flag
                           on its stage's gated clock (``gclk_r2`` to
                           ``gclk_r4``), and the inverter restores the
                           polarity.
OAI21, NAND2, INV          Configuration bit decoded otherwise
                           (``spf_stripe``). Context 5 passes the row through,
                           so ``enable`` takes ``ctl_context_q`` < 5 from the
                           OAI21.
OAI21                      Packet check (``spf_fabric_parser``). RANGE also
                           rejects slot 5. The OAI21 of ``head_slot`` replaces
                           ``slot_in_range``.
8 NAND2 or NOR2            Enable in the skip controller (``spf_fabric_skip``).
                           The bits that leave stripe 7 count as demanded, so
                           each ``demand`` flop takes ``mask_start`` OR its
                           next value.
AOI21                      Credit count in the drain (``spf_fabric_drain``).
                           A row is read and its credit returned only while the
                           stage and the read in flight hold under two rows.
                           The AOI21 of ``count`` and ``arrival_valid``
                           replaces ``space``.
=========================  ====================================================

The largest case, the saturation condition, fits one group with eight cells
to spare. The change in the skip controller repeats one gate on eight bits, so
it takes two neighbouring groups. The saturation term is registered apart
because ``alu_overflow_r3`` is among the tile's registers with the least
slack, while the saturation select feeds ``alu_result_r4`` with 472.2 ps to
spare at 813 ps (run ``spare-reach-813``). Release 1.2 had 557 ps there at
904 ps (run ``spare-cells``). The flop's clock pin then joins a leaf of
``gclk_r3``, so the change is timed again for hold and skew.

Reach and count
---------------

A change made in metal adds the spare's own delay and the wire to the spare
and back. The table gives what each spare kind adds late at SS and early at
FF, driven by an LVT NAND2x1 and loaded by three NAND2x1 inputs, with the
kit's signal wire estimate (32.3 ohm and 0.173 fF per um) and the
constraints' derates (1.05 late, 0.95 early), against the same path without
the spare (``make spare-detour-timing``, run ``spare-detour-813``). Every
input of a spare is timed,
with its side inputs held where they open the arc, and a row gives the worst
input late and the best early. Two spares in a row stand 2 um apart in one
group. The shared net is a driver that keeps its own loads and gains eight
spare inputs, four at the reach and four 3 um further in the next group.
The delays do not depend on the period, but their share of it has grown with
the 1,228.8 MHz grade.

=====================  =========  ==========  ==========  ==========  ===========
Spare, LVT             2 x 5 um   2 x 10 um   2 x 20 um   2 x 40 um   Early, 40 um
=====================  =========  ==========  ==========  ==========  ===========
NAND2x1, input A       27.0 ps    38.6 ps     62.1 ps     111.3 ps    44.4 ps
NAND2x1, input B       28.1 ps    41.2 ps     66.9 ps     120.2 ps
NOR2x1                 34.8 ps    48.6 ps     77.0 ps     135.4 ps    40.7 ps
XOR2x2                 41.4 ps    51.4 ps     70.4 ps     108.7 ps    44.4 ps
AOI21x1                31.4 ps    44.4 ps     70.5 ps     124.7 ps    38.4 ps
OAI21x1                33.0 ps    45.9 ps     72.1 ps     126.2 ps    34.0 ps
INVx1                  27.0 ps    40.9 ps     68.8 ps     126.4 ps    43.0 ps
BUFx2                  24.6 ps    35.0 ps     54.9 ps     93.9 ps     42.5 ps
INV, then NOR2         40.0 ps    50.6 ps     73.0 ps     119.5 ps    49.0 ps
NAND2, then NAND2      43.1 ps    54.9 ps     77.8 ps     123.6 ps    48.0 ps
XOR2, then OAI21       65.1 ps    74.9 ps     94.6 ps     138.3 ps    45.4 ps
Shared net, 8 inputs   45.7 ps    49.2 ps     55.7 ps     68.0 ps     19.9 ps
=====================  =========  ==========  ==========  ==========  ===========

The SLVT NAND2 adds 22.9, 34.7, 57.6 and 105.6 ps through its slower input,
and the SLVT inverter 22.3 to 112.5 ps. Most of the cost is the x1 gates
charging the wire (3.5 fF per 20 um), and the wire's own RC adds only about
1 ps at 20 um. The NAND2's input B is the slower one from 5 um on, so the
figures of release 2.0, which timed input A only, are the NAND2's best case.
The strong outputs of the BUFx2 and XOR2x2 cost least at long wires, and a
second stage costs less than a second detour because it gets a sharp edge
over 2 um. Every early figure is positive, so a spare never shortens a path
at FF in this model. The spare flop was not timed here, since a change that
takes it adds a register stage and is timed as one (see `Change cases made
in metal`_).

The slack that a change can spend is the worst setup slack at SS, at 813 ps
and with the router's parasitics, of the endpoints where the change ends
(``make spare-endpoint-slack`` on the grade's routed layouts, run
``spare-reach-813``). A case fits in metal at a reach when the detour at that
reach is less than its slack. Every case fits. No case has less than 21.2 ps,
the SLVT detour at 2 x 5 um, and the narrowest, the saturation flag, keeps
50.0 ps. The margin is what an LVT and an SLVT spare leave at the case's
reach.

.. list-table::
   :header-rows: 1

   * - Level and case
     - Endpoints
     - Worst slack
     - Longest reach that fits, LVT and SLVT
     - Reach
     - Margin at the reach, LVT and SLVT
   * - Tile, opcode decode (``opcode_r2``)
     - 32
     - 568.3 ps
     - 50 um or more, both
     - 20 um
     - 506.2, 516.1 ps
   * - Tile, saturation flag (``alu_overflow_r3``)
     - 8
     - 50.0 ps
     - 10 um, 10 um
     - 10 um
     - 11.4, 18.5 ps
   * - Tile, saturated result (``alu_result_r4``)
     - 128
     - 472.2 ps
     - 50 um or more, both
     - 20 um
     - 410.1, 420.0 ps
   * - Tile, predicate select (``data_r5``, ``cond_r5``)
     - 136
     - 214.3 ps
     - 50 um or more, both
     - 20 um
     - 152.2, 162.1 ps
   * - Tile, enable decode (``u_cg_r1`` enable)
     - 1
     - 343.1 ps
     - 50 um or more, both
     - 20 um
     - 281.0, 290.9 ps
   * - Top, packet check (``u_parser`` ``state``, ``packet_legal``)
     - 3
     - 194.5 ps
     - 50 um or more, both
     - 40 um
     - 83.2, 98.7 ps
   * - Top, skip enables (``u_skip`` ``demand``, ``mask_result``)
     - 16
     - 119.4 ps
     - 40 um, 50 um
     - 40 um
     - 8.1, 23.6 ps
   * - Top, credit count (``u_drain`` ``count``, ``arrival_valid``)
     - 3
     - 83.5 ps
     - 20 um, 20 um
     - 10 um
     - 44.9, 52.0 ps

"50 um or more" means that the longest wire timed, 2 x 50 um, still fits.
The saturation flag is held to 10 um, because at 2 x 20 um even the SLVT spare
(52.2 ps) would take more than its 50.0 ps. The tile's other cases are served
by the tile's general cover of 20 um. At the top the packet check and the skip
enables are held to 40 um and the credit count to 10 um. The credit count
could now take 20 um, where an LVT spare would leave 21.4 ps, and the 10 um
are kept. The skip enables leave the thinnest margin of any case, 8.1 ps with
an LVT spare at 40 um. The margins are those of a NAND2 through its faster
input. Through its other input the skip enables would miss by 0.8 ps at
40 um, and with a NOR2 by 16.0 ps, so their reach holds only for NAND2
spares driven through input A. Their groups stand within 16 um of the eight
``demand`` registers (the floorplan check, ``spare-reach-813``), and the trial
of the case kept 87.3 ps (see `Change cases made in metal`_). A
saturation change with an LVT inverter in front of its NAND2 would miss by
3.0 ps at 10 um and fits with the SLVT pair.

A general cover serves only the endpoints whose slack the detour at its reach
fits. In the tile, 18 of the 7,600 endpoints keep less than 62.1 ps, the LVT
detour at 2 x 20 um, and 3 of them less than the SLVT one. All 18 are adder
results and flags into R3 (13 ``alu_result_r3``, 2 ``alu_negative_r3`` and 3
``alu_overflow_r3`` inputs, 47.9 ps at worst), so a change that ends there is
made from the saturation group of its lane, within 10 um. Some
``alu_result_r3`` registers stand up to about 13 um from their nearest group,
which the placement does not hold. On release 2.0's top, the general cover of
40 um serves the endpoints that keep at least 111.3 ps. 104 of the top's 9,586
endpoints keep less, and 20 of them less than 95.8 ps. Among them are 37
inputs of ``u_ackq.entry`` (85.0 ps at worst), 48 of ``u_skip.slot_mask``
(101.7 ps) and the drain's output clock gate enable (81.7 ps). All 104 keep
more than 62.1 ps, so a change that ends at one of them is made from a group
within 20 um. The nearest group stands up to about 31 um from the
``u_ackq.entry`` registers, so the placement does not keep these endpoints
within 20 um of a group.

A cell is in reach when its centre lies within the reach, in Manhattan
distance, of the farthest member of the nearest whole group. Every placed
standard cell counts except taps, end caps, fill, tie cells and the spares
themselves. Tie cells hold constants, which a change ties again in metal. A
group takes the free sites nearest its centre, about 3 um wide and 2 um tall
in the tile, so that its farthest member lies up to about 2.5 um from the
centre.

Groups are placed once the placement is legalized, in this order:

#. Each case's groups are seeded at its registers. The registers are split at
   the median along the longer side until every part lies within half the
   case's reach of its centroid, and each part takes at its centroid as many
   groups as the change needs (two for the skip enables, one otherwise).
#. The tile starts from two groups in each of the eight lane bands, at a
   quarter and three quarters of the core's width and mid-band, and moves the
   nearest of them to each seed of the saturation flag. The top adds groups
   beside the feeder and the control chain.
#. The cover adds a group where cells are still out of the general reach, over
   the bin of 2 um (tile: 1 um) that brings the most of them into reach, and
   then drops added groups that the others cover. At the top no group stands
   over the tile row with its channels (either row in the folded top), the
   SRAMs with their halos or the keep-out, and the repeaters and tie cells in
   the channels are left out of the cover.
#. Placement stops with an error if a case's registers stand farther from
   their groups than the case's reach.

In the grade's tile the flags of lanes 0 and 1 stand 3.8 um apart and share
one group, so seven groups serve the eight lanes. Note that a group holds
one saturation change. If the change is made in lanes 0 and 1 at once, one
of them takes the next group, whose centre stands 12.2 um or more from its
flag, beyond the 10 um reach.

===========================  ================  ================
Figure                       Tile              Top
===========================  ================  ================
Groups                       18                24
Spare cells, tie cells       270, 18           360, 24
Other placed cells           14,438            15,622
Spares in other cells        1.9%              2.3%
Spares and ties              2.0%              2.5%
===========================  ================  ================

The other placed cells are every standard cell but the taps, end caps, fill
and decap cells and the spares with their tie cells (run ``spare-reach-813``).
The tile's count lies inside the guide of 1% to 2%. The top's count lies above
it, as release 1.2's 22 groups (2.1%) already did. Release 1.2's tile held 16
groups (1.7%, run ``spare-cells``).

The floorplan check holds the placed DEF to the general reach of its level and
to the reach of each case, counting a case's registers against as many whole
groups as its change takes. On the tile placed without the case seeds it
failed as it should, with the flags of lanes 0 and 4 at 13.6 and 13.3 um from
their nearest group against 10 um (commit 8ba723f). On the grade's placed layouts it passes
(run ``spare-reach-813``):

=================================  ==========  ============  ==========
Reach                              Limit       Check         Placement
=================================  ==========  ============  ==========
Tile, every cell                   20 um       18.7 um       19.4 um
Tile, saturation flag              10 um       3.5 um        4.2 um
Top, every cell off the tile row   40 um       38.6 um       39.4 um
Top, packet check                  40 um       15.3 um       16.1 um
Top, skip enables, two groups      40 um       16.0 um       17.2 um
Top, credit count                  10 um       2.6 um        3.6 um
=================================  ==========  ============  ==========

The placement's figure is larger because it measures to the corners of the
box around a group's members, while the check measures to the members
themselves.

Change cases made in metal
--------------------------

Each of the eight cases was carried out as a metal-only ECO on release 2.0's
routed database of its level (run ``spare-trials``). The mapping was read
from the released netlist's cones, where every flop is a scan flop with an
inverted output only, so most nets of a register exist in one polarity. Each
case's RTL change is a patch in ``eco/``, and its wiring script,
``eco/<case>/wiring.tcl``, moves only pins: a spare's inputs leave the
group's tie net, and a design cell's input moves to the spare's output. No
cell is added, removed, moved or resized. The sign-off proved each wired
netlist equal to the patched RTL, and a change of the tile reaches all eight
instances.

The cells that a case takes differ from the table above where the netlist
offered a net in the polarity that the change needs, or lacked one. The
tables give each case's spares and the design pins it moves, with the
farthest joined pin from the group in Manhattan distance between cell
centres. Slack is the worst setup slack at SS and hold slack at FF in the
functional mode, on the router's extraction, of the endpoints reached
through the touched nets, release 2.0 against the trial (run
``spare-trials``, ``make build/eco/<case>/paths.txt``).

Saturation condition, element 7 (``u_pe7``), group ``spare_g15``, 3.8 um
from ``alu_overflow_r3``. SHR saturates when ``shl_overflow`` is set. The new
register ``shr_overflow_r3`` is the spare flop on the ``gclk_r3`` leaf
``clknet_leaf_5__03676_``, which also clocks ``alu_overflow_r3``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``nand2_l0``
     - ``opcode_r2[2]``, ``opcode_r2[1] & [0]``
     - low bits of SHR, inverted
   * - ``nand2_l1``
     - ``!opcode_r2[3]`` (flop QN), ``shl_overflow``
     - shift term, inverted
   * - ``nor2_l0``
     - both NAND2 outputs
     - SHR term, to the flop's D
   * - ``dffhqn_l0``
     - D, clock leaf of ``gclk_r3``
     - ``!shr_overflow_r3``
   * - ``nand2_l2``
     - ``!alu_overflow_r3`` (flop QN), spare QN
     - saturation flag
   * - ``inv_l0``
     - flag
     - inverted flag
   * - ``rebuffer774/A`` (moved)
     - from ``!alu_overflow_r3`` to the inverted flag
     - feeds the saturation select

Slack of the changed paths, release 2.0 against the trial: setup 56.1 and 56.6
ps at SS, hold 7.2 and 7.5 ps at FF. Through the spares: setup 280.8 ps, hold
40.9 ps.

Predicate select, element 5 (``u_pe5``), group ``spare_g11``, 4.5 um. A
compare element passes its data lane through. The odd elements select their
16 ``data_r5`` inputs from one net, driven by an INVx2, so only that
inverter's input moves and no spare drives the 16 multiplexers. The even
elements select through both polarities on 32 pins, so the change is made in
an odd one. The BUFx2 of the table above is not needed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``nor2_l0``
     - ``!use_r4`` (flop QN), ``!enable_r4``
     - ``take_result``
   * - ``nand2_l0``
     - ``take_result``, ``!compare_r4`` (flop QN)
     - data select, inverted
   * - ``_13253_/A`` (moved)
     - from ``!take_result`` to the new select
     - INVx2 to the 16 multiplexers

Slack of the changed paths, release 2.0 against the trial: setup 214.3 and
210.2 ps at SS, hold 6.9 and 6.8 ps at FF. Through the spares: setup 291.3 ps,
hold 44.1 ps.

Predicate on two bits, element 1 (``u_pe1``), group ``spare_g02``, 10.3 um.
``predicate_fail`` exists as no net, since an OA211 forms its inverse inside
the cell, and ``pred_en_r1`` and ``pred_sense_r1`` exist only inverted. The
OAI21 therefore takes the opcode's legal term as its B input, which stands in
for a logic 1 because the OA211 holds ``use_r2`` low whenever the opcode is
illegal, and the group has no tie-high cell. Neither XOR2 serves as an OR.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``xor2_l0``
     - predicate match, legal term
     - ``pred_bit != pred_sense_r1``
   * - ``xor2_l1``
     - ``!pass_cond_r1``, ``!pred_sense_r1``
     - ``pass_cond_r1 != pred_sense_r1``
   * - ``oai21_l0``
     - both XOR2 outputs, legal term
     - both bits match
   * - ``_21493_/A1`` (moved)
     - from the predicate match to the OAI21
     - OA211 of ``use_r2``

Slack of the changed paths, release 2.0 against the trial: setup 372.4 and
315.9 ps at SS, hold 17.5 and 20.6 ps at FF. Through the spares: setup 315.9
ps, hold 49.1 ps.

Register added in one lane, element 1 (``u_pe1``), group ``spare_g16``,
9.0 um. A compare's condition output carries the compare of the row before
it: ``alu_compare_r4`` is registered once more on ``gclk_r4``
(``previous_compare_r4``), and ``cond_r5`` takes that register, so that a
later stripe can predicate a row on its predecessor's compare. The row before
is the previous row that the stripe processed, since ``gclk_r4`` runs only
for enabled rows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``inv_l0``
     - ``!alu_compare_r4`` (flop QN)
     - ``alu_compare_r4``
   * - ``dffhqn_l0``
     - D, clock leaf ``clknet_leaf_4__03675_``
     - ``!previous_compare_r4``
   * - ``_21008_/B2`` (moved)
     - from ``!alu_compare_r4`` to the spare QN
     - OA33 of the condition select

Slack of the changed paths, release 2.0 against the trial: setup 519.3 and
519.4 ps at SS, hold 16.5 and 18.5 ps at FF. Through the spares: setup 604.6
ps, hold 18.5 ps.

Configuration bit decoded otherwise, group ``spare_g03``, 11.3 um. The
enable drops from context 5 up. The released OA21 already forms
``!ctl_context_q[2] | ...`` and the AND with ``ctl_enable_q``, so only its
input for bit 1 changes, to ``!ctl_context_q[1] & !ctl_context_q[0]``. The
OAI21 of the table above is not needed. A mapping without spares also
exists (an AND2 of the two inverted bits that the context read uses), and it
was not chosen because it would load that shared net.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``nand2_l0``
     - ``!ctl_context_q[1]``, ``!ctl_context_q[0]``
     - ``ctl_context_q[1] | [0]``
   * - ``inv_l0``
     - the NAND2 output
     - both bits clear
   * - ``_13039_/A2`` (moved)
     - from ``!ctl_context_q[1]`` to the inverter
     - OA21 of ``enable``

Slack of the changed paths, release 2.0 against the trial: setup 125.8 and
107.2 ps at SS, hold 17.7 and 18.0 ps at FF. Through the spares: setup 402.6
ps, hold 81.0 ps.

Packet check, group ``spare_g00`` of the top, 10.1 um. RANGE also rejects
slot 5. The OAI21 takes the buffered true ``head_slot`` bits. Synthesis had
dropped the range term from the SELECT check and the acknowledge mask,
because slots 6 and 7 read as empty there, so slot 5's empty term is held at
1 by moving its loaded input onto ``head_slot[2]``. The OR2 that formed
``slot_in_range`` keeps its other input, which the new term covers.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``oai21_l0``
     - ``head_slot[1]``, ``[0]``, ``[2]`` (buffered)
     - ``head_slot <= 4``
   * - ``_14782_/B``, ``_18749_/A2``, ``_18749_/A3`` (moved)
     - from ``!head_slot[2]`` to the OAI21
     - status and acknowledge status
   * - ``_14764_/B2`` (moved)
     - from ``slot_loaded[5]`` (QN) to ``head_slot[2]``
     - slot 5 reads as never loaded

Slack of the changed paths, release 2.0 against the trial: setup 85.0 and 84.0
ps at SS, hold 21.5 and 20.0 ps at FF. Through the spares: setup 160.6 ps,
hold 129.2 ps.

Skip controller enables, groups ``spare_g01`` and ``spare_g02`` of the top,
whose spares taken stand 3 to 14 um from the eight ``demand`` registers. Each bit takes its next value
OR ``mask_start``. The inverted next value exists as the output of an OA33,
and each bit's own inverter between the OA33 and the flop is turned round
onto ``mask_start`` to give the inverted ``mask_start`` at the NAND2, so the
case takes eight NAND2 and no spare inverter. The two SLVT NAND2 serve bits 1
and 6, which have the longest wires. An XOR2 would also serve as the OR,
because the released next value is 0 whenever ``mask_start`` is 1 (the RTL
clears ``demand`` on ``mask_start``).

.. list-table::
   :header-rows: 1

   * - Cell, each bit k
     - Inputs
     - Output
   * - ``nand2`` (8, 2 of them SLVT)
     - inverted next value (OA33), inverted ``mask_start``
     - ``demand[k]`` D
   * - design INVx1 (moved)
     - from the OA33 to ``mask_start``
     - inverted ``mask_start``
   * - ``demand[k]/D`` (moved)
     - from the inverter to the NAND2
     - the flop

Slack of the changed paths, release 2.0 against the trial: setup 119.4 and
87.3 ps at SS, hold 25.8 and 25.8 ps at FF. Through the spares: setup 87.3 ps,
hold 35.1 ps.

Credit count in the drain, group ``spare_g03`` of the top, 3.0 um. A row is
read only while the stage and the read in flight hold under two rows. The
three flops have inverted outputs only, so the AOI21 takes true inputs from a
NOR2 and an inverter. Synthesis built ``count[1]``'s next value from the old
``!space``, so that pin stays on the old net. An OAI21 on the flops' outputs
with one inverter would take two spares in place of four, and was not chosen
so that the case keeps to the AOI21 of the table above.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``nor2_l0``
     - ``!count[0]``, ``!arrival_valid``
     - ``count[0] & arrival_valid``
   * - ``inv_l0``
     - ``!count[1]``
     - ``count[1]``
   * - ``aoi21_l0``
     - NOR2 output twice, ``count[1]``
     - ``space`` under two rows
   * - ``inv_l1``
     - ``space``
     - ``!space``
   * - ``rebuffer3002/A``, ``remap3604/A`` (moved)
     - from the old ``space`` and ``!space``
     - acknowledge pop and row read

Slack of the changed paths, release 2.0 against the trial: setup 83.5 and 83.7
ps at SS, hold 17.5 and 17.5 ps at FF. Through the spares: setup 104.9 ps,
hold 85.9 ps.



Clock plan
==========

Tile clock
----------

``clk`` reaches every flop in the tile within 250 ps of the tile pin, with a
target of about 170 ps, and within 60 ps of skew. The requirement allows 80 ps
inside a tile, and the other 20 ps are kept for the top. Because all eight
tiles are one hardened macro, their internal insertion delay is the same.

Top clock tree
--------------

A balanced tree from the ``clk`` port in the north strip reaches the eight tile
clock pins within 20 ps of each other at every corner. The folded top has a
tree for each row of tiles (see `Derivative: folded outline`_). The top's own
flops hang on the register tree and are balanced to the tile pin arrival plus the
tile's mean insertion delay, so that they meet the tile flops as tile flops
meet each other. The block skew budget composes as 60 ps inside a tile, 20 ps
of tile-pin spread and 20 ps for the top's flops, within the 100 ps limit.

The memories are clocked early on purpose. Each memory clock gate is clocked
from the register tree where it runs 60 ps ahead of the gate's nearest
ungated leaf at SS (100 ps in the folded top), found by arrival, and stands
beside the clock pin that it drives, so that the ten memory clock pins come
before the registers' target. Each memory input asks for 50 ps of hold at
every corner, and the early clock takes part of it, so that fewer hold
buffers are needed at the memories' inputs (54 in release 2.0's top, counted
by ``make hold-report``). The write paths give up the same time from setup
and the read paths gain it. In release 2.0's top the memory
clock pins come 7.1 to 47.9 ps before the registers' target at SS, and from
25.6 ps before it to 0.4 ps after it at FF (the top's clock report). Every
write path meets setup at SS with at least 162.1 ps, every read path with at
least 423.3 ps, and every write path meets hold at FF with at least 12.3 ps
(``make fabric-memory-timing``), all in ``make-signoff-8``. The memory clock
pins count in the block skew, which is 68.6 ps, within the 100 ps limit. In
release 2.3 (``make-signoff-12``) the one-row top's memory clock pins come
4.0 to 26.6 ps before the registers' target at SS and 5.5 to 23.5 ps before
it at FF, and the folded top's 23.5 to 65.6 ps and 5.1 to 43.5 ps. Every
write path meets setup at SS with at least 257.7 ps (folded 256.6 ps),
every read path with at least 459.4 ps (401.3 ps), and every write path
meets hold at FF with at least 5.3 ps (5.8 ps). The block skew, flat, is
43.4 ps at the one-row top and 95.1 ps at the folded top. For
the root-to-flop limit of 595 ps, the tree
must reach the tile pins within 345 ps, since a tile adds up to 250 ps.

Port budgets
------------

The tile's port budgets are external delays, given against the mean clock
arrival inside the tile in ``func`` mode. The maxima below are those of the
1,228.8 MHz grade. Releases 1.0 to 1.2 gave every port a maximum of 600 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Minimum
     - Maximum
   * - North inputs (``rst_n``, ``scan_en``, ``ctl_enable``, ``ctl_context``)
     - -35 ps
     - 300 ps
   * - West inputs (``w_*``) and ``scan_in``
     - -21 ps
     - 440 ps
   * - East outputs (``e_*``) and ``scan_out``
     - -25 ps
     - 450 ps

The maxima are derived from the top's flat timing of release 1.2's layouts at
813 ps and SS (run ``grade-813-baseline``), with every time counted from the
tile's mean clock arrival.

The north inputs come from the top's registers in the north strip (the middle
strip for the folded top's south row). The top
uses 99 to 134 ps of the period before a tile's north pins, and 222.5 ps at
``u_stripe0``'s ``ctl_context``. A 300 ps budget stays at least 77 ps above
that worst arrival and leaves 486 ps inside the tile.

Across a boundary between two tiles, the launching tile's output path takes
175 ps, the channel wire 38 ps and the receiving tile's input path 240 ps. At
the top's own boundaries the feeder takes 177 ps to tile 0's west pins, with
5 ps of wire, and the top takes 132 ps from tile 7's east pins, after 155 ps
in the tile and 4 ps of wire. The west inputs and ``scan_in`` get 440 ps, of
which the upstream side takes at most 177 + 38 = 215 ps. The east outputs and
``scan_out`` get 450 ps, of which the downstream side takes at most
240 + 38 = 278 ps.

The period leaves 786 ps after setup uncertainty. The tile's own share is
786 - 450 = 336 ps on the output side, from the mean clock to the pin, and
786 - 440 = 346 ps on the input side, from the mean clock to R1. Across one
boundary the two shares add to 682 ps, which leaves 104 ps for the channel wire
(38 ps at SS), the tile-pin spread (20 ps in the clock plan) and OCV on the
top's branches (up to 18 ps, the estimate of the Stanchion-SPF design review,
finding DR-09). These take 76 ps, so 28 ps remain. A tile that meets both
budgets therefore also meets the boundary, although 450 ps plus 440 ps exceeds
the period. The flat setup check across the nine boundaries at 813 ps, on the
grade's own layouts, is the proof. In the folded top the boundary from tile 3
to tile 4 has a turn instead of a channel wire, with a budget of its own
(see `Turn`_).

At 904 ps the 600 ps maxima left each side 277 ps. At 813 ps they leave
186 ps, less than the tile's north and west inputs need with their hold cells
at SS, and the budgets had to be derived again (see
`Speed grade: 1,228.8 MHz`_).

Hold across a boundary is shared by the two tiles. Each tile's own sign-off
counts from its own mean clock arrival and already sees its early flops, its
clock-to-output and its wires. Flat timing adds only what lies between the two
tiles: the tile-pin spread (20 ps in the clock plan), OCV on the top's clock
branches to the two tile pins (up to 18 ps, the estimate of the
Stanchion-SPF design review, finding DR-09) and the 8 ps hold uncertainty. The
output minimum and the input minimum must therefore add up to at least 46 ps.
R5 drives each east pin through one inverter and the port buffer, so the
launching tile carries most of it without repair. In the release 1.0 layout
the earliest east pin changed 41 ps after the tile's mean clock arrival at FF.
The launching tile takes 25 ps (output minimum -25 ps, so that with the hold
uncertainty every east pin changes at least 33 ps after its mean clock
arrival), and the receiving tile holds its west inputs against data that
changes 21 ps before its own mean clock arrival (input minimum -21 ps), which
makes 46 ps. Because each tile's check also carries the 8 ps uncertainty,
flat timing keeps about 16 ps for effects seen only flat (up to 6 ps in DR-09).
The north inputs come from the top's own registers and keep the whole budget
of -35 ps. Every instance carries the same repair, and nothing is added in the
channels. The feeder register and the output capture register meet tiles 0
and 7 in the same way, so the fabric has nine such boundaries. The flat hold
check across all nine, at FF and SS and in both modes, proves the split on the
built top.

In shift mode only the scan connections between tiles are live. The tile's
shift constraints give ``scan_in`` and ``scan_out`` the same split, -21 ps and
-25 ps, so hold on the scan wires is also shared in the same way. At the top, ``scan_in`` and ``scan_out``
take the output stream's budget in both modes, 0 ps minimum and 450 ps maximum
external delay. ``rst_n`` is asynchronous. It enters the synchronizer within
one period and has no hold check.

The top's stream ports have 360 ps of external delay on ``s_axis`` (inputs and
``s_axis_tready``) and 450 ps on ``m_axis`` (outputs and ``m_axis_tready``),
against the mean clock arrival.

Flat timing across the hierarchy is the authority, and the tile's Liberty
views are compared with it over the same paths. The top is timed on the views
as they are given, so its slack leaves out the paths inside a tile, which the
tile's own sign-off covers. The paths compared are those that the top times
on the views, which are the top's own register paths and every path through a
tile port. A path from one tile's register to the next tile's register is
among them, and a path between two registers of one tile that never leaves
the tile is not. Over these paths the worst setup slack and the worst hold
slack on the views must lie within 10 ps of the flat figures in ``func`` and
``shift``, at SS, TT and FF. The flat worst slack of the whole design is given
beside the comparison, with its start and end point. On release 2.0's
layouts this is met in ``make-signoff-8`` and ``make-signoff-9``, where all
12 cases agree within 0.05 ps. The Stanchion-SPF verification plan, section
Hierarchy, gives each case and the flat worst of the whole design. Every
earlier release also agreed within 0.05 ps in its own whole sign-off
(``make-signoff-3``, ``make-signoff-5`` and ``make-signoff-7``).


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Budget
   * - Cells
     - tile 12,470 after synthesis and about 17,000 placed, top about 18,400
       placed, about 153,000 placed in all (``CONTEXTS`` = 6, measured at the
       first synthesis and in release 1.0's layouts). The first estimate of about
       202,000 is replaced (see `Tile outline`_).
   * - Period
     - 813 ps (904 ps for releases 1.0 to 1.2), setup uncertainty 27 ps, hold
       uncertainty 8 ps, 5% OCV
   * - Corners
     - SS for setup, SS and FF for hold
   * - Stripe latency
     - exactly 5 cycles, west pins to east pins
   * - Throughput
     - one row per cycle sustained (1000 rows per kilocycle)
   * - Credit loop
     - under 64 cycles, 64 credits, 64-entry buffers
   * - Stream ports
     - ``s_axis`` 360 ps, ``m_axis`` 450 ps
   * - Tile ports
     - north inputs [-35, 300] ps, west inputs and ``scan_in`` [-21, 440] ps,
       outputs [-25, 450] ps (maxima of 600 ps for releases 1.0 to 1.2)
   * - Logic per stage
     - at most 5% of the period negative at placement (41 ps at 813 ps), with
       scan, clock gates, OCV and uncertainty in, or the RTL is restaged. For
       the 1,228.8 MHz grade it is judged after the threshold assignment.
   * - Clock latency
     - tile pin to flop at most 250 ps (target 170 ps), root to flop at most
       595 ps
   * - Clock skew
     - 60 ps inside a tile, 20 ps between tile pins, 100 ps across the block
   * - Utilization
     - tile 58%, top 52% at the start
   * - Threshold voltage
     - LVT by default, SLVT at most 32% of cells at each level
   * - IR drop
     - 0.65% in a tile and 2.35% at the top (0.5% and 2.5% for releases 1.0
       to 1.2), 3% per rail in all, 3 mW per SRAM
   * - Pins
     - every east pin within one track of its west twin
   * - Channels
     - 10 um, at most 12 um
   * - Keep-out
     - 25 x 25 um, no cells and no routing on M1 to M4
   * - Scan
     - eight chains per tile from ``scan_in`` to ``scan_out``, chained through
       the tiles between the top's own segments, shifted at 200 MHz


Speed grade: 1,228.8 MHz
========================

The 1,228.8 MHz grade runs ``clk`` in ``func`` mode at ten times the
122.88 MHz radio base rate. Its period of 813.8 ps is rounded down to 813 ps,
as the 904.2 ps of releases 1.0 to 1.2 was rounded to 904 ps, and it holds for
the tile and the top alike. A design closed at 813 ps is not thereby claimed
for 904 ps in this specification.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Releases 1.0 to 1.2
     - 1,228.8 MHz grade
   * - ``func`` period
     - 904 ps
     - 813 ps
   * - IR drop
     - 0.5% in a tile, 2.5% at the top
     - 0.65% in a tile, 2.35% at the top, still 3% per rail in all
   * - Tile port maxima
     - 600 ps on every port
     - north inputs 300 ps, west inputs and ``scan_in`` 440 ps, east outputs
       and ``scan_out`` 450 ps (see `Port budgets`_)
   * - Spare cell reach
     - derived from the slack at 904 ps
     - derived again at 813 ps (see `Spare cells`_)
   * - Logic per stage
     - judged at placement
     - judged at placement after the threshold assignment

A tile's current rises with its clock, so the split of the drop moves toward
the tile. Release 1.2's tile dropped 0.471% at 904 ps (``make-signoff-7``).
Scaled by 904 / 813 and with the threshold swaps of closure, about 0.55% is
expected at 813 ps, and 0.65% keeps about a sixth of the budget as margin. The
top's 1.81% (VSS) of release 1.2 gives about 2.1% in the same way, and 2.35%
keeps about a ninth.

For this grade the logic-per-stage rule of `Budgets`_ is judged on the placed
tile after the threshold assignment. A stage may then be at most 41 ps (5% of
813 ps) negative, with the SLVT cells within their share, or it is restaged.
Judged on release 1.2's layout, whose thresholds were assigned for 904 ps, the
rule would restage the ALU at once, with the adders into R3 at -63.0 ps in the
tile and -68.6 ps flat (run ``grade-813-baseline``), although that miss lies
in the cells and the wire takes under 4 ps (see `Closure plan`_).

What stays
----------

* The function, the stripe latency of five cycles, one row per cycle, the
  memories, both outlines, the pins and pin order, the supply pins and the
  keep-out.
* Setup uncertainty 27 ps and hold uncertainty 8 ps, 5% OCV, the corners SS,
  TT and FF, and scan shift at 5.0 ns.
* The stream ports' external delays of 360 ps on ``s_axis`` and 450 ps on
  ``m_axis``. They are absolute, because the front end's and the consumer's
  delays do not scale with the fabric's clock.
* The clock limits: tile pin to flop at most 250 ps and equal in every
  instance, root to flop at most 595 ps, skew at most 60 ps in a tile and
  100 ps across the block, and the tile pins within 20 ps of each other.
* SLVT at most 32% of the cells at each level.
* The port minima of -35 ps (north inputs), -21 ps (west inputs and
  ``scan_in``) and -25 ps (outputs).

Power and hold targets
----------------------

The project sets itself two further targets for the grade, against release
1.2's figures of ``make-signoff-7``.

.. list-table::
   :header-rows: 1

   * - Target
     - Tile
     - Top
   * - Power on the sign-off workload
     - at most 9.03 mW (release 1.2: 7.72 mW)
     - at most 129.4 mW (release 1.2: 110.60 mW)
   * - Hold cells
     - at most 692 (release 1.2: 554)
     - at most 686 (release 1.2: 549)

The power target is 1.17 times release 1.2's at each level. The faster clock
accounts for 11.2% and the threshold swaps and sizing for about 5%. Hold cells
may grow by 25%, because faster cells shorten the early paths as well as the
late ones.

Closure plan
------------

Release 1.2's layouts were timed at 813 ps with release 1.2's port budgets
(run ``grade-813-baseline``). The tile misses setup at SS by 84.9 ps on 416
endpoints, and nothing fails hold at either level. The top meets setup and
hold on the tile's views, with +32.8 ps at worst (scan), but its
minimum-period check fails by 68.7 ps. The tile's SS view gives the tile's
``clk`` a minimum period of 881.7 ps, because the view was written from the
tile's timing at 904 ps. The check passes only once the views are written
from a tile closed at 813 ps, and the top needs nothing else.

Each failing class is closed by the means below, taken in this order. A class
goes on to a later means only while the earlier ones leave it failing.

1. The tile's port budgets.
2. The threshold flavour and drive of the cells on the failing paths, within
   the SLVT share.
3. Placement and the floorplan's data flow.
4. RTL restaging, with the stripe latency kept at five cycles.

.. list-table:: Tile classes at SS, release 1.2's layout at 813 ps
   :header-rows: 1
   :widths: 17 13 30 40

   * - Class
     - Setup slack
     - Cause
     - Means and expected gain
   * - North controls and ``rst_n``
     - -84.9 ps, 15 of 19 failing
     - two or three hold cells sized for FF take 80 to 180 ps at SS, under a
       600 ps budget that leaves 186 ps
     - 1: maximum 300 ps, a gain of 300 ps, about +215 ps if the hold cells
       stay as they are
   * - Adders and flags into R3
     - -63.0 ps, 139 of 160
     - about 790 ps of adder carry chain (``FAx1``, ``MAJx2``, 14 to 23 of
       the cells already SLVT) against 786 ps
     - 2: synthesis and repair at 813 ps, then SLVT and drive on the chain.
       The 4 to 10 LVT cells left on the worst chains give about 9 ps each,
       about 35 ps on the worst path. Means 1 gives nothing, and means 3 at
       most the wire, under 4 ps. 4, only if the placed check reads more than
       41 ps negative: the upper bits of the add move into the ALU's stage
       into R4, whose endpoints have +284.5 ps or more.
   * - West inputs
     - -52.9 ps, 247 of 250
     - two ``HB4xp67`` cells take 161.3 ps of the worst path's 185.4 ps
     - 1: maximum 440 ps, a gain of 160 ps, about +107 ps
   * - Multiplier stages
     - -40.6 ps, 7 of 376
     - the carry-propagate add from ``carry_r3`` into ``product_r4``
     - 2: synthesis and repair at 813 ps, then SLVT and drive on the upper
       bits' carry path. At about 9 ps a cell, five swaps cover the miss if
       the path holds that many LVT cells. 4, only if needed: part of the add
       moves into the stage into R5, whose endpoints have +284.5 ps or
       more.
   * - Scan
     - -31.2 ps, 8 of 3,682
     - hold cells on the paths from ``scan_in``
     - 1: maximum 440 ps, a gain of 160 ps, about +129 ps
   * - East outputs
     - +35.2 ps, none of 217
     - meets
     - 1: maximum 450 ps, a gain of 150 ps, about +185 ps
   * - Contexts and configuration, result select, crossbar, predicate
     - +149.5 ps or better
     - meet
     - none

The north, west and scan classes fail on hold padding, and only the budgets
cure them. Their hold cells meet the minima at FF (+11.7 ps north, +12.3 ps
west) and were counted in full at SS against 186 ps. The budgets are
therefore derived again before any cell is swapped, so that no swap is spent
on these paths.

The adders into R3 and the multiplier stages fail on logic alone, and no
budget reaches them. The gain per swapped cell is an estimate: a cell of the
worst chain takes about 33 ps (793.8 ps of logic in 24 cells), and an SLVT
cell is about a quarter faster than its LVT twin, as the NAND2x1 spares
compare (15.9 ps against 11.6 ps for the gate alone, see `Spare cells`_).
Swaps alone therefore leave the worst adder
path about 28 ps short, within the 41 ps of the logic-per-stage rule, and the
new period's synthesis and repair must take the rest with a shorter or faster
carry path. The power target, rather than the SLVT share (4.6% of the tile's
cells in release 1.2), is expected to limit how many cells can be swapped.

The first two means closed both levels in one attempt (run
``grade-813-closure``). Synthesis at 813 ps rebuilt the adders' carry chains,
and the placed tile read +54.7 ps on the adders into R3 after the threshold
assignment, with 3.0% of its cells SLVT (2.4% once routed, ``readings-2.0``),
so no stage was
restaged and placement was left as it was.


Derivative: folded outline
==========================

Release 2.1 is a derivative of release 2.0 for an SoC slot about one wide by
one tall, with both streams on the west edge. It is the same design: the same
``spf_fabric`` RTL and function, the same constraints, period (813 ps), stream
port budgets (360 ps on ``s_axis``, 450 ps on ``m_axis``), corners and limits,
and release 2.0's tile, placed from its views. Only the physical
implementation of the top level is new, so the folded top is a third level
beside the tile and the one-row top of `Die`_.

The folded top is built, simulated and signed off as module ``spf_fabric``, so
the locked testbenches run on it unchanged. It is handed off under the cell
name ``spf_fabric_folded`` in every view: the GDS structure, the LEF macro, the
netlist module, the SPEF design and the SDC design. Its netlist differs from
the one-row top's in the scan segments and its abstract in outline and pins,
and an SoC that has slots of both shapes reads both libraries, so the two
cannot share a name.

The limits are the one-row top's, and so is the die-area goal of at most
78,586 um2, the one-row die's 492.48 x 159.57 um rounded up to a whole square
micron. The folded die held the same cells at the same 52% starting
utilization in release 2.1. Release 2.2 keeps its outline, and its deeper
acknowledge queue fills it to 53.6% at the start.

Outline
-------

The tiles stand in two rows of four at the one-row pitch. Three strips run
across the die, south of the rows, between them and north of them. The west
column beside the rows holds the top's units, and the turn column stands east
of them. Every strip is a whole number of 2.16 um, so the tile origins stay on the 0.432 x 2.16 um tile grid
and the core is whole cell rows. The figures are those of release 2.1's
floorplan (``make folded-floorplan``, run ``folded-floorplan``), whose width
release 2.2 keeps.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Quantity
     - Derivation
     - Value
   * - Tile
     - release 2.0's abstract
     - 38.286 x 114.48 um
   * - Tile pitch p
     - the one-row pitch, tile width and a 10 um channel rounded up to the
       0.432 um grid, which leaves a channel of 10.098 um
     - 48.384 um
   * - Row of four
     - 3p + tile width = 3 x 48.384 + 38.286 um
     - 183.438 um
   * - South strip
     - keep-out (25 um) and 3 um clearance, rounded up to whole steps of
       2.16 um (13)
     - 28.08 um
   * - Middle strip
     - the control chain's 17 um of the one-row north strip, rounded up to
       whole steps of 2.16 um (8)
     - 17.28 um
   * - North strip
     - as the middle strip, 8 x 2.16 um
     - 17.28 um
   * - Die height
     - 28.08 + 114.48 + 17.28 + 114.48 + 17.28 um
     - 291.6 um
   * - Core height
     - die height less 2.16 um on each side, 1,064 rows of 0.27 um
     - 287.28 um
   * - Filled area
     - tiles and SRAMs (37,404.7 um2), the top's cells (1,732.2 um2) and the
       area that the scan flops add (260.3 um2)
     - 39,397.2 um2
   * - Core width at 52%
     - filled area / 0.52 / 287.28 um
     - 263.72 um
   * - Die width
     - core width and 2.16 um on each side (268.04 um), rounded up to the
       0.432 um grid
     - 268.272 um
   * - Core
     - die less 2.16 um on each side, 52.0% filled
     - 263.952 x 287.28 um
   * - Die area
     - 268.272 x 291.6 um
     - 78,228.1 um2
   * - West column
     - die width less the row of four and 15 um, rounded down to the
       0.432 um grid. It is tile 0's x.
     - 69.552 um
   * - Turn column (east)
     - what is left, at least 15 um
     - 15.282 um

A middle strip of 17.01 um, whole cell rows like the one-row top's north
strip, would put the north row at y = 159.57 um, 18 nm off the M4 tracks of
its west and east pins, and is not used.

The channels between neighbours in a row are 10.098 um wide (12 um at most)
and plain. The cell rows are cut over them, so no cell, tap or filler stands
in a channel, and only wires cross it.

Tile placement
--------------

The north row holds tiles 0 to 3 at R0 from west to east. The south row holds
tiles 4 to 7 at MY from east to west, with tile 4 under tile 3 and tile 7 under
tile 0. The table gives each tile's south-west corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
   * - ``u_stripe0`` to ``u_stripe3``
     - R0
     - 69.552, 117.936, 166.320, 214.704 um
     - 159.84 um
   * - ``u_stripe4`` to ``u_stripe7``
     - MY
     - 214.698, 166.314, 117.930, 69.546 um
     - 28.08 um

MY keeps every west and east pin at its height, so each boundary within a row
is a straight wire across its channel, as in the one-row top. In the south row
a tile's west pins face east, and tile 3's east pins meet tile 4's west pins
through the turn column (see `Turn`_).

The tile is 38.286 um wide, which is not a whole number of the M5 pitch (tracks
at 0.012 + k x 0.048 um). At MY a north pin at distance d from the tile's west
edge lands at 38.286 um - d, so the ``clk`` pin at 19.164 um lands at
19.122 um, 6 nm off its track, and every other north pin with it. The south
row is therefore moved by -0.006 um, which puts every north pin back on track.
Every tile origin and strip edge lies on the 0.432 x 2.16 um grid or, in the
south row, 0.006 um west of it. Every tile pin must lie on its layer's track
at both orientations.

Areas
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Area
     - Contents
   * - West column, north half, beside tile 0
     - input buffer, parser, both configuration stores, feeder, context
       loader, skip controller
   * - West column, south half, beside tile 7
     - both output buffers, drain
   * - North strip
     - control chain groups of tiles 0 to 3 (five registers and the tile's
       reset register each), each fenced over the middle half of its tile.
       ``clk``, ``rst_n`` and ``scan_en`` enter at the middle of the north
       edge (x = 133.9 to 134.3 um).
   * - Middle strip
     - control chain groups of tiles 4 to 7, whose north pins face it. It has
       cell rows and is not a plain channel.
   * - East column
     - the turn from tile 3 to tile 4 with its repeaters, and the control
       chain's hop from the north strip to the middle strip
   * - South strip
     - keep-out of 25 x 25 um at x = 144.136 to 169.136 um, its west edge 10 um
       east of the die's centre line, as in `Die`_

The credit return from the drain to the feeder is a hop inside the west
column. Its registers are kept, so the credit loop keeps its cycle count (see
`Flow control`_).

Memories and supply
-------------------

The six memories stand on the rows of the SoC's bump array (see `IR drop`_),
at most two on a row's stretch of the west column. Each row's pair is centred
at x = 35 um, halfway between the row's first two bumps (x = 10 and 60 um).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bump row
     - Memories
     - Orientation
   * - y = 229.8 um
     - ``u_cfgstore_hi`` and ``u_inbuf_hi``, back to back
     - R0 and MY
   * - y = 129.8 um
     - ``u_cfgstore_lo`` and ``u_inbuf_lo``, back to back
     - R0 and MY
   * - y = 29.8 um
     - ``u_outbuf_hi`` and ``u_outbuf_lo``, 6.48 um apart
     - both MY, pins facing tile 7

The folded die holds nine bumps of each net (three rows of six, x = 10 to
260 um) against ten on the one-row die, so each bump carries about 11% more
current. The drop must stay within 2.35% per rail at the top and 0.65% in the
tile, as in release 2.0. It is estimated at the floorplan, before placement,
and the estimate is recorded in ``runs/folded-floorplan.rst``.

Turn
----

Each boundary bit from tile 3 to tile 4 runs east from tile 3 into the turn
column, down by one tile height and the middle strip (131.76 um, the same for
every bit) and west into tile 4. Repeaters stand only in the turn column.

The turn gets what a boundary leaves with both tiles at their budgets, once
the tile-pin spread and OCV between tiles 3 and 4 are taken, as at every other
boundary (see `Port budgets`_).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share of the period at SS
     - Time
   * - Period less setup uncertainty (813 - 27 ps)
     - 786 ps
   * - Tile 3's output share
     - 336 ps
   * - Tile 4's input share
     - 346 ps
   * - Left for the boundary
     - 104 ps
   * - Tile-pin spread
     - 20 ps
   * - OCV between tiles 3 and 4
     - 18 ps
   * - Turn, repeaters included
     - about 66 ps

Release 2.0's boundary margin of 96.9 ps was measured on 10 um channels and is
no allowance for the turn. The turn is checked at the floorplan with a trial
route, before placement. If it misses, the layer of the vertical run, the
repeaters and the clock arrival at tiles 3 and 4 within the 20 ps window can
be changed. The trial route's result is recorded in
``runs/folded-floorplan.rst``. The turn takes all three: one BUFx8 repeater
a bit, fixed beside tile 3's pin, the nets kept on M4 to M7, and the south
row clocked after the north row (see `Clock`_).

Clock
-----

A root buffer over the middle of the north row drives a binary tree for each
row. The north row's buffers stand in the north strip. The south row's stand in
the middle strip and are reached by a wire down the channel between tiles 1
and 2. The south row is clocked later than the north row on purpose, by 15 ps
on the placed estimate, so that tile 4 captures after tile 3 launches and the
turn gains part of the 20 ps window. The rows are trimmed to that offset by the
size of the north row's first buffer, then by delay buffers. All eight tile
clock pins must lie within 20 ps of each other at every corner, with tiles 3
and 4 at the ends of their rows' trees. The top's flops and the SRAM clock pins
are balanced to the tile-pin arrival plus the tile's mean insertion delay, as
in `Top clock tree`_. Root to any flop is at most 595 ps, and the block skew is
at most 100 ps. No clock cell stands in a channel.

Pins
----

The folded top has 288 pins on M6 on the west edge and 3 on M5 on the north
edge. Their places are in ``pins/spf_fabric_folded.pins``, generated from the
floorplan by ``make folded-pin-order``. The table lists the west pins from
north to south.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Span
     - Pins
   * - West edge, beside tile 0
     - ``s_axis_tdata`` lanes 0 to 3 (bits 63:0), ``s_axis_tvalid``,
       ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[0]``, lanes 4 to 7
       (bits 127:64), ``scan_in[0]`` to ``scan_in[7]``
   * - West edge, beside tile 7
     - ``m_axis_tdata`` lanes 0 to 3, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``, ``m_axis_tuser[0]`` to ``m_axis_tuser[8]``, lanes 4
       to 7, ``scan_out[0]`` to ``scan_out[7]``
   * - North edge, x = 133.9 to 134.3 um
     - ``rst_n``, ``clk``, ``scan_en``

Each scan chain runs from its ``scan_in`` pin through the top's flops north of
the middle strip, tiles 0 to 7 and the top's flops south of the middle strip,
back to its ``scan_out`` pin on the west edge.

Unchanged targets
-----------------

Every target of the one-row top holds for the folded top, apart from the
outline and the edge of the stream pins:

* setup and hold at 813 ps in ``func`` and ``shift``
* tile clock pins within 20 ps and the same insertion delay in every
  instance, root to flop and block skew
* hold and the port budgets at all nine boundaries, the turn included
* the top timed on the tile's views within 10 ps of flat timing at SS, TT and
  FF
* the keep-out, SLVT at most 32% of cells, the IR drop, plain channels of at
  most 12 um and one row per cycle

The tile's views are release 2.0's. Its LEF gains the statement
``SYMMETRY X Y``, because the abstract writer writes none, which allows R0
only. That is the only change. The tile's DEF, GDS, Liberty views and netlist, and the one-row
top's DEF and GDS, stay byte-identical to release 2.0's.


References
==========

* "A Design and Evaluation of Low Energy Processor by Variable Stages Pipeline
  Technique" (in Japanese), sections 3 and 4.3.
* "Improvement of an evaluation environment for large benchmark programs and
  evaluation of a variable stages pipeline processor with a fine-grained mode
  transition controller", master's thesis, Mie University (in Japanese, title
  translated), sections 2.3 and 2.4.
