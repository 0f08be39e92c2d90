Closure at 813 ps
=================

Release 1.2's layouts miss setup at 813 ps in the tile by 84.9 ps on 416
endpoints (``grade-813-baseline``): the north, west and scan inputs on hold
cells that a 600 ps budget leaves no room for, and the adders into R3 on
logic alone. The specification's section Speed grade orders the means:
budgets, then the threshold flavour and drive of the cells on the failing
paths, then placement and the floorplan's data flow, and last RTL
restaging. The first attempt took the first two, and both levels met every
limit with it, so the last two were not tried and no RTL changed.

Attempt 1: budgets, then synthesis and repair at 813 ps
-------------------------------------------------------

Four changes went in together (commits aafd302 to cd33cf4):

* The tile's port budgets were derived again from the top's flat timing of
  release 1.2's layouts at 813 ps (the specification's section Port
  budgets): north inputs 300 ps, west and scan inputs 440 ps, east and scan
  outputs 450 ps, with the hold split kept.
* Both levels were synthesized again at 813 ps, which maps the adders and
  chooses each cell's threshold flavour and drive for the new period, and
  the flow's setup repair, which also swaps LVT for SLVT, ran against it.
  The flow itself is release 1.2's.
* The outlines are now set from release 1.0's rather than sized from the
  netlist's cell area. Synthesis at 813 ps gave 32 more cells in the tile,
  and the tile's core came out one site wider, which its pin file refused.
* The spare groups are placed by each change case's reach at 813 ps
  (``spare-reach-813``).

The layouts were built at commit b8c9ee1 with eight threads for layout and
four for synthesis, and built again from scratch give the same DEFs (tile
SHA-256 0d94ab57…, top 97e6d9dd…). The sign-off ran on them at commit
b8c9ee1 with ``--record``, once per level, and both passed every check that
does not need the other level's run.

Timing before and after
-----------------------

Slack in ps from the sign-off. Before is release 1.2's layouts at 813 ps,
after is attempt 1.

============================  ==========  ==========  ==========  ==========
Figure                        Tile        Tile        Top         Top
                              before      after       before      after
============================  ==========  ==========  ==========  ==========
Setup, func, SS               -84.9       +50.3       +32.8       +79.0
Failing setup endpoints       416         0           0           0
Setup TNS, func, SS           -14,318.5   0           0           0
Setup, func, TT / FF          +2.5/+47.4  +188.7/     +106.5/     +152.2/
                                          +228.4      +145.0      +191.5
Hold, func, FF / SS           +5.3/+12.0  +5.0/+17.7  +11.0/+29.1 +3.0/+23.0
Setup, shift, SS              +4,102.1    +4,237.3    +313.7      +258.7
Minimum period, func, SS      no item     no item     -68.7       met
============================  ==========  ==========  ==========  ==========

The top's minimum period had failed on release 1.2's tile view, which gave
the tile's clock pins 881.7 ps. The views are now written from the tile
closed at 813 ps.

