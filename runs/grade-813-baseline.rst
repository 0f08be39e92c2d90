Release 1.2's layouts at 813 ps
===============================

Release 1.2's routed layouts were timed with the constraints of commit
c0d77d7, which set the functional clock of both levels to 813 ps for the
1,228.8 MHz grade. The design, the layouts and the tile's port budgets are
those of release 1.2. The north, west and scan inputs and the east and scan
outputs of the tile keep ``-max 600`` ps against the mean clock arrival. This
record is the starting point of the grade. At 813 ps the tile misses setup at
SS by 84.9 ps on 416 endpoints, and the top, timed on the tile's views, meets
setup and hold but fails the tile views' minimum period.

Inputs
------

===========  ======================================  ====================
Level        Files                                   DEF SHA-256
===========  ======================================  ====================
Tile         ``1_synth.v``, ``6_final.def``, .gds    54e25f41…
Top          ``1_synth.v``, ``6_final.def``, .gds    a9134000…
Tile views   ``spf_stripe_{ss,tt,ff}.lib``, LEF      release 1.2
===========  ======================================  ====================

Each file was a link to release 1.2's build from a folder of its own in a
clone of commit c0d77d7. The sign-off runs were
``signoff run signoff/spf_stripe.toml --only slack -j 4`` and the same for
``signoff/spf_fabric.toml``, each with its own ``--out`` folder. The endpoint
tables come from ``scripts/grade/run.sh``. It times every session of the two
runs again from the run's own Liberty list, layout, SPEF and constraints as
written (``effective.sdc``), and classes each endpoint by its start and end
points. The flat figures come from ``make check-hier`` (three single-threaded
sessions at a time) on a build folder that linked release 1.2's tile and top
and held an empty ``hier/``.

Sign-off timing
---------------

Both runs failed their slack check and ended ``SIGNOFF FAIL``. A run with
``--only`` is no sign-off in any case.

::

   tile: FAIL  slack  29 of 30 items passed, 82 s
         fail setup/func/SS: -0.08492 ns (at least 0), rst_n to enable_r1$_SDFF_PP0_/D; 416 of 7376 endpoints miss, by 14.32 ns in all
   top:  FAIL  slack  35 of 36 items passed, 86 s
         fail min_period/func/SS: -0.068658 ns (at least 0), u_stripe0/clk; 8 of 8 endpoints miss, by 0.5493 ns in all

========================  ===========  ===========  ==========  ==========
Figure, ps                Tile 904 ps  Tile 813 ps  Top 904 ps  Top 813 ps
========================  ===========  ===========  ==========  ==========
Setup, func, SS           +6.1         -84.9        +123.8      +32.8
Setup, func, TT           +93.5        +2.5         +197.5      +106.5
Setup, func, FF           +138.4       +47.4        +236.0      +145.0
Hold, func, FF            +5.3         +5.3         +11.0       +11.0
Hold, func, SS            +12.0        +12.0        +29.1       +29.1
Setup, shift, SS          +4,102.1     +4,102.1     +404.8      +313.7
Minimum period, func, SS  no item      no item      met         -68.7
========================  ===========  ===========  ==========  ==========

The 904 ps figures are those of ``make-signoff-7``. The top's minimum period
check reads the tile's SS Liberty view, which gives the ``clk`` pin of each
tile a minimum period of 881.7 ps. That view was written from the tile's
904 ps timing, so the figure will change when the views are written again.

Endpoints by class
------------------

The tile's failing endpoints at SS in the functional mode, and the worst slack
of every class. A path from a port is classed by its port (north, west or
scan), a path to a port likewise, and every other path by its endpoint
register. Slack is in ps. The class "result select into R4 and R5" holds the
R4 registers of the ALU and the R5 outputs of each element, which none of the
other classes names. No endpoint of either level was left unclassed.

============================  =========  =========  =======  =========  ========  ========
Tile class                    Setup WNS  TNS        Failing  Endpoints  Hold FF   Hold SS
============================  =========  =========  =======  =========  ========  ========
North controls and rst_n      -84.9      -1,002.8   15       19         +11.7     +61.5
Adders and flags into R3      -63.0      -4,664.8   139      160        +39.5     +82.4
West inputs                   -52.9      -8,259.4   247      250        +12.3     +49.8
Multiplier stages             -40.6      -179.3     7        376        +8.6      +28.4
Scan                          -31.2      -212.2     8        3,682      +5.3      +12.0
East outputs                  +35.2      0          0        217        +13.4     +48.7
Contexts and configuration    +149.5     0          0        1,928      +13.3     +36.2
Result select into R4 and R5  +284.5     0          0        280        +6.9      +27.5
Crossbar                      +285.3     0          0        640        +6.5      +27.8
Predicate                     +353.2     0          0        48         +11.2     +34.8
All                           -84.9      -14,318.5  416      7,600      +5.3      +12.0
============================  =========  =========  =======  =========  ========  ========

