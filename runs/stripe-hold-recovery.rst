Tile hold repair and power recovery
===================================

Release 1.0's tile (``make-signoff-3``) held 2,722 cells that hold repair had
added (2,510 of them at the clock tree stage), 9.2% of its cells, drawing
0.79 mW of the tile's 8.52 mW on the sign-off workload. Its static IR drop
was 0.498% of the 0.5% limit. This record follows the three attempts that
took them back, each judged on a full layout of the tile and the last two by
partial sign-off runs (``signoff run signoff/spf_stripe.toml --only
power,ir,slack,clocks,electrical``).

Hold buffers are counted in the routed DEF by ``scripts/hold_buffers.tcl``:
every cell that hold repair named ``hold`` and a number, under the class of
the pins at which its chain ends (through further buffers). Power by group
comes from the sign-off's ``power/instances.tsv`` by
``scripts/power_groups.py``.

Diagnosis
---------

In release 1.0 the ends of the hold buffers were, by class:

================  =======  ========
End class         Buffers  End pins
================  =======  ========
Data inputs (D)   1,733    316
Scan inputs (SI)  879      821
Scan enable (SE)  54       398
Other             56       33
================  =======  ========

Three causes stood behind them.

* The flow's constraints left ``scan_en`` free, so repair timed the shift
  paths and the functional paths at once, and ``scan_en`` itself into every
  ``SE`` pin, which neither sign-off mode has.
* The west inputs carried the whole boundary hold budget (-35 ps), while the
  R1 flops beside them were clocked 25 ps after the tile's mean arrival at FF.
  A west input took six ``BUFx2`` on average (``w_data``: 835 buffers on 128
  pins).
* The chains were stitched by location before the tree, so most shift paths
  ran between two leaves of the tree. After the tree, 105 ``Q`` to ``SI``
  paths missed hold and 710 were under the 6 ps margin.

Attempts
--------

a. Modes, budget split and chains along the tree (flow only). The flow now
   reads the functional and the shift constraints as two modes, each with a
   slow and a fast scene, from placement on (``read_constraints`` in
   ``flow/common/setup.tcl``), so repair sees ``scan_en`` held as sign-off
   holds it. The boundary's hold budget is split, -25 ps on the east outputs
   and -21 ps on the west inputs, as the specification derives (section
   Port budgets). After the tree, the chains are stitched again so that
   neighbours share a clock net (``scan_restitch_by_clock`` in
   ``flow/common/scan.tcl``): the 3,674 flops fall on 118 clock nets, which
   are walked in 23 rows, and the walk is cut into the same eight chains of
   460 and 454 flops. The shift paths' hold before repair, from the clock tree
   stage's reports::

      4_cts_tree: scan inputs 3674, worst hold -58.2 ps, median 9.8 ps, 105 under 0, 710 under 6 ps
      4_cts_restitched: scan inputs 3674, worst hold -54.7 ps, median 17.6 ps, 11 under 0, 19 under 6 ps

   Hold cells fell to 1,793, but each west input still took about five
   buffers (1,375 on 305 ends) and each east output one or two (330).

b. The kit's delay cells. The platform bars every ``*xp*`` cell, the
   ``HB1xp67`` to ``HB4xp67`` delay cells among them, for their weak drive.
   A hold path needs delay and no drive, and one ``HB4xp67`` (area
   0.102 um2) holds a path about as long as four ``BUFx2`` (0.292 um2), so
   hold repair alone may now use them (``repair_hold``, with the block's
   ``hold_delay_cells``). Setup repair still may not. Hold cells fell to 856,
   of which 853 are delay cells.

c. Repair only the ends that miss. The global-route repair added 261 cells
   although few ends missed, because the repair gives narrow ends spare
   slack. It now repairs only ends under the margin (an option of the
   router's repair, set in its hook in ``tools/``),
   at the tree, at global route and in the ECO stage. Hold cells fell to 524.

Results
-------

Slack is from sign-off in ps, power from the sign-off workload in mW.

=======================  =============  =============  =============
Figure                   Release 1.0    Attempt b      Attempt c
=======================  =============  =============  =============
Placed cells             16,893         14,609         14,269
Hold cells               2,722          856            524
… at data inputs         1,733          586            463
… at scan inputs         879            62             35
… at ``SE`` pins         54             0              0
… at output ports        0              202            20
… other                  56             6              6
Flops                    3.594          3.652          3.656
Combinational            2.503          2.565          2.565
Clock buffers and gates  0.996          0.947          0.948
Hold cells               0.786          0.207          0.108
Other buffers            0.642          0.407          0.483
Total power              8.521          7.778          7.760
IR drop VDD / VSS (%)    0.498 / 0.443  0.467 / 0.425  0.467 / 0.426
Setup at SS              +9.5           +28.8          +28.2
Hold at FF               +5.3           +4.6           +3.5
Hold at SS               +16.2          +16.7          +16.8
=======================  =============  =============  =============

Attempt c is the tile of release 1.1. It meets every target: at most 1,250
hold cells, at most 8.2 mW and at most 0.48% of drop, with setup and hold met
at every corner and in both modes. The placement with modes also changed the
clock tree, which the builder now makes of 149 ``BUFx12`` instead of 300,
with 210.6 ps of mean insertion at SS.

The clock tree's power hardly moved with half the buffers (0.976 to
0.928 mW): it follows the capacitance that the tree drives, 3,674 clock pins
and about 6,200 um of wire, and not the number of buffers. Smaller leaf
buffers would save a part of the buffers' own internal power and lengthen
the insertion, which is already 40 ps over the plan's target of 170 ps (within
the 250 ps limit), so the tree was left as the builder makes it.

Not run here: the tile's whole sign-off and the flat checks, which the
release run covers.
