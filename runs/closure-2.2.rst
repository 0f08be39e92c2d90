Closure of both tops with the 48-entry acknowledge queue
========================================================

The deeper acknowledge queue (commit da0e373) took the top's synthesized
netlist from 11,079 to 18,174 cells and its flops from 3,400 or so to 5,653.
The tile did not change, and its layout and views were built again byte for
byte. Both tops were laid out again from the new netlist with the flow of
release 2.1, and four faults of the flow stopped or spoiled the first
layouts.

One-row top
-----------

The first clock tree stage stopped in the scan restitch::

   Error: clock.tcl, 406 scan: the reset synchronizer is not among the west flops

The synchronizer stands near the ``clk`` and ``rst_n`` pins in the middle of
the north edge (x = 297.8 um against the row's middle at 259.3 um), and the
restitch sides each clock net's flops by their mean place, so its clock net
came out east. The synchronizer must lead the west segment, first stage
first, and its clock net now goes west wherever it stands (commit ad7c577).
The next layout closed at the flow's own timing and passed the top clock
report.

Folded top
----------

The folded floorplan derives its width from the 52% rule, which with the new
cells gave 276.912 um, a die of 80,747.5 um2 over the goal of 78,586 um2 and
off the committed pins::

   pins: the core is 2.160 2.160 274.752 289.440 um, but the file was made for 2.160 2.160 266.112 289.440

The folded top now keeps release 2.1's width of 268.272 um, as the one-row
top keeps its own, and starts at 53.6%.

The first folded layout then failed the top clock report with a block skew
of 105.8 ps at SS. The output buffer's capture registers were clocked at
419.6 ps and the low input buffer's memory gates at 313.9 ps. Aiming the
register tree's lag 10 ps early did not help. The lag loop only adds delay,
so once a buffer had carried the lag past the target it went on to 20
buffers (block skew 504.9 ps), and with a buffer taken out again the memory
gates showed the cause. The nearest leaf of the low input buffer stood two
levels from the root, and three levels above it was the root's first branch,
which clocked the memory gates at 230.4 ps, 164.3 ps of block skew. The
folded top now taps each memory gate where the tree runs 60 ps ahead of the
nearest leaf, found by arrival, and the lag target was dropped again. The
one-row top keeps the count of levels (commit ad7c577).

That layout passed the clock report, but the sign-off's slack check found
one hold miss at FF, in ``func`` and ``shift``::

   fail hold/func/FF: -8.5e-05 ns (at least 0), s_axis_tdata[0] to u_inbuf.in_data[0]$_DFF_P_/D; 1 of 13601 endpoints miss

The sign-off counts the input budgets from a reference register at 198.8 ps,
and the capture register stood at 224.8 ps. The flow had repaired every end
to 12 ps, but against its own reference, about 12 ps from the sign-off's.
The repair now sees the registers behind ``s_axis`` with the 28 ps of hold
uncertainty that the registers after tile 7 get (commit dc59730), and the
next layout kept the same tree and lag.

Results
-------

The folded top took six layouts. The 1st had release 2.1's flow with the
kept outline, on the netlist before the parser's change of commit da0e373,
and the 2nd to 6th the final netlist. The 2nd aimed the lag at -10 ps and
ran away, the 3rd took the buffer out again, the 4th tapped the memories by
arrival with the target, the 5th by arrival without it, and the 6th added
the ``s_axis`` repair. The flow rows are the routed layout's own timing and
the top clock report, the sign-off rows the sign-off's slack check.

==========================================  ========  ========  ========  ========  ========  ========
Figure                                      Fold. 1   Fold. 3   Fold. 4   Fold. 5   Fold. 6   One row
==========================================  ========  ========  ========  ========  ========  ========
Block skew at SS, clock report (ps)         105.8     164.3     93.4      69.0      67.6      85.4
Registers from their target at SS (ps)      +17.5     -27.6     -24.5     +0.4      +0.9      -19.7
Setup at SS, flow (ps)                      +26.8     +18.8     +87.9     +62.9     +62.7     +31.7
Hold at FF, flow (ps)                       +12.1     +12.1     +12.1     +12.1     +11.8     +12.0
Setup at SS, sign-off (ps)                  not run   not run   not run   not run   +77.9     +56.2
Hold at FF, sign-off (ps)                   not run   not run   not run   -0.1      +4.9      +11.4
==========================================  ========  ========  ========  ========  ========  ========

The 2nd folded layout gave 504.9 ps of block skew and -155.9 ps of setup.
The one-row top's hold cells rose from 596 to 752 (``make hold-report``: 395
on data inputs, 192 on output ports, 120 on scan inputs), over the grade
target of 686, and the folded top's to 1,936 by name, most of them behind
``s_axis`` and after tile 7, where the repair sees 28 ps of hold
uncertainty.

Not run
-------

The 1st to 4th folded layouts had no sign-off, and the 5th only its slack
check and the first checks of a whole run, which was stopped when the 6th
layout started. Clock gates on the
queue's entries, which would save most of its 2.93 mW, were not tried.
