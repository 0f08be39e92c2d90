Flat timing across the hierarchy, second pass
=============================================

The first pass compared the worst slack of the whole design, flat and on the
tile's Liberty views, and missed at SS. The flat worst path lay inside a tile
(17.3 ps against 129.3 ps for setup), while every path through a tile port
agreed within 0.1 ps. A timing model carries no path inside the tile, and the
tile's own sign-off covers those paths, so the top's slack on the views
leaves them out by design.

The comparison is now made over the same paths in both analyses. These are
the paths that the top times on the views, that is the top's own register
paths and every path through a tile port. In the flat session they are found
as the paths to an endpoint outside every tile (the top's cells and output
ports), together with the paths through any of the 456 ports of each tile
other than ``clk``. The worst setup and hold slack over these two reports is
the flat figure. The views session writes the same two reports, and the check
confirms that they give its worst slack, so that no path of the views lies
outside the set. Each of the 12 cases (``func`` and ``shift``, SS, TT and FF,
setup and hold) must agree within 10 ps. The flat whole-design worst slack is
printed beside each case with its start and end point.

Shift is now timed at all three corners in both analyses, with ``scan_en``
left free in both, as the flat shift session did before. Every session other
than the functional one on the views takes that session's reference register
for the port budgets. The check reads the pins of every path it is given,
and a path counts as part of the set when its endpoint lies outside every
tile or a tile port is on it. The two path reports must hold only such paths,
and the flat whole-design worst path must give the set's worst wherever it
is part of the set. Two probes in each flat session take the worst path from
the registers of ``u_stripe0`` into those of ``u_stripe1`` and back into its
own.

The run used ``make check-hier`` at commit f30af2e with the changes to the
timing script, the check and ``scripts/hier.mk`` described here, with three
single-threaded sessions at a time. The top and tile were copied first and the
checks were pointed at the copies (``HIER_TOP_DIR`` and ``HIER_TILE_DIR``).
The copies still matched the build when the run ended.

==============  ===============================================  ==================
Level           Files                                            Written
==============  ===============================================  ==================
Top, routed     ``spf_fabric/6_final.v``, ``.def``, ``.spef``    09:21:05 to 09:21:06
Tile, routed    ``spf_stripe/6_final.v``, ``.def``               06:16:24
Tile views      ``spf_stripe_{ss,tt,ff}.lib`` and ``.spef``       06:16:29 to 06:16:43
==============  ===============================================  ==================

The top has been routed again since the first pass (07:23). The tile and its
views are the same. Each view was written in a session of its own corner,
which read only that corner's cells, from a copy of the tile's constraints
without any ``set_driving_cell`` line, the clock port's included. A session
on the views took 18 to 40 s and a flat session 137 to 159 s. The whole run
took 5 min 51 s.

Results
-------

===================  ======  ================================================================
Check                Result  Figures
===================  ======  ================================================================
flat_vs_views        PASS    12 of 12 cases within 10 ps, largest difference 0.05 ps
boundary_hold        PASS    worst flat hold at FF over the nine boundaries: 55.0 ps in
                             ``func``, 60.3 ps in ``shift``
budgets_vs_flat      PASS    worst flat boundary slack: setup at SS 463.4 ps, hold at FF
                             55.0 ps
clock_flat           PASS    latency 428.2 ps, block skew 34.1 ps, tile pin spread 1.6 ps
twins_and_shares     PASS    225 of 225 west pins within one track of their twins
===================  ======  ================================================================

The four checks other than flat_vs_views gave the same figures as in the
first pass.

Views against flat
~~~~~~~~~~~~~~~~~~

======  ======  ======  ========  ========  ==========  ======  ===============
Mode    Corner  Check   Views ps  Flat ps   Difference  Result  Whole design ps
======  ======  ======  ========  ========  ==========  ======  ===============
func    SS      setup   129.3     129.3     +0.0        met     17.3
func    SS      hold    27.9      27.9      +0.0        met     16.5
func    TT      setup   220.2     220.2     -0.0        met     220.2
func    TT      hold    15.9      15.9      +0.0        met     8.9
func    FF      setup   265.4     265.4     -0.0        met     265.4
func    FF      hold    8.4       8.4       +0.0        met     5.5
shift   SS      setup   293.1     293.1     +0.0        met     293.1
shift   SS      hold    26.0      26.0      +0.0        met     16.5
shift   TT      setup   456.1     456.1     -0.0        met     456.1
shift   TT      hold    14.8      14.8      +0.0        met     8.9
shift   FF      setup   548.0     548.0     -0.0        met     548.0
shift   FF      hold    8.4       8.4       +0.0        met     5.5
======  ======  ======  ========  ========  ==========  ======  ===============

The flat figure is the worst over the set, and the last column is the flat
worst of the whole design. Against the first pass, the four cases judged
then read as follows.

=========  ==============================  ============================
Case       First pass, views / flat (ps)   Second pass, views / flat (ps)
=========  ==============================  ============================
SS setup   129.3 / 17.3, missed            129.3 / 129.3, met
SS hold    27.9 / 16.5, missed             27.9 / 27.9, met
TT setup   220.2 / 220.2, met              220.2 / 220.2, met
FF hold    8.4 / 5.5, met                  8.4 / 8.4, met
=========  ==============================  ============================

The flat whole-design worst lies inside a tile for every hold case and for
setup at SS, and on a path of the top for the other setup cases.

