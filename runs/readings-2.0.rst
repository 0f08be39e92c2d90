Readings of release 2.0's layouts for the documents
===================================================

Some figures that the documents give for release 2.0 had no run of their
own: the scan chains of the netlists that are handed over, the slack of the
paths from ``m_axis_tready`` and the cells in the channels between tiles.
Others stood only in the reports of ``make-signoff-9``, whose record gives
the verdicts alone. All were read on the layouts of
``make-signoff-9`` (tile ``6_final.def`` SHA-256 0d94ab57…, top 97e6d9dd…,
byte for byte release 2.0's), on 2026-12-23, in the working checkout of
commit 856e1d3, and of commit 21ce0b8 for the channels. No reading changes a
layout or a constraint.

Scan chains
-----------

``make check-scan-stripe STRIPE_SCAN_NETLIST=build/spf_stripe/6_final.v``
and ``make check-scan-fabric FABRIC_SCAN_NETLIST=build/spf_fabric/6_final.v
FABRIC_TILE_NETLIST=build/spf_stripe/6_final.v``, the steps that ``make
signoff`` runs, traced and shifted the routed netlists (``6_final.v``
SHA-256 adc0f928… for the tile and ae4fa237… for the top, the files that
``make handoff`` copies). Each chain shifted a pattern of its own at 200 MHz
with ``scan_en`` high and ``rst_n`` held high. Both passed in 4 s and 9 s.

=======  ==================  ========================  ====================
Chain    Tile                Top (west, tiles, east)   Top chain
=======  ==================  ========================  ====================
0 to 6   460, not inverting  256, 8 x 460, 192         4,128, not inverting
7        454, not inverting  250, 8 x 454, 185         4,067, inverting
=======  ==================  ========================  ====================

::

   scan_chains: module spf_fabric holds 3571 scan flops, 8 traced blocks, 24 flops without scan, 24 of them idle with a tied clock and open outputs
   scan_chains: chain 7 from scan_in[7] to scan_out[7]: 4067 flops, inverted; 250 of its own, u_stripe0 to u_stripe7 (8 x 454), 185 of its own
   scan_chains: 3674 of 3674 scan flops lie on the chains
   scan_shift: chain 7: netlist 4067 flops, inverting; pattern back after 4067 cycles, inverted
   scan_shift: PASS, 8 chains shifted

The 24 spare flops of the top and the 18 of the tile are idle and in no
chain. The same lines stand in ``make-signoff-9``'s log of the two steps,
whose record gave only their verdicts.

Paths from ``m_axis_tready``
----------------------------

``make fabric-tready-timing`` times the routed top with OpenSTA, from the
functional constraints, the propagated clock, the router's parasitics
(``6_final.spef``) and the tile's Liberty views, once at SS and once at FF,
each corner in a session of its own. It lists every endpoint that the port
reaches and the worst setup and hold path to the output stage's clock gate
and to the other endpoints, and fails on a negative or missing path. The
port budgets take the register nearest the mean clock arrival, which the
constraints choose once the parasitics are read (``u_outbuf.capture_data[77]``
at SS).

::

   corner SS, 8 endpoints, 7 beside the clock gate
   gate_enable  max      81.4 ps  u_drain.u_output_gate.u_icg/ENA
   gate_enable  min     113.3 ps  u_drain.u_output_gate.u_icg/ENA
   advance      max      83.3 ps  u_drain.count[1]$_DFF_P_/D
   advance      min      52.8 ps  u_drain.m_axis_tvalid$_DFFE_PP_/D
   corner FF, 8 endpoints, 7 beside the clock gate
   gate_enable  min      55.9 ps  u_drain.u_output_gate.u_icg/ENA
   advance      min      28.7 ps  u_drain.m_axis_tvalid$_DFFE_PP_/D

The seven endpoints beside the gate's enable are the stage's count, head,
``m_axis_tvalid``, ``m_axis_tlast`` and ``out_ack``. The worst setup path of
the advance runs through the port buffer and seven more cells. The
sign-off's slack check, on its own extraction, gives the path to the gate's
enable 79.0 ps at SS, and the hierarchy checks 81.7 ps on the same
parasitics with another register at the mean arrival.

A first version of the script read the constraints before the parasitics.
The mean arrival was then taken without wire delay, the budgets took
``u_inbuf.in_data[0]``, and the gate's enable read 67.0 ps at SS. Given a copy
of the constraints with ``m_axis_tready``'s maximum input delay at 800 ps, the
target failed as it should::

   tready_timing: gate_enable  max    -268.6 ps  u_drain.u_output_gate.u_icg/ENA
   tready_timing: FAIL at SS, 2 paths missing or negative

Channels between tiles
----------------------

``make fabric-channel-cells`` (``scripts/channel_cells.py``) finds the tiles
in the routed DEF, takes the gap between each pair of neighbours in the row
as a channel, and lists every cell placed in it but fill, taps and decap
cells. It fails when a channel holds any cell, because the specification
keeps the channels plain. On release 2.0's top it fails::

   channel_cells: 8 tiles, 7 channels of 10.098 um
   channel_cells: channel 0 at x 109.134 to 119.232 um: 352 cells, 5 clock buffers, 1 tie cells, 346 others
   channel_cells: channel 6 at x 399.438 to 409.536 um: 19 cells, 1 clock buffers, 1 tie cells, 17 others
   channel_cells: 380 cells in the channels: 10 clock buffers, 7 tie cells, 363 others
   channel_cells: FAIL, the channels are not plain

Channels 1 to 5 hold one tie cell each and up to two clock buffers. The
channel between tiles 0 and 1 holds 346 of the top's own cells between
y = 88 and 142 um, the acknowledge queue's registers (61 named ``u_ackq``)
with their logic and repair buffers among them, and the one between tiles 6
and 7 holds 17. None of them is on a boundary net, whose 1,512 nets are wire
alone (``grade-813-closure``). The placement has no blockage over the
channels. Release 1.2's top, built again from commit ffb6b4e, gives 89 cells
(68 in channel 0). On a copy of release 2.0's DEF with those 380 components
taken out, the script passed with 0 cells.

Figures from ``make-signoff-9``'s reports
-----------------------------------------

The documents take these figures from the reports that ``make-signoff-9``
left in ``build/`` (the sign-off's ``report.json`` of each level, the clock
reports, the floorplan and hierarchy logs and the tile's Liberty views).
``make-signoff-8`` gave the same figures wherever its record names them.

========================================  ==============================================
Figure                                    Report line
========================================  ==============================================
Bench check, both levels                  15 items passed: 12 runs, ``dut``, ``clock``,
                                          ``reset``
Stripe latency                            ``bench_min_stripe_latency_cycles`` 5, max 5
Rows per kilocycle                        ``bench_rows_per_kcycle 1000 (at least 1000)``
Resets, fabric bench                      20 lines ``s_axis_tready rises on rising edge
                                          7``, 4 in ``reset``, 6 in ``reset_pulse``, no
                                          other edge
Line coverage                             ``196 of 196`` (tile), ``665 of 665`` (top)
Branch coverage                           ``61 of 61`` (tile), ``276 of 276`` (top)
Gate-level runs, both levels              24 passed, 12 synthesized and 12 final, each
                                          ``passes from seed1, seed2, seed3, ones``
Hold, ``shift``, FF, top                  ``0.003034 ns``, ``s_axis_tdata[79]`` into the
                                          input buffer
Tile clock report, TT and FF              ``tt 150.2 159.2 165.5 15.3``, ``ff 117.7
                                          127.4 132.7 15.0``
Tile views, clock tree path at 20 ps      SS 199.95 / 227.79, TT 147.71 / 170.25, FF
                                          116.64 / 136.8 ps (min / max, rise)
Tile views, minimum period                765.15, 555.80, 448.47 ps at SS, TT, FF
Top clock report                          tile pins 173.8 to 181.5 ps (SS), spread 7.7,
                                          6.8, 6.3 ps, tile insertion 213.9, 159.0,
                                          126.7 ps, block skew 68.6 ps
Memory clock pins against the target      -47.9 to -7.1 ps at SS, -25.6 to +0.4 ps at FF
Delay buffers of the top's tree           1 ahead of the tile tree, 0 ahead of the
                                          drain's gate
Worst drop                                ``clkbuf_leaf_38_clk`` (tile), ``u_outbuf_hi``
                                          (top, VDD), ``u_outbuf_lo`` (top, VSS)
Utilization at the floorplan              ``utilization 0.581`` (tile outline report),
                                          ``utilization 52.0% with scan`` (top)
SLVT share at placement, tile             ``3_place: 13620 cells and 288 spares, 3.0%
                                          SLVT``
========================================  ==============================================

The hierarchy checks' comparison of the top on the tile's views with flat
timing, every case of ``flat_vs_views``::

   flat_vs_views: mode   corner check   views_ps   flat_ps  diff_ps result  whole_ps
   flat_vs_views: func   ss     setup       81.7      81.7     +0.0 met         47.9
   flat_vs_views: func   ss     hold        27.1      27.1     +0.0 met         16.9
   flat_vs_views: func   tt     setup      157.2     157.2     -0.0 met        157.2
   flat_vs_views: func   tt     hold        16.1      16.2     -0.0 met         11.1
   flat_vs_views: func   ff     setup      194.2     194.2     -0.0 met        194.2
   flat_vs_views: func   ff     hold         5.7       5.7     +0.0 met          5.7
   flat_vs_views: shift  ss     setup      259.9     259.9     +0.0 met        259.9
   flat_vs_views: shift  ss     hold        27.1      27.1     +0.0 met         16.9
   flat_vs_views: shift  tt     setup      405.7     405.7     -0.0 met        405.7
   flat_vs_views: shift  tt     hold        16.1      16.2     -0.0 met         11.1
   flat_vs_views: shift  ff     setup      483.9     483.9     +0.0 met        483.9
   flat_vs_views: shift  ff     hold         5.7       5.7     +0.0 met          5.7

Not read
--------

The occupancy of the output stage under the tready run, which the
specification gives from a simulation of commit 409ec7a, was not counted
again.
