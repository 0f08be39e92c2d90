Lane bands in the tile placement
================================

The tile's pins give each lane a horizontal band of 52 rows, lane 0 at the
north, with every west pin at the height of its east twin. The placement at
commit 7540745 (``make stripe-place``) ignored the bands: the global placer
put the lanes wherever the crossbar pulled them, so lane 2 filled the
north-east corner, lane 7 sat in the middle of the tile, and only 36% of the
lane registers lay in their own band. Regions were tried earlier as fences
and failed, because the placer treats them as hard.

Fix
---

The placement stage now steers the lanes without fences
(``flow/spf_stripe/place.tcl``, with ``flow/common/anchor.tcl``):

1. Before the first global placement, every flop that a ``w_`` pin reaches
   directly and whose name ends in ``_r1`` is fixed in a column just inside
   the west edge, in the row nearest its pin. The ``_r5`` flops that drive an
   ``e_`` pin are fixed the same way at the east edge. This places 247 R1 and
   138 R5 registers.
2. After that placement, the flops of each element (``u_pe<i>`` and
   ``u_ctx<i>``) are moved into lane i's band, keeping their order in y and
   their x, and held there during the timing-driven placement, so that the
   logic between them settles in the band.
3. The element flops are then released and an incremental timing-driven
   placement evens out the density. The pin registers are released last,
   before repair and legalization.

Registers are counted by ``flow/spf_stripe/lane_picture.py``, which draws
them in their lane's colour (``make stripe-lanes``). Lane registers are those
of ``u_pe<i>``, ``u_ctx<i>``, ``data_r1``, ``cond_r1`` and ``cfg_data_r1``
(3,608 of them).

Results
-------

All figures are at SS after placement, on estimated wires and an ideal clock.

======================================  ==============  ========================  ==========================
Run                                     Before          Anchors at the pins only  Anchors and gathered lanes
======================================  ==============  ========================  ==========================
Lane registers in their own band        35.9%           34.2%                     79.2%
Mean distance from the band centre      14.6 um         14.5 um                   4.6 um
Setup WNS                               +17.9 ps        +12.3 ps                  +11.2 ps
Setup TNS                               0               0                         0
Hold WNS (before the tree)              -36.9 ps        -37.0 ps                  -37.0 ps
Cells                                   13,835          13,895                    13,888
Cell area                               2,472.3 um2     2,484.2 um2               2,473.2 um2
======================================  ==============  ========================  ==========================

The pin anchors alone moved nothing: about 400 fixed cells cannot hold
13,000 that the crossbar ties together. A trial that held the element flops
through the end of placement reached 94.3% in band and +15.7 ps, but left
them in dense clumps with empty rows between, so the incremental placement
after release was kept. The even lanes, which hold the multipliers, spill
into the odd bands beside them (63 to 74% in band, against 83 to 96% for the
odd lanes), because every band has the same height.

The pictures are ``build/spf_stripe/lanes/3_place_before_lanes.png`` and
``build/spf_stripe/lanes/3_place_after_lanes.png``. The floorplan check
(``make stripe-check-floorplan``) passes on the new placement: utilization
0.610, 225 pin twins, eight chains of 454 to 460 flops holding all 3,674.