No endpoint of either level fails hold at FF or SS in either mode. The
shift mode gave the same hold slack as the functional mode, endpoint for
endpoint, except for 23 of the tile's endpoints at FF that differ by at most
0.013 ps, so one column stands for both modes. The listing counts 7,600
setup endpoints where the sign-off counts 7,376, but the failing count (416)
and the total (-14.32 ns) agree.

The top has no failing endpoint. Its worst slack by class, in ps:

============================  ==========  =======  =======  =========
Top class                     Setup SS    Hold FF  Hold SS  Endpoints
============================  ==========  =======  =======  =========
Scan                          +32.8       +12.4    +33.9    3,643
Configuration store           +38.5       +27.9    +64.6    271
Stream ports                  +43.5       +14.0    +42.9    287
Drain                         +43.9       +11.0    +29.1    905
Skip controller               +85.9       +14.4    +48.7    644
Memory reads and writes       +85.9       +11.2    +57.2    1,621
Parser                        +111.1      +25.9    +60.4    190
Feeder                        +125.4      +29.6    +68.4    153
Reset                         +289.4      +20.9    +51.5    14
Tile to tile                  +401.7      +77.7    +148.3   1,512
Tile 0 and tile 7 boundaries  +406.2      +21.0    +60.2    346
============================  ==========  =======  =======  =========

"Scan" and "reset" (the synchronizer and the release chain) and "tile to
tile" (the abutted boundaries 1 to 7, timed on the views) are classes of
their own. A class's endpoint count can differ by a few between setup and
hold, because an endpoint is classed by its worst path, whose start point
can differ.

Worst setup paths at SS
-----------------------

All ten of the tile's worst paths start at a north port or end in an adder.
Times are in ps, and the path starts after the input delay (600 ps, against
the mean clock arrival) where it starts at a port. The cells are counted as
SLVT / LVT / RVT.

====  ================================================  =====  =====  =====  ====  ===========  ===========
Rank  Start to end                                      Slack  Path   Logic  Wire  Hold cells   Flavours
====  ================================================  =====  =====  =====  ====  ===========  ===========
1     ``rst_n`` to ``enable_r1``                        -84.9  219.1  75.3   7.4   3 HB, 136.4  1 / 4 / 0
2     ``rst_n`` to ``valid_r1``                         -75.6  209.6  119.3  10.8  2 HB, 79.5   1 / 4 / 0
3     ``rst_n`` to ``ctl_enable_q``                     -75.5  211.4  124.6  7.4   2 HB, 79.5   0 / 5 / 0
4     ``rst_n`` to ``enable_r2``                        -73.9  207.8  81.3   7.8   3 HB, 118.7  0 / 5 / 0
5     ``rst_n`` to ``enable_r3``                        -73.4  207.3  80.8   7.7   3 HB, 118.7  0 / 5 / 0
6     ``rst_n`` to ``enable_r4``                        -73.1  207.9  80.8   8.2   3 HB, 118.8  0 / 5 / 0
7     ``rst_n`` to ``valid_r5``                         -69.6  204.4  112.9  12.1  2 HB, 79.5   2 / 3 / 0
8     ``ctl_context[0]`` to ``ctl_context_q[0]``        -66.1  199.0  17.6   2.9   3 HB, 178.5  1 / 3 / 0
9     ``u_pe7.a_r2[0]`` to ``u_pe7.alu_result_r3[15]``  -63.0  796.4  793.8  2.5   none         20 / 4 / 0
10    ``u_pe4.a_r2[0]`` to ``u_pe4.alu_result_r3[15]``  -61.4  796.9  794.1  2.8   none         14 / 10 / 0
====  ================================================  =====  =====  =====  ====  ===========  ===========

The logic of paths 2 and 3 holds a further 47.5 ps in a ``BUFx2`` cell that
hold repair placed (``hold1701``), which the table counts as logic. The
worst west input, ``w_data[32]`` to ``data_r1[32]`` at -52.9 ps, is alike.
Of its 185.4 ps after the input delay, 161.3 ps are two ``HB4xp67`` cells.
That path comes from a report of the worst port paths in the same session,
not from the runner.

Among register paths, the eight worst run from ``a_r2`` through the adder's
carry chain (``FAx1`` and ``MAJx2`` cells, 14 to 23 of them SLVT) into
``alu_result_r3``, with 786 to 794 ps of logic and under 4 ps of wire.

The top's ten worst meet. Seven are the loader's ``read_pending`` into
``read_data_q``. In the worst of them a chain of 14 repeaters takes about
550 ps of the 711 ps path.

