Whole sign-off of release 1.1
=============================

``make signoff`` ran on a fresh clone of commit bdd1d80, with ``build/``
linked to an empty folder under ``/var/cache`` and the locked limits beside
the checkout, at the default thread counts (8 for layout, 4 for synthesis).
It rebuilt both levels from RTL to GDS, wrote the tile's views, ran the
sign-off of both levels and the project's own checks, and ended ``12 passed,
0 open, 0 failed`` after 41 min 30 s (17:49 to 18:31 on 2026-12-21).

The layouts are those of ``make-signoff-4`` and of the closure runs: the
tile's ``6_final.def`` has SHA-256 1cfa3c51…, the top's 22267d3d….

=====================  ======  =================================================
Step                   Time    Result
=====================  ======  =================================================
Tile sign-off          403 s   SIGNOFF PASS, 28 checks passed, lock included
Top sign-off           1011 s  SIGNOFF PASS, 30 checks passed, lock included
Tile clock report      43 s    pass, insertion 204.4 to 218.3 ps at SS, skew
                               13.8 ps
Top clock report       0 s     pass (written with the top's final layout,
                               earlier in the run)
Memory path timing     41 s    pass at SS and FF
Tile floorplan check   1 s     pass
Feed points            1 s     pass
Tile scan shift        3 s     pass, 8 chains (460 x 7, 454)
Top scan shift         6 s     pass, 8 chains (4,127 x 7, 4,074)
Four-state reset       1 s     pass, 417 cycles without an unknown value
Mutant proofs          319 s   pass, 91 and 102 proved, both controls failing
Hierarchy checks       288 s   pass, all five
=====================  ======  =================================================

Sign-off summaries::

   SIGNOFF PASS spf_stripe: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   drop/VDD 1.6695 % (at most 2.5), 10.5 mV at u_outbuf_hi.u_macro (459.94, 29.712)
   drop/VSS 1.823 % (at most 2.5), 11.5 mV at u_outbuf_lo.u_macro (459.94, 129.744)
   note: the deck ran on 36 of the die's 48 windows (tile)
   note: the deck ran on 160 of the die's 800 windows (top)

Main figures
------------

=============================  ===================  ===================
Figure                         Tile                 Top
=============================  ===================  ===================
Setup slack, func, SS          +28.2 ps             +110.6 ps
Setup slack, func, TT / FF     +109.9 / +148.2 ps   +199.6 / +246.2 ps
Hold slack, func, FF           +3.5 ps              +4.6 ps
Hold slack, func, SS / TT      +16.8 / +11.1 ps     +21.9 / +13.3 ps
Setup slack, shift, SS         +4,124.2 ps          +306.1 ps
Synthesized cells              12,470               11,210
Placed cells                   14,269               15,891
Cell area                      2,523.3 um2          2,459.5 um2
Die area                       4,383.0 um2          78,585.0 um2
Wire length                    89,415 um            155,580 um
Power (sign-off workload)      7.76 mW              110.62 mW
Static IR drop at SS           0.467% VDD, 0.426%   1.670% VDD, 1.823% VSS
Coverage, lines and branches   100%, 100%           100%, 100%
Mutants, all and control       30 of 30, 19 of 20   30 of 30, 17 of 20
DRC                            0                    0
=============================  ===================  ===================

The top's power counts each tile at the 7.76 mW of the tile's own run and
each memory at its model's power plus 3 mW. The top's control mutants held
two of the new wrappers' lines (9 and 19), both caught, and the same three
survivors as in release 1.0 (97, 98, 102).

Project checks
--------------

::

   flat_vs_views: PASS 12 rows, largest difference +0.05 ps (shift tt setup), limit 10 ps
   boundary_hold: PASS worst hold at ff over nine boundaries: func 22.0 ps, shift 20.1 ps
   boundary_hold: PASS worst hold at ss over nine boundaries: func 61.7 ps, shift 71.2 ps
   budgets_vs_flat: PASS setup ss worst flat 499.4 ps, at budget 316.7 ps; hold ff worst flat 22.0 ps, at budget 16.3 ps; hold ss worst flat 61.7 ps, at budget 25.8 ps
   clock_flat: PASS worst over ss, tt, ff: latency 421.8 ps (limit 595), block skew 66.3 ps (limit 100), tile pin spread 5.3 ps (limit 20), tile skew 13.8 ps (limit 60), tile insertion 216.5 ps (limit 250)
   twins_and_shares: PASS twins 225 of 225 on the same track, pins 457 of 457 at their place; SLVT tile 4.4%, top 2.7% (limit 32%); utilization tile 62.2%, top 52.6%; keep-out cells 0, nets 0

Views against flat timing, over the paths that the top times on the views,
in ps:

=====  ======  =====  =====  =====  =====  =============================
Mode   Corner  Check  Views  Flat   Apart  Flat, whole design
=====  ======  =====  =====  =====  =====  =============================
func   SS      setup  110.0  110.0  +0.0   21.8, inside ``u_stripe2``
func   SS      hold   23.0   23.1   -0.0   16.4, inside ``u_stripe6``
func   TT      setup  198.8  198.8  -0.0   198.8, in the set
func   TT      hold   14.1   14.1   +0.0   12.1, inside ``u_stripe1``
func   FF      setup  247.9  247.9  -0.0   247.9, in the set
func   FF      hold   4.9    4.9    -0.0   3.5, inside ``u_stripe0``
shift  SS      setup  300.3  300.3  -0.0   300.3, in the set
shift  SS      hold   -5.3   -5.3   +0.0   -5.3, in the set
shift  TT      setup  457.2  457.2  +0.0   457.2, in the set
shift  TT      hold   -10.4  -10.4  +0.0   -10.4, in the set
shift  FF      setup  545.6  545.6  +0.0   545.6, in the set
shift  FF      hold   -8.5   -8.5   +0.0   -8.5, in the set
=====  ======  =====  =====  =====  =====  =============================

Every row is within 10 ps, so the comparison is met. The negative shift
hold rows are all the path from ``scan_en`` to the scan enable of the drain's
flops. The hierarchy's shift sessions leave ``scan_en`` free (see
``make-signoff-4``), while the sign-off's shift mode holds it at 1 and meets
hold there (+4.6 ps at FF). Release 1.0 had padded that net in its flow,
which timed ``scan_en`` free, and release 1.1 repairs the two sign-off modes
instead.

What this run did not do
------------------------

* The DRC deck ran on the default draw of windows at both levels; further
  draws are in ``runs/drc-windows.rst``.
* The sign-off's LVS traced metal and vias to the cells' pins; ASAP7 has no
  LVS deck and no device was extracted. The memories have no layout and were
  taken as black boxes.
* The sign-off still counts 91, 97, 98 and 102 as surviving control mutants;
  ``formal/`` proves 91 and 102 (102 under the interface's reset rule), and
  97 and 98 are argued only (``doc/verification.rst``).
