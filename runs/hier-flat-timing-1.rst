Flat timing across the hierarchy, first pass
============================================

The routed top was timed flat, with the routed tile netlist linked under all
eight instances, and again with the tile's Liberty views in its place. The
checks of ``scripts/hier.mk`` then compared the two, timed the nine tile
boundaries, split each boundary between the tile budgets, measured the clock
flat and looked at the final layouts (``make check-hier``). Timing ran in
OpenSTA, one corner and one mode a session, three sessions at a time with one
thread each, about three minutes for a flat session and half a minute for one
on the views.

The top was rebuilt several times while the checks ran, so its final files
were copied first and the checks were pointed at the copies
(``HIER_TOP_DIR`` and ``HIER_TILE_DIR``).

=====================  ===============================================  ==================
Level                  Files                                            Written
=====================  ===============================================  ==================
Top, routed            ``spf_fabric/6_final.v``, ``.def``, ``.spef``    07:23:06 to 07:23:08
Tile, routed           ``spf_stripe/6_final.v``, ``.def``               06:16:24
Tile views             ``spf_stripe_{ss,tt,ff}.lib`` and ``.spef``       06:16:29 to 06:16:43
=====================  ===============================================  ==================

Both sessions of a corner read the same top netlist and extraction. The tile
extraction of each corner is the one its view was written from, read once for
every instance with ``read_spef -path``. The flat session takes the port
budgets against the same reference register that the views session chose,
because the mean arrival moves by about 14 ps at SS once the tiles' registers
count, and every port budget would move with it.

Results
-------

===================  ======  ================================================================
Check                Result  Figures
===================  ======  ================================================================
flat_vs_views        FAIL    worst slack, views against flat: SS setup 129.3 / 17.3 ps,
                             SS hold 27.9 / 16.5 ps, TT setup 220.2 / 220.2 ps,
                             FF hold 8.4 / 5.5 ps
boundary_hold        PASS    worst flat hold at FF over the nine boundaries: 55.0 ps in
                             ``func``, 60.3 ps in ``shift``
budgets_vs_flat      PASS    worst flat boundary slack: setup at SS 463.4 ps, hold at FF
                             55.0 ps; slack left with both tiles at their budgets: setup
                             285.7 ps, hold 43.0 ps between tiles
clock_flat           PASS    latency 428.2 ps, block skew 34.1 ps, tile pin spread 1.6 ps,
                             skew inside a tile 20.5 ps, tile pin to register 220.6 ps
                             (worst over SS, TT and FF)
twins_and_shares     PASS    225 of 225 west pins within one track of their twins; SLVT
                             6.2% of the tile's 16,893 cells and 3.4% of the top's 18,113;
                             utilization 68.4% (tile) and 52.8% (top); keep-out holds no
                             cell and no signal wire on M1 to M4
===================  ======  ================================================================

Views against flat
~~~~~~~~~~~~~~~~~~

::

   flat_vs_views: corner check         views_ps   flat_ps  diff_ps judged
   flat_vs_views: ss     setup            129.3      17.3   +112.0 yes
   flat_vs_views: ss     setup@ports      243.6     243.6     +0.0 yes
   flat_vs_views: ss     hold              27.9      16.5    +11.4 yes
   flat_vs_views: ss     hold@ports       124.7     124.7     +0.0 yes
   flat_vs_views: tt     setup            220.2     220.2     +0.0 yes
   flat_vs_views: tt     setup@ports      430.5     430.5     +0.0 yes
   flat_vs_views: ff     hold               8.4       5.5     +2.9 yes
   flat_vs_views: ff     hold@ports        55.0      55.0     -0.0 yes

On every path that crosses a tile port, the views give the flat slack within
0.1 ps at every corner. The two misses at SS come from paths that lie wholly
inside a tile, which a timing model does not carry:

::

   flat_vs_views: ss setup flat worst u_stripe0/u_pe5.a_r2[0]$_DFF_P_/QN -> u_stripe0/u_pe5.alu_result_r3[15]$_DFF_P_/D (17.3 ps)
   flat_vs_views: ss hold flat worst u_stripe0/ctl_enable_q$_SDFF_PP0_/QN -> u_stripe0/u_ctx1.g_slot[1].slot_word[8]$_DFF_P_/SI (16.5 ps)

The same paths set the tile's own worst slack, so they are not a fault of
the views. The requirement compares worst slack over the whole design,
however, and that holds only while the tile's internal worst slack stays
within 10 ps of the top's or above it. At SS the tile's setup slack
(17.3 ps) sits 112 ps below the top's (129.3 ps). Either the tile gains
setup slack inside, or the requirement is read as the slack of the paths
that the views can see. Neither was decided here, so the check stays a miss.

