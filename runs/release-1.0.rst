Release 1.0
===========

Release 1.0 is commit c9b77bc: the RTL frozen at 099c8b3, the layouts of
``make-signoff-3`` (tile ``6_final.def`` SHA-256 e70d9e5e..., top
177f6dfc...), and the hand-off views below. This record and the README's
statement of the release were committed after it, with the integration
notes naming the release and the tile files that the top's flow reads; they
change no file that the build or the sign-off reads.

Release runs
------------

``signoff run signoff/spf_stripe.toml --release`` and then
``signoff run signoff/spf_fabric.toml --release`` ran in the working checkout
at commit c9b77bc, on a build whose layouts are byte for byte those of
``make-signoff-3``, on 2026-12-21 from 13:48 to 14:08. The top's run read the
tile's power from the tile's release run. In both runs the lock check
compared the limits with the locked copies and passed.

::

   SIGNOFF PASS spf_stripe: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS spf_fabric: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... setup_slack_ns=0.009542 hold_slack_ns=0.005266 ... (tile)
   figures: ... setup_slack_ns=0.056592 hold_slack_ns=0.007842 ... (top)

=========================  ==============  ==============
Level                      Tile            Top
=========================  ==============  ==============
Verdict                    SIGNOFF PASS    SIGNOFF PASS
Checks passed              28              30
Time                       5 min 0 s       14 min 40 s
Setup slack, SS            +9.542 ps       +56.592 ps
Hold slack, FF             +5.266 ps       +7.842 ps
Static IR drop, SS         0.498%          2.05% (VSS)
DRC windows run            36 of 48        160 of 800
=========================  ==============  ==============

Hand-off
--------

``make handoff`` ran once on a fresh clone of commit c9b77bc with ``build/``
linked to an empty folder under ``/var/cache``. It rebuilt both levels from
RTL and wrote ``build/handoff/`` in 9 min 26 s, exit 0. Its final DEFs equal
those of ``make-signoff-3``. Each stand-alone SDC was read in a session of its
own and gave the same worst slack as the project's constraints at SS, TT and
FF; the manifest is written only then. The slack of that check, in ps, from
its own timing sessions (not the sign-off's):

=======  =====  ==================  ==================  ==================
Level    Mode   SS setup / hold     TT setup / hold     FF setup / hold
=======  =====  ==================  ==================  ==================
Tile     func   7.9 / 16.5          93.1 / 8.9          137.5 / 5.5
Tile     shift  4,110.9 / 19.1      4,191.9 / 10.3      4,234.2 / 6.2
Top      func   56.5 / 24.1         164.7 / 14.4        222.7 / 7.0
Top      shift  268.8 / 29.8        445.7 / 15.2        546.2 / 7.4
=======  =====  ==================  ==================  ==================

The manifest, first lines and the file list (size in bytes, SHA-256 cut to 16
digits)::

   # Stanchion-SPF hand-off, written by make handoff from commit c9b77bc
   spf_stripe.gds        21806616  38875cb148ceb748
   spf_stripe.lef           74967  5fe4abb266790a41
   spf_stripe.v           2688479  7abcb85aca534281
   spf_stripe_ss.lib      1128050  751e6804b74ced29
   spf_stripe_ss.spef    17572104  892c294c528ef6d1
   spf_stripe_tt.lib      1168577  152a8d3fb70d2fa4
   spf_stripe_tt.spef    17572150  440e5ec807b93ccf
   spf_stripe_ff.lib      1147117  eb889ff92c150b1b
   spf_stripe_ff.spef    17572158  671069b1dafdbe41
   spf_stripe_func.sdc     194489  a6a8ef0a9af2c86c
   spf_stripe_shift.sdc    188108  cf8c010e86bd1413
   spf_fabric.gds        69558196  5f32d368d871a99f
   spf_fabric.lef           55297  8059d7c262906a11
   spf_fabric.v           7699434  bfa58c3e95c77ea9
   spf_fabric.spef       20834788  287bbb55d2b889b8
   spf_fabric_func.sdc     127710  fbababb6965b0772
   spf_fabric_shift.sdc    127713  853a0ffa2738b463
   spf_stripe.pins          10581  00db44917875f002
   spf_fabric.pins          11577  8046c302a78da448

The GDS files carry the time of their writing, so their checksums change
from build to build while the DEFs that they are streamed from do not.

Listed misses and weaknesses
----------------------------

Nothing is open at either level, and ``signoff/pending`` does not exist. The
following stand beside the release:

* Mutants 97 and 98 of the top survive the sign-off's mutant check and are
  argued only; they are weaknesses of the bench. Mutant 102 is proved
  equivalent only for resets of at least two cycles, the interface's rule.
  Mutant 91 of the tile is proved equivalent. The sign-off still counts all
  four as survivors (``doc/verification.rst``, section Surviving mutants).
* The tile's static IR drop passes by 0.002 points (0.498% of 0.5%).
* The tile's clock insertion at SS (201.7 to 222.2 ps) lies above the plan's
  target of about 170 ps, inside the 250 ps limit.
* The DRC deck ran on a sample of windows at both levels (36 of 48 for the
  tile, 160 of 800 for the top), as the command checks ASAP7 dies. The other
  windows were not checked.
* ASAP7 has no LVS deck: the sign-off traced metal and vias to the cells' pins
  and extracted no device.
* The memories have a typical Liberty only and no layout: every timing path
  into or out of them, the top's power and its IR drop are estimates, and the
  top's GDS holds them as empty cells.
* One set of extraction rules serves every corner: the tile's three hand-off
  SPEF files are extracted with the same rules, each in its own corner's
  session, and the top has one SPEF for every corner.
