Whole sign-off from a clean checkout, second run
================================================

``make signoff`` ran on a fresh clone of commit 3a8c9d8, the first commit with
the bump array, the memories on the bump rows and the denser memory straps
(``fabric-ir-drop``), with ``build/`` linked to an empty folder under
``/var/cache``, at the default thread counts.

=====================  ===============================================================
Step                   Result
=====================  ===============================================================
Tile sign-off          SIGNOFF PASS (261 s)
Top sign-off           SIGNOFF FAIL, on ``record`` alone; the IR drop passed
Later steps            not read: the machine was replaced before their results
                       were read, and the clone was lost with it
=====================  ===============================================================

The top's figures of this run:

==========================  ============  ================================
Figure                      This run      ``runs/signoff.csv`` before
==========================  ============  ================================
Setup slack, SS             +56.592 ps    +138.696 ps
Hold slack, FF              +7.842 ps     +8.453 ps
Cell area                   2,663.6 um2   2,634.24 um2
Wire length                 160,580 um    153,970 um
Power                       126.86 mW     126.69 mW
Die area                    78,585 um2    78,585 um2
==========================  ============  ================================

The static IR drop passed at 1.88% on VDD and 2.05% on VSS of 2.5%.

Diagnosis
---------

The ``record`` check holds the main figures within 2% of
``runs/signoff.csv`` (a slack within 2% of the period, 18.1 ps). The moved
memories changed the top's layout: setup slack fell by 82.1 ps to the path
from ``m_axis_tready`` to the drain's count, and the wire grew by 4.3%. The
file still held the figures of the earlier floorplan.

Fix
---

The top was rebuilt in the working checkout (its ``6_final.def`` equal to
this run's, SHA-256 177f6dfc...), and ``signoff run signoff/spf_fabric.toml
--only slack,routing,placement --record`` renewed the top's rows of
``runs/signoff.csv`` (commit 0f9bcef): setup +56.592 ps, hold +7.842 ps, cell
area 2,663.58 um2, wire 160,583 um. The rows that the partial run did not
renew (power, synthesized cells, endpoints) lie within 2% of this run's.
``make-signoff-3`` repeats the whole run after the fix.