By endpoint class, worst setup slack at SS in ps (classes of the baseline
record, by ``scripts/grade/run.sh`` on the sign-off's own sessions):

============================  ==========  ======  ====================  ==========  ======
Tile class                    Before      After   Top class             Before      After
============================  ==========  ======  ====================  ==========  ======
North controls and rst_n      -84.9       +205.9  Stream ports          +43.5       +79.0
Adders and flags into R3      -63.0       +50.3   Drain                 +43.9       +92.9
West inputs                   -52.9       +112.0  Feeder                +125.4      +96.6
Multiplier stages             -40.6       +89.4   Configuration store   +38.5       +106.6
Scan                          -31.2       +127.5  Skip controller       +85.9       +108.2
East outputs                  +35.2       +166.3  Memory reads, writes  +85.9       +109.1
Contexts and configuration    +149.5      +132.0  Scan                  +32.8       +111.5
Result select, R4 and R5      +284.5      +224.3  Parser                +111.1      +118.4
Crossbar                      +285.3      +319.5  Reset                 +289.4      +258.7
Predicate                     +353.2      +376.4  Tile to tile          +401.7      +395.0
============================  ==========  ======  ====================  ==========  ======

No endpoint of either level misses hold at FF or SS in either mode. The
tile's worst hold is +5.0 ps at FF on a scan input, the top's +3.0 ps at FF
on a stream port. The north and west inputs gained about what their
budgets gave back (291 of 300 ps and 165 of 160 ps), since their hold cells
are still needed for the unchanged hold budgets. Classes that had slack to
spare lost some of it to the shorter period (the top's feeder, the tile's
contexts and result select), since repair works only on paths under its
margin.

The tile's worst register path is still an adder into ``alu_result_r3``
(``u_pe4.a_r2[1]`` to ``alu_result_r3[14]``), now 681.4 ps with 677.9 ps of
logic in 19 cells (13 SLVT, 6 LVT), against 796.4 ps and 24 cells (20 SLVT)
on release 1.2's layout. Synthesis at 813 ps built a shorter carry path
rather than swapping more cells.

At placement, after synthesis and the placement repair have set the
threshold flavours, the tile's worst setup slack is +54.7 ps, on the adders
into ``alu_result_r3``, and the top's +82.0 ps. The logic-per-stage rule for
the grade allows 41 ps negative there, so no stage is restaged (SG-03).

Flat timing across the hierarchy
--------------------------------

``make check-hier`` on the grade's layouts passed all five checks::

   flat_vs_views: PASS 12 rows, largest difference -0.05 ps (func ff setup), limit 10 ps
   boundary_hold: PASS worst hold at ff over nine boundaries: func 14.0 ps, shift 13.3 ps
   boundary_hold: PASS worst hold at ss over nine boundaries: func 52.2 ps, shift 50.8 ps
   budgets_vs_flat: PASS setup ss worst flat 394.3 ps, at budget 96.9 ps; hold ff worst flat 14.0 ps, at budget 6.7 ps; hold ss worst flat 52.2 ps, at budget 8.3 ps
   clock_flat: PASS worst over ss, tt, ff: latency 412.2 ps (limit 595), block skew 68.6 ps (limit 100), tile pin spread 7.7 ps (limit 20), tile skew 16.1 ps (limit 60), tile insertion 221.8 ps (limit 250)

Across a tile boundary at SS the launching tile's output path takes 188.6
to 189.2 ps, the channel 6.1 to 6.4 ps and the receiving tile's input path
233.6 to 234.1 ps, against the shares of 336 and 346 ps. With both tiles
at their budgets, the boundary keeps 96.9 ps at worst. Release 1.2's layouts
read 38 ps of channel at SS (``grade-813-baseline``).
``scripts/tile_boundary_nets.py`` on both top DEFs (release 1.2's built
again from commit ffb6b4e on the replaced machine, SHA-256 a9134000… as
released) found that release 1.2's top had a BUFx2 from design repair (``load_slew``)
on ``e_cfg_data[25]`` and ``e_cfg_data[26]`` at each of the seven
boundaries between tiles, 14 nets, and 1,498 nets of wire alone. The
grade's top has 1,512 nets of wire alone and no cell between two tiles.
A buffer of that kind would account for a channel of 38 ps; the path of
that reading was not traced again.

Threshold flavour and leakage
-----------------------------

Synthesis at 813 ps put the adders' carry chains on faster cells of both
flavours and left fewer SLVT cells than release 1.2's flow did, so the
grade adds no leakage. Counts are of the final DEF's standard cells, taps,
fill and spares left out. Leakage is at SS, from the sign-off's power run.

=====  =====================  =====================  ================
Level  SLVT, release 1.2      SLVT, grade            Leakage, 1.2 to
                                                     grade
=====  =====================  =====================  ================
Tile   656 of 14,287 (4.6%)   348 of 14,438 (2.4%)   0.228 to 0.210 mW
Top    638 of 15,743 (4.1%)   389 of 15,622 (2.5%)   1.056 to 1.022 mW
=====  =====================  =====================  ================

Hold cells and power
--------------------

Hold cells counted in the routed DEF by ``make hold-report``, by the class
of the pins at which they end:

=====================  =========  =========  =========  =========
Class                  Tile 1.2   Tile 2.0   Top 1.2    Top 2.0
=====================  =========  =========  =========  =========
Scan inputs            39         47         41         40
Data inputs            483        477        426        393
Memory inputs          0          0          37         54
Output ports           20         3          0          0
Other                  12         3          45         109
Total                  554        530        549        596
=====================  =========  =========  =========  =========

The grade's targets are 692 in the tile and 686 at the top. Release 1.2's
top column reads 37 memory-input and 45 other hold cells from
``make hold-report`` on its DEF built again from commit ffb6b4e (SHA-256
a9134000…, as released); the records of release 1.2's spares and of
release 2.0 had 41 and 41, with the same total, until this reading
corrected them. The class ``other`` holds cells whose chain ends at a
logic gate. ``scripts/hold_other_ends.py`` shows where those lead. At the
grade's top the 109 cells have 121 ends: 101 inverters that drive a
memory's write data (86 of them ``u_outbuf_lo``'s), 18 OAI22x1 gates into
``u_drain.entry_cond`` and 2 gates before buffers. In release 1.2 the 45
cells had 46 ends, 44 of them such inverters. Hold repair at the memories'
write data therefore grew from 37 cells at the memory pins and 44
inverters to 54 cells and 101 inverters. Why the output buffer's write
data needs more hold padding at 813 ps was not looked into; the memories'
write hold at FF is +12.3 ps at worst (``make-signoff-8``).

