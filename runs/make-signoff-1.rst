Whole sign-off from a clean checkout, first run
===============================================

``make signoff`` ran on a fresh clone of commit f30af2e, with ``build/``
linked to an empty folder under ``/var/cache``, at the default thread counts
(8 for layout, 4 for synthesis). It rebuilt both levels from RTL to GDS, wrote
the tile's views, ran the sign-off of the tile and of the top, and then the
project's own checks. The whole run took 42 minutes: 3 minutes of layout for
both levels, 7 minutes for the tile's sign-off, 24 minutes for the top's (13 of
them in the IR drop) and 6 minutes for the project's checks.

Both layouts came out as in the earlier separate runs. The tile's sign-off
read +9.542 ps of setup and +5.266 ps of hold, as ``stripe-signoff-3`` had, and
the top's read the same figures as ``fabric-signoff-4``.

=====================  =============================================================
Step                   Result
=====================  =============================================================
Tile sign-off          SIGNOFF PASS, 27 checks passed
Top sign-off           SIGNOFF OPEN, 28 checks passed, the IR drop open
Tile clock report      pass
Top clock report       pass
Tile floorplan check   pass
Tile scan shift        pass, 8 chains
Top scan shift         pass, 8 chains of up to 4,074 flops
Four-state reset       pass
Hierarchy checks       fail: ``flat_vs_views``
=====================  =============================================================

::

   SIGNOFF OPEN spf_fabric (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
           fail drop/VDD: 2.7746 % (at most 2.5), 17.5 mV at u_inbuf_hi.u_macro (6.34, 63.168)
           fail drop/VSS: 3.1973 % (at most 2.5), 20.1 mV at u_inbuf_lo.u_macro (6.34, 96.24)
   flat_vs_views: FAIL worst slack views/flat in ps: ss setup 129.3/17.3, ss hold 27.9/16.5, tt setup 220.2/220.2, ff hold 8.4/5.5 (limit 10 ps)

Two faults of the project's own came out of the run:

* The step summary of ``scripts/run_steps.sh`` counted the top's sign-off as a
  passed step, because the command exits 0 on SIGNOFF OPEN. It now reports such
  a step as open and fails the run.
* ``flat_vs_views`` compared the whole-design worst slack, which at SS lies
  inside a tile and is not carried by a timing model. The comparison is now
  made over the same paths in both analyses (``hier-flat-timing-2``).

The IR drop is the subject of ``fabric-ir-drop``.
