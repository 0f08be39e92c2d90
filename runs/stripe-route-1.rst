Tile clock tree, routing and finish
===================================

The tile was taken from the lane-band placement (``stripe-lane-bands``) to a
routed, filled layout with ``make stripe-final``, then the views with
``make stripe-views`` and the clock measurement with
``make stripe-clock-report``. All runs used 8 threads.

Clock tree
----------

The tree is built of BUFx12 throughout, with the skew bounded at 30 ps,
because the builder otherwise spends skew on data paths. The constraints are
read again once the tree stands, so the port delays count from the mean clock
arrival, and setup and hold are repaired at SS and FF.

::

   [INFO CTS-0010]  Clock net "clk" has 3674 sinks.
   [INFO CTS-0018]     Created 300 clock buffers.
   [INFO CTS-0901]  Latency 216.4 - 233.9 ps, skew 17.5 ps, largest slew at a register 33.0 ps, wire 7015 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 160.0 ps before its last register.

A trial with leaf clusters of 40 sinks and a 15 um diameter gave 207.7 to
235.5 ps with 412 buffers and 64.5 ps of timer skew, so it was dropped.

Hold repair after the tree added 2,510 buffers (7.9% of area), which took the
tile from 13,888 to 16,687 cells and from 61.0% to 67.9% utilization. They
end at 754 scan inputs, 271 data inputs (mostly the west inputs, whose
minimum input delay is -35 ps) and 51 ``SE`` pins of clock gates. The last
group is spent on ``scan_en``, which the flow's constraints leave free and
sign-off holds constant in both modes.

The flow's constraints also time ``scan_en`` at 904 ps into the clock gates'
``SE`` pins, which reach the clock 160 ps early, so the flow's own setup WNS
is about -22 ps on these paths alone. No sign-off mode has them, so every
stage now also reports the functional mode with ``scan_en`` held at 0
(``*_func_corners.rpt``).

Routing
-------

Global routing with a quarter of each layer kept back ended without overflow
(from 3,316 tracks of overflow on the first routes), 27% of the resources
used, and the tightest spot at 105% of what detailed routing can fill over
0.1% of the die. Detailed routing on M2 to M6 went from 1,682 violations in
the first iteration to 0. check_antennas found 0 net and 0 pin violations
(the kit has no antenna rules).

Extraction
----------

The first finish run showed hold at FF of -22.2 ps (TNS -131.8 ps) in the
functional mode after ``extract_parasitics``. The router's session times
nothing from a bare extraction (LPN-0014), so those figures had no wires at
all. The stages now write the SPEF and read it back (``load_extraction`` in
``flow/common/setup.tcl``), and with the wires the layout met hold. The ECO
stage first padded 456 buffers onto hold ends that already met; it now
repairs only a mode whose worst slack is negative, so on this layout it
changed nothing.

Results
-------

Functional mode (``scan_en`` at 0), slacks in ps:

===========================  ========  =========  =========  ======  ===========
Stage                        SS setup  SS hold    FF hold    Cells   Area (um2)
===========================  ========  =========  =========  ======  ===========
Placement (ideal clock)      +11.2     n/a        -37.0      13,888  2,473.2
Clock tree and repair        +5.2      +15.7      +6.1       16,687  2,755.7
Global route and repair      +3.2      +15.4      +6.0       16,893  2,774.4
Detailed route, extracted    +8.6      +16.6      +5.5       16,893  2,774.4
Final (filled), extracted    +8.6      +16.5      +5.5       16,893  2,774.4
===========================  ========  =========  =========  ======  ===========

TNS was 0 at both corners from the clock tree on. FF setup is +141.8 ps and
the router reported 0 violations after filling (``detailed_route
-check_only``). 14,212 fill and decap cells were placed.

Clock insertion from the ``clk`` pin to the 3,674 flops and their spread, from
the routed DEF and the views' SPEF (``scripts/clock_report.tcl``):

======  =======  ========  =======  ========
Corner  Min ps   Mean ps   Max ps   Skew ps
======  =======  ========  =======  ========
SS      201.7    210.7     222.2    20.5
TT      147.3    155.8     164.3    17.0
FF      116.3    124.4     131.3    15.0
======  =======  ========  =======  ========

Insertion is within the 250 ps limit and skew within 60 ps at every corner,
but SS is 52 ps over the target of about 170 ps. The script failed as it
should on a copy of the final DEF with every clock buffer swapped to BUFx2
(SS insertion 346.0 ps, skew 58.8 ps, exit 1).