Power on the sign-off workload at SS, by group from the sign-off's instance
table (``scripts/power_groups.py``), in mW with leakage beside it:

=================  ==============  ==============  ==============  ==============
Group              Tile 1.2        Tile 2.0        Top 1.2         Top 2.0
=================  ==============  ==============  ==============  ==============
Flops              3.647 (0.128)   3.861 (0.100)   4.641 (0.085)   5.161 (0.085)
Clock buffers      0.913 (0.008)   1.047 (0.020)   2.272 (0.006)   2.384 (0.006)
Clock gates        0.020 (0.000)   0.022 (0.000)   0.090 (0.000)   0.100 (0.000)
Hold buffers       0.114 (0.001)   0.109 (0.001)   0.095 (0.002)   0.105 (0.002)
Other buffers      0.456 (0.008)   0.538 (0.008)   1.657 (0.111)   1.733 (0.089)
Combinational      2.567 (0.080)   2.817 (0.078)   0.723 (0.075)   0.743 (0.064)
Spares             0.003 (0.003)   0.003 (0.003)   0.003 (0.003)   0.004 (0.004)
Memories' models   none            none            21.367 (0.773)  23.664 (0.773)
Memory allowance   none            none            18.0            18.0
Tiles, 8 x own     none            none            61.75           67.17
Total              7.719 (0.228)   8.396 (0.210)   110.60 (1.056)  119.06 (1.022)
=================  ==============  ==============  ==============  ==============

The top's total takes each tile at the power of its own sign-off run and
adds the specification's 3 mW for each memory to the memories' models, as
the sign-off does; leakage in parentheses is of the level's own cells and
the memories' models. Both levels lie within the grade's targets of 1.17
times release 1.2 (9.03 mW and 129.4 mW): the tile at 1.088 times, the top
at 1.076 times. The clock alone gives 1.112 times at the same energy per
cycle, so the workload's energy per cycle fell by about 2% in the tile,
whose routed wire is also 7.8% shorter (78,981 against 85,630 um). The
release 1.2 columns come from that release's sign-off run in
the build of ``make-signoff-7``.

Not tried
---------

Placement and floorplan changes and RTL restaging were not needed and not
tried, so no second or third attempt was made.
