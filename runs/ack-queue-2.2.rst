Acknowledge queue and one-beat packets among rows
=================================================

A stream of rows and one-beat packets did not move at one beat per cycle on
release 2.1's RTL, although every beat came out correct and in order. After
two programs were loaded into slots A and B, the stream row, SELECT B, row,
SELECT A and so on (40 rows and 40 SELECTs, a beat offered in every cycle,
``m_axis_tready`` at 1) took 382 cycles from its first beat to its last
output, against 80 beats and one row latency of 50 cycles. An acknowledge
leaves the queue only when the rows before its packet have been sent, which
takes the 43 cycles from a row's issue to its read by the drain, and the
parser takes no header while the queue is full. With four entries at most
four one-beat packets passed the parser in each row latency. The same limit
held for every one-beat packet, rejected ones too.

A packet that a row ends, such as a SELECT without ``tlast``, cost a cycle
more, because the parser closed the packet in one cycle and took the row in
the next. Twenty of them among rows took 111 cycles against 91.

Fix
---

The queue holds 48 entries (commit da0e373). At most 43 acknowledges wait
while ``m_axis`` flows, one for each cycle of the row latency, so the queue
never stops the parser then. The store writes every push, and a head
register holds a copy of the oldest entry, so the drain compares the row tag
from flops and the store's write enables depend on the parser alone. The
parser now issues the row in the cycle in which it closes an open packet
when a credit is free.

``make check-ackq-proof`` proves the new queue equal to a plain 48-entry
queue whose head is read from its store, under the parser's and the drain's
rules (no push while full, no pop while empty): k-induction passed in 39 s
with yices. Its control run, on a copy that takes the head from the store at
a pop that leaves the store empty, failed in BMC as it should.

Measurements
------------

The stretches below ran on the simulator with a scratch copy of the fabric
testbench that counts each stretch from its first beat taken to its last
output, both cycles included. The budget is the stretch's beats plus 50.

==============================================  ======  ===========  ============
Stretch, ``m_axis_tready`` at 1                 Budget  Release 2.1  Release 2.2
==============================================  ======  ===========  ============
40 rows and 40 SELECTs alternating              130     382          130
2 rows before each of 40 SELECTs                170     394          170
4 rows before each                              250     418          250
6 rows before each                              330     442          330
8 rows before each                              410     466          410
Row, 120 SELECTs, row                           172     212          172
Rows with runs of 46 to 64 SELECTs              310     510          310
42 rejected one-beat packets among rows         135     423          135
==============================================  ======  ===========  ============

In the release 2.2 RTL the row's issue to its read by the drain took 43
cycles in every row of the workload run, and at most 43 acknowledges waited
at once, with one row followed by a SELECT in every cycle.

The committed cases drive the locked fabric testbench, whose only cycle
budget is the run's, with the testbench's own 210 cycles of reset and tail
added. ``one_beat_packets`` delivered its last beat at cycle 5,220 of 5,470.
It failed on release 2.1's RTL (cycle budget spent with 922 beats missing)
and on the old parser with the new queue (120 missing). ``ack_queue_depth``
passed with 44 and 48 entries at cycle 16,637 of 16,837 and failed with
43 entries. ``one_beat_packets`` alone passed with 30, 36, 40 and 43
entries, so it does not hold the depth by itself.

Cost
----

The queue holds 2,254 flops against 184. With scan the top's cells grew by
about 1,300 um2, and the top's synthesized netlist from 11,079 to 18,174
cells. The queue draws 2.93 mW of the one-row top's standard-cell power at
SS on the sign-off workload (the sign-off's per-instance power of the first
one-row layout), since its flops are clocked in every cycle. Clock gates on
its entries were not tried.

Not run
-------

The depth was not checked against a latency other than the design's 50
cycles, and the rate cases were not run at a CONTEXTS value other than 6.