=================  ========  ====================================================================
Case               Slack ps  Start and end point
=================  ========  ====================================================================
func SS setup      17.3      ``u_stripe0/u_pe5.a_r2[0]$_DFF_P_/QN`` to
                             ``u_stripe0/u_pe5.alu_result_r3[15]$_DFF_P_/D``
func TT, FF setup  220.2,    ``m_axis_tready`` to ``u_drain.out_ack$_DFFE_PP_/D``
                   265.4
shift setup        293.1,    ``rst_n`` to ``u_reset_sync.stage1$_DFF_P_/D``
(SS, TT, FF)       456.1,
                   548.0
hold at SS         16.5      ``u_stripe0/ctl_enable_q$_SDFF_PP0_/QN`` to
                             ``u_stripe0/u_ctx1.g_slot[1].slot_word[8]$_DFF_P_/SI``
hold at TT         8.9       the same path in ``u_stripe3``
hold at FF         5.5       the same path in ``u_stripe4``
=================  ========  ====================================================================

The hold rows hold for both modes. In every case the views and the flat set
chose the same worst path, for example at FF hold:

::

   flat_vs_views: func ff hold views worst u_inbuf.stage_data[1][99]$_DFFE_PP_/QN -> u_inbuf.stage_data[2][99]$_DFFE_PP_/SI (8.4 ps)
   flat_vs_views: func ff hold flat worst over the set u_inbuf.stage_data[1][99]$_DFFE_PP_/QN -> u_inbuf.stage_data[2][99]$_DFFE_PP_/SI (8.4 ps)
   flat_vs_views: func ff hold flat worst of the whole design u_stripe4/ctl_enable_q$_SDFF_PP0_/QN -> u_stripe4/u_ctx1.g_slot[1].slot_word[8]$_DFF_P_/SI (5.5 ps), inside u_stripe4, not in the set

The probes show both kinds of path. The worst path from ``u_stripe0`` into
``u_stripe1`` crosses two tile ports and is part of the set. The worst path
from ``u_stripe0`` back into itself crosses none and is not:

::

   flat_vs_views: func ss setup probe next_tile u_stripe0/cfg_pe_r1[0]$_DFF_P_/QN -> u_stripe1/cfg_pe_r1[0]$_DFF_P_/D (473.8 ps) through u_stripe0/e_cfg_pe[0] u_stripe1/w_cfg_pe[0], in the set
   flat_vs_views: func ss setup probe same_tile u_stripe0/u_pe5.a_r2[0]$_DFF_P_/QN -> u_stripe0/u_pe5.alu_result_r3[15]$_DFF_P_/D (17.3 ps) through no tile port, not in the set
   flat_vs_views: func ss hold probe next_tile u_stripe0/u_pe2.data_r5[0]$_DFF_P_/QN -> u_stripe1/cond_r1[2]$_DFF_P_/SI (179.0 ps) through u_stripe0/scan_out[2] u_stripe1/scan_in[2], in the set

Through the tile ports alone, which is printed but not judged, the views and
flat agree within 0.1 ps in all 12 cases (setup at SS 243.6 ps, hold at FF
55.0 ps in both modes).

Bad inputs
----------

The check was run on copies of the session results in a scratch folder, each
with one fault.

==========================================================  ====================================================
Input                                                       Result
==========================================================  ====================================================
``func`` SS views, worst setup slack raised by 20 ps in     FAIL: func SS setup, views 149.3 ps, flat 129.3 ps,
the summary and the path report                             +20.0 ps apart
The same slack raised in the summary only                   FAIL: the views' worst slack 149.3 ps is not that
                                                            of the paths in the set (129.3 ps)
Summary line ``hold_wns_ps 14.772 ps``                      FAIL: unparsed line
One flat path report removed                                FAIL: no path report
One flat path report with no path                           FAIL: holds no path
``tile_ports`` line removed from one flat summary           FAIL: the summary has no tile_ports
A path inside ``u_stripe0`` added to a flat report of the   FAIL: holds a path outside the set
paths that end outside the tiles
SS view replaced by the FF view, ``shift`` session on the   FAIL: shift SS hold, views 12.0 ps, flat 26.0 ps,
views with the reference register held                      -14.0 ps apart
==========================================================  ====================================================

The summary reader first passed the line with a trailing ``ps``, because it
read only the first number. It now fails a line of any other length.

Not checked
-----------

- In all 12 cases the worst path of the set starts and ends at the top and
  crosses no tile port, so the judged figures did not exercise the views in
  this run. Paths through the tile ports have at least 46.6 ps more slack in
  every case (hold at FF, 55.0 ps against 8.4 ps). Only the unjudged figures
  through the ports compare the views themselves.
- The comparison takes the worst path only, so a model error can hide behind
  a path of the top. With the SS view replaced by the FF view, setup through
  the ports in ``shift`` moved by 18.0 ps and the setup case still passed,
  since the worst setup path (``rst_n`` into the synchronizer, 293.1 ps) has
  no tile on it. The hold error through the ports was 112.7 ps, and the case
  missed by only 14.0 ps.
- With the FF view in place of the SS view, the functional session on the
  views chose another reference register (``u_outbuf.read_cond[4]$_DFF_P_``),
  and the check stopped on that before comparing any slack.
- ``shift`` is timed with ``scan_en`` free in both analyses, as in the first
  pass, and not held at 1 as sign-off holds it.
- The path reports give slack to four significant digits, so a figure above
  1 ns is compared to 1 ps. This touches only the unjudged figures through the
  ports in ``shift`` setup. The differences of up to 0.05 ps in the table come
  from this rounding.
- The memories have a typical view only, read with the constraints' derate,
  so every figure on a memory path is an estimate.