====  =========================================================  =====  =====  =====  ====  ==========  ==========
Rank  Start to end                                               Slack  Path   Logic  Wire  Hold cells  Flavours
====  =========================================================  =====  =====  =====  ====  ==========  ==========
1     ``scan_in[2]`` to ``u_ctl_chain3.context_q[1][2]``         +32.8  232.8  190.9  42.0  none        2 / 6 / 0
2     ``u_loader.read_pending`` to ``u_loader.read_data_q[5]``   +38.5  710.7  682.5  28.2  none        0 / 17 / 0
3     ``scan_in[0]`` to ``u_reset_sync.stage1``                  +40.6  228.3  199.9  28.2  none        0 / 8 / 0
4     ``u_loader.read_pending`` to ``u_loader.read_data_q[11]``  +41.4  708.2  679.9  28.2  none        0 / 17 / 0
5     ``u_loader.read_pending`` to ``u_loader.read_data_q[10]``  +41.6  708.2  679.8  28.2  none        0 / 17 / 0
6     ``u_loader.read_pending`` to ``u_loader.read_data_q[13]``  +41.6  707.7  679.6  28.0  none        0 / 17 / 0
7     ``u_loader.read_pending`` to ``u_loader.read_data_q[12]``  +41.7  707.7  679.6  28.0  none        0 / 17 / 0
8     ``u_loader.read_pending`` to ``u_loader.read_data_q[7]``   +41.7  707.8  679.7  28.0  none        0 / 17 / 0
9     ``u_loader.read_pending`` to ``u_loader.read_data_q[9]``   +41.8  707.8  679.6  28.1  none        0 / 17 / 0
10    ``m_axis_tready`` to ``u_drain.m_axis_tlast``              +43.5  212.7  192.4  20.4  none        7 / 0 / 0
====  =========================================================  =====  =====  =====  ====  ==========  ==========

Threshold shares
----------------

The share counts the standard cells of each final DEF, taps, fillers, decaps
and the ``spare_*`` cells left out.

=====  ==============  =====  ======  ===
Level  Standard cells  SLVT   LVT     RVT
=====  ==============  =====  ======  ===
Tile   14,287          656    13,579  52
Top    15,743          638    15,094  11
=====  ==============  =====  ======  ===

That is 4.6% SLVT in the tile and 4.1% in the top. The hierarchy check
counts 4.7% and 4.2% over its own set of cells.

Flat timing across the hierarchy
--------------------------------

``make check-hier`` ended with exit 2. Four checks passed and
``budgets_vs_flat`` failed::

   flat_vs_views: PASS 12 rows, largest difference -0.05 ps (func ff setup), limit 10 ps
   boundary_hold: PASS worst hold at ff over nine boundaries: func 18.1 ps, shift 21.2 ps
   boundary_hold: PASS worst hold at ss over nine boundaries: func 56.1 ps, shift 71.2 ps
   budgets_vs_flat: FAIL setup ss worst flat 397.1 ps, at budget 374.0 ps; hold ff worst flat 18.1 ps, at budget 10.0 ps; hold ss worst flat 56.1 ps, at budget 18.5 ps
   clock_flat: PASS worst over ss, tt, ff: latency 418.7 ps (limit 595), block skew 81.2 ps (limit 100), tile pin spread 1.6 ps (limit 20), tile skew 17.0 ps (limit 60), tile insertion 218.0 ps (limit 250)
   twins_and_shares: PASS twins 225 of 225 on the same track, pins 457 of 457 at their place; SLVT tile 4.7%, top 4.2% (limit 32%); utilization tile 62.8%, top 52.7%; keep-out cells 0, nets 0

With 600 ps outside the tile, a tile side has 186 ps of the 813 ps period
after the 27 ps of uncertainty. Each tile's inputs take about 240 ps flat, so
every boundary into a tile misses its share. Out, wire and in are measured
against each side's own mean clock arrival (SS: top 395.9 ps, tiles 407.1 to
408.7 ps). At FF and SS, hold is the slack each side gives. All figures
are in ps.

=====  =========  =========  =====  =====  ====  =====  ======  ==========  ==========
Bound  Launch     Receive    Paths  Out    Wire  In     Spread  Setup SS    Hold FF/SS
=====  =========  =========  =====  =====  ====  =====  ======  ==========  ==========
0      top        u_stripe0  242    177.1  5.2   237.1  -11.8   397.1       68.3/127.4
1      u_stripe0  u_stripe1  249    175.0  38.4  239.5  +0.1    416.7       82.2/156.2
2      u_stripe1  u_stripe2  249    175.0  38.1  239.6  -1.2    414.8       78.0/150.4
3      u_stripe2  u_stripe3  249    175.2  38.7  239.6  +0.1    416.5       82.1/156.2
4      u_stripe3  u_stripe4  249    175.2  38.7  239.6  +1.3    404.9       76.5/147.1
5      u_stripe4  u_stripe5  249    175.1  38.8  239.6  +0.1    416.3       81.9/156.2
6      u_stripe5  u_stripe6  249    175.0  38.7  240.2  +0.0    412.1       79.7/151.8
7      u_stripe6  u_stripe7  249    175.0  38.2  240.1  +0.0    417.9       82.3/156.2
8      u_stripe7  top        138    155.0  4.1   131.5  +11.2   519.0       18.1/56.1
=====  =========  =========  =====  =====  ====  =====  ======  ==========  ==========