Boundaries
~~~~~~~~~~

Every boundary meets hold at FF in both modes, and no endpoint is negative.
The tile sides stay inside their shares at every boundary: outputs take at
most 190.6 ps of the 277 ps setup share and give at least 23.7 ps against the
8 ps hold share, and inputs take at most 269.8 ps and give at least 59.9 ps
against 43 ps. The wire between two tiles, from the last cell of one to the
first cell of the next, is at most 36.6 ps for setup. Between tiles the
boundary keeps about 286 ps of setup slack and 43 ps of hold slack even with
both tiles at their budgets.

::

   budgets_vs_flat: bound launch     receive    paths     out   wire      in  spread   slack at_budget
   budgets_vs_flat: 0     top        u_stripe0    242    18.8    0.1    59.9    -2.4    68.4      51.4
   budgets_vs_flat: 1     u_stripe0  u_stripe1    249    24.6    0.3    60.1    +0.1    93.4      43.4
   budgets_vs_flat: 8     u_stripe7  top          138    23.7    0.1    30.3    +1.1    55.0      31.5

In ``func``, every one of the 217 pins of a boundary carries a timed path
except those that have none by design: ``w_cond`` into stripe 0 (tied low at the top),
``w_cfg_target[7]`` into stripes 1 to 7 (tied low), and the 79 configuration
outputs of stripe 7, which have no load. All eight scan links are timed at
every boundary in ``shift``.

Clock
~~~~~

::

   clock_flat: corner  latency     skew   spread tile_skew insertion mean_range
   clock_flat: ss        428.2     34.1      1.6      20.5     220.6        0.1
   clock_flat: tt        314.3     21.8      1.4      17.0     163.0        0.1
   clock_flat: ff        251.6     18.2      1.3      15.0     130.4        0.0

Latency is the arrival midway between early and late, from the clock edge at
``clk``. The latest late arrival was 458.5 ps at SS. At SS the top's registers
and memories were clocked from 394.1 to 420.7 ps, and their mean lay about 16 ps
before the tiles' mean.

Bad inputs
----------

Each check was run once on an input that must fail it.

================  ===========================================================  ==========================
Check             Input                                                        Result
================  ===========================================================  ==========================
flat_vs_views     SS view replaced by the FF view                              FAIL: through the tile
                                                                               ports SS setup +24.3 ps,
                                                                               SS hold -112.7 ps
boundary_hold     hold uncertainty raised from 8 to 150 ps in both modes       FAIL: worst -87.0 ps
                                                                               (``func``), -81.7 ps
                                                                               (``shift``)
budgets_vs_flat   the same constraints                                         FAIL: boundary 0 parts add
                                                                               to 68.5 ps against a
                                                                               slack of -73.6 ps
clock_flat        placed top (``3_place``), which has no clock tree            FAIL: latency 12,295 ps,
                                                                               block skew 9,909 ps,
                                                                               tile pin spread 6,474 ps
twins_and_shares  tile DEF with ``e_data[0]`` moved 0.5 um north, top DEF      FAIL: 1 east pin off
                  with one buffer placed in the keep-out                       track, 1 cell in keep-out
================  ===========================================================  ==========================

Not checked
-----------

- ``shift`` is timed with ``scan_en`` free. Held at 1 by case analysis, it
  stops the clock at every clock gate in OpenSTA, which left three of the
  eight scan links at each boundary without a path in the first run.
- TT hold and FF setup are reported but not judged.
- budgets_vs_flat takes the period and uncertainties of the constraints as
  fixed, so other values fail its sum check rather than its budget test.
- The memories have a typical view only, read with the constraints' derate,
  so every figure on a memory path is an estimate.
- The twins come from the floorplan check, which stops with an error on a
  routed DEF after its twin test (``$wire getShapes`` does not exist in this
  OpenROAD). Its other targets, written for the placed tile, were not judged.
- Utilization is reported against no limit, because the final layouts carry
  none.
- The comparison through tile ports takes the worst path only, so a model
  error on other paths can hide behind it. With the SS view standing in for
  the FF view, FF hold through the ports moved by only 0.1 ps, because another
  path (``u_ctl_chain0.tile_rst_n`` into ``u_stripe0/rst_n``, 54.9 ps) took
  the worst place. Only FF setup through the ports, which is not judged,
  showed the error (72.2 ps).
- The hold checks could not be shown failing on a tile without its hold
  repair. Netlists with the hold buffers bypassed, or with the input chains
  skipped, no longer matched the tile's extraction, and the sessions stop on
  such nets. They were shown failing on a hold uncertainty of 150 ps
  instead.
