Whole sign-off from a clean checkout, third run
===============================================

``make signoff`` ran on a fresh clone of commit 0f9bcef, with ``build/``
linked to an empty folder under ``/var/cache``, at the default thread counts
(8 for layout, 4 for synthesis). It rebuilt both levels from RTL to GDS,
wrote the tile's views (one corner a session, from constraints without the
port drivers), ran the sign-off of the tile and of the top, and then the
project's own checks. The whole run took 34 min 30 s, from 13:05 to 13:40 on
2026-12-21, and ended ``11 passed, 0 open, 0 failed``.

Both layouts are those of ``make-signoff-2``: ``6_final.def`` of the tile has
SHA-256 e70d9e5e..., and that of the top 177f6dfc.... The clone has no lock
folder beside it, so the sign-off's ``lock`` check had nothing to compare in
this run (not applicable at both levels); the lock check of the working
checkout passed in the tile's release run (``release-1.0``).

=====================  ======  =================================================
Step                   Time    Result
=====================  ======  =================================================
Tile sign-off          347 s   SIGNOFF PASS, 27 checks passed
Top sign-off           764 s   SIGNOFF PASS, 29 checks passed
Tile clock report      49 s    pass, insertion 201.7 to 222.2 ps at SS, skew
                               20.5 ps
Top clock report       0 s     pass (written with the top's final layout,
                               earlier in the run)
Tile floorplan check   2 s     pass
Feed points            1 s     pass, the sign-off's sources match the bump array
Tile scan shift        3 s     pass, 8 chains (460 x 7, 454)
Top scan shift         8 s     pass, 8 chains (4,128 x 7, 4,067)
Four-state reset       0 s     pass, 417 cycles without an unknown value
                               (written earlier in the run)
Mutant proofs          349 s   pass, mutants 91 and 102 proved, both controls
                               failing as expected
Hierarchy checks       346 s   pass, all five
=====================  ======  =================================================

Sign-off summaries::

   SIGNOFF PASS spf_stripe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spf_fabric: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
           pass drop/VDD: 1.883 % (at most 2.5), 11.9 mV at u_outbuf_hi.u_macro (459.94, 29.712)
           pass drop/VSS: 2.0475 % (at most 2.5), 12.9 mV at u_outbuf_lo.u_macro (459.94, 129.744)
   note: the deck ran on 36 of the die's 48 windows (tile)
   note: the deck ran on 160 of the die's 800 windows (top)

Main figures
------------

=============================  ===================  ===================
Figure                         Tile                 Top
=============================  ===================  ===================
Setup slack, func, SS          +9.542 ps            +56.592 ps
Setup slack, func, TT / FF     +93.8 / +138.1 ps    +159.7 / +217.2 ps
Hold slack, func, FF           +5.266 ps            +7.842 ps
Hold slack, func, SS / TT      +16.2 / +8.6 ps      +22.0 / +13.8 ps
Setup slack, shift, SS         +4,105.5 ps          +279.2 ps
Synthesized cells              12,470               11,099
Placed cells                   16,893               18,408
Cell area                      2,774.4 um2          2,663.6 um2
Die area                       4,383.0 um2          78,585.0 um2
Wire length                    82,588 um            160,583 um
Power (sign-off workload)      8.52 mW              126.86 mW
Static IR drop at SS           0.498% (3.14 mV)     1.883% VDD, 2.047% VSS
Coverage, lines and branches   100%, 100%           100%, 100%
Mutants, all and control       30 of 30, 19 of 20   30 of 30, 17 of 20
DRC                            0                    0
=============================  ===================  ===================

The top's power counts each tile at the 8.521 mW of the tile's own run and
each memory at its model's power plus 3 mW. The top's setup at SS is set by
``m_axis_tready`` to ``u_drain.count[0]``, and its hold at FF by a scan path
inside the drain.

Project checks
--------------

::

   flat_vs_views: PASS 12 rows, largest difference -0.05 ps (func tt setup), limit 10 ps
   boundary_hold: PASS worst hold at ff over nine boundaries: func 57.7 ps, shift 64.0 ps
   budgets_vs_flat: PASS setup ss worst flat 458.2 ps, at budget 284.5 ps; hold ff worst flat 57.7 ps, at budget 35.8 ps; hold ss worst flat 121.8 ps, at budget 41.8 ps
   clock_flat: PASS worst over ss, tt, ff: latency 406.0 ps (limit 595), block skew 35.0 ps (limit 100), tile pin spread 3.1 ps (limit 20), tile skew 20.5 ps (limit 60), tile insertion 220.7 ps (limit 250)
   twins_and_shares: PASS twins 225 of 225 on the same track, pins 457 of 457 at their place; SLVT tile 6.2%, top 4.2% (limit 32%); utilization tile 68.4%, top 52.9%; keep-out cells 0, nets 0

Views against flat timing, over the paths that the top times on the views
(the top's own register paths and every path through a tile port), in ps:

=====  ======  =====  =====  =====  =====  ===========================
Mode   Corner  Check  Views  Flat   Apart  Flat, whole design
=====  ======  =====  =====  =====  =====  ===========================
func   SS      setup  55.7   55.7   +0.0   17.3, inside ``u_stripe0``
func   SS      hold   24.1   24.1   -0.0   16.5, inside ``u_stripe0``
func   TT      setup  160.3  160.4  -0.1   160.4, in the set
func   TT      hold   15.3   15.3   -0.0   8.9, inside ``u_stripe0``
func   FF      setup  217.8  217.7  +0.0   217.7, in the set
func   FF      hold   8.1    8.1    +0.0   5.5, inside ``u_stripe0``
shift  SS      setup  267.9  267.9  +0.0   267.9, in the set
shift  SS      hold   24.1   24.1   -0.0   16.5, inside ``u_stripe0``
shift  TT      setup  441.5  441.5  +0.0   441.5, in the set
shift  TT      hold   15.3   15.3   -0.0   8.9, inside ``u_stripe0``
shift  FF      setup  539.5  539.5  -0.0   539.5, in the set
shift  FF      hold   8.1    8.1    +0.0   5.5, inside ``u_stripe0``
=====  ======  =====  =====  =====  =====  ===========================

Every row is within 10 ps, so the comparison is met. The flat whole-design
worst setup at SS lies inside a tile, from ``u_pe5.a_r2[0]`` to
``u_pe5.alu_result_r3[15]`` of ``u_stripe0`` (17.3 ps), and its worst hold
from ``ctl_enable_q`` to a slot word's scan input in ``u_stripe0`` (5.5 ps at
FF); the tile's own sign-off covers both paths, where they read +9.5 and
+5.3 ps alone.

What this run did not do
------------------------

* The DRC deck ran on a sample of windows at both levels, as the command
  checks ASAP7 dies; the other windows were not checked.
* The sign-off's LVS traced metal and vias to the cells' pins; ASAP7 has no
  LVS deck and no device was extracted. The memories have no layout and were
  taken as black boxes.
* The sign-off's three survivors of the top's control mutants (97, 98, 102)
  and the tile's (91) are still counted as survivors; ``formal/`` proves 91
  and 102 (102 under the interface's reset rule), and 97 and 98 are argued
  only (``doc/verification.rst``, section Surviving mutants).