The flat whole-design worst setup at SS is -68.6 ps inside a tile
(``u_stripe0/u_pe7.b_r2[1]`` to ``alu_result_r3[15]``), and the worst hold is
+6.0 ps at FF inside ``u_stripe5``. The floorplan check that feeds the twins
reported a utilization of 0.993 on the filled tile DEF and failed. The
hierarchy makefile ignores that result by design, because only its twins are
judged here.

North pin arrivals
------------------

``scripts/grade/north_arrivals.tcl`` read the flat design at SS with the
constraints of ``hier/flat_func_ss/session.sdc``. For each north pin, the
table gives the latest arrival at the first cell inside the tile, less the
tile's mean register clock arrival (the midpoint of early and late, as the
budgets count it). This is the part of the period the top uses before the
pin. The top's wire from its driver to the first load adds at most 2.8 ps.

=========  ==========  =====  ==========  ===========
Tile       Mean clock  rst_n  ctl_enable  ctl_context
=========  ==========  =====  ==========  ===========
u_stripe0  407.7       115.3  110.4       222.5
u_stripe1  407.5       112.0  110.7       115.6
u_stripe2  408.7       126.1  128.6       133.6
u_stripe3  408.6       99.1   121.8       111.6
u_stripe4  407.3       108.1  113.6       134.3
u_stripe5  407.2       110.5  129.1       128.9
u_stripe6  407.2       104.3  119.1       127.2
u_stripe7  407.1       102.2  102.5       104.8
=========  ==========  =====  ==========  ===========

The control chain's registers launch at 476 to 502 ps (the arrival at their
outputs), about 70 to 95 ps after the tiles' mean clock. ``u_stripe0`` is the
exception for ``ctl_context``, which takes 82 to 147 ps from the chain
register's output to the pin. ``scan_en`` has no arrival in the functional
mode, because the constraints hold it at 0.

What fails and why
------------------

The tile's north and west inputs fail because their hold padding is counted
in full at SS. The ports hold against data 21 ps (west, scan) or 35 ps
(north) before the mean clock arrival. In the hold check the input delay
takes the reference register's early clock (0.190 ns at SS for
``w_data[32]``) while the capturing register takes its late clock
(0.228 ns). The inputs' hold slack is least at FF (+12.3 ps for the west
inputs, +11.7 ps for the north controls), and the two or three ``HB`` cells
that meet it there take 80 to 180 ps at SS, out of the 186 ps that 600 ps of
input delay leaves. The flat run shows the top using no more than 134 ps
before the north pins (222.5 ps for ``u_stripe0``'s contexts), far less than
the 600 ps budget. At the west pins the neighbouring tile uses about 175 ps
out and 38 ps of wire.

The adders into R3 fail on logic alone. About 790 ps of carry chain, mostly
SLVT, against 786 ps of period after the uncertainty, before setup time. No
change of port budget reaches these paths. The multiplier's ``carry_r3`` to
``product_r4`` stage (-40.6 ps) and eight scan paths from ``scan_in``
(-31.2 ps) also miss.

The top meets setup and hold at 813 ps on release 1.2's views. Its one fault
is the minimum period that the tile's SS view carries.

What was not done
-----------------

* The hold tables come from the runner's own sessions. The sign-off's hold
  items passed at every corner, with the same worst values.
* The top was timed by the sign-off on the tile's views only. The flat
  figures are those of the hierarchy checks.
* No constraint, budget or layout was changed. The figures are a baseline
  for the grade, not a closure.
* Each session of the runner reported drivers without parasitics (241 in the
  tile, 424 in the top). In the tile, 240 are outputs of spare cells and one
  is an unused adder output. The top's were not listed one by one.
* The classes checks were seen to fail on bad input. A listing cut at 20,000
  bytes, a line replaced by ``end setup oops`` and a missing ``shift_FF``
  listing each stopped ``classes.py`` with exit 1. A path report cut at
  3,000 bytes stopped ``paths.py`` with exit 1, and a session folder without
  ``sta.tcl`` stopped ``endpoints.tcl`` with exit 1.
