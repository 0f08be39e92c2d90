Spare-cell trials
=================

Each of the specification's eight change cases was carried out as a
metal-only ECO on release 2.0's routed database of its level, the tile's
(DEF SHA-256 0d94ab57…) or the top's (97e6d9dd…), with the flow, patches and
configurations of commit 88b59a1. Every case fits the groups placed for it
and keeps positive slack on every changed path, so release 2.0's spare mix
and places stand and no release 2.1 was built. Every trial's sign-off passed
the checks that can judge a trial, and equivalence failed as it should on
the released layout against each patched RTL.

Method
------

A case is an RTL patch, ``eco/<case>/rtl.patch``, which make applies to a
copy of ``rtl/``, and a wiring script, ``eco/<case>/wiring.tcl``, which moves
pins on the released database in the router's session
(``eco/spare_trial.tcl``). The script takes a spare's inputs off its group's
tie net and moves design cells' inputs onto the spares' outputs. It then
destroys the wires of every touched net, routes them again incrementally
(``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``), checks antennas and writes the database, DEF, netlist
and GDS. The patched RTL is synthesized on its own and is the reference for
the sign-off's equivalence.

The mapping was read from the released netlists: the flops are scan flops
with an inverted output only, so each case was built from the nets that
exist in the polarity it needs. The wired netlist, without new routes, was
checked with the sign-off's ``equiv``, ``rtl`` and ``structure`` before any
routing (``make spare-wired-<case>``). Where a first wiring failed, the
failing registers were read from ``points.txt``. Two cases needed this: the
packet check failed on 44 registers until slot 5's empty term was held too,
since synthesis had dropped the range term from the SELECT check, and a
saturation wiring whose spare flop stored the inverted term failed with "no
partner" for the flop though the outputs matched.

The steps ran as make targets during the session, two to four side by side
and beside other runs, at ``-j 3`` or ``-j 4`` for the sign-off and four
threads for the router, so the run times say little. Each sign-off ran
again through its pass file, and a last ``make -k -j 3 spare-trials`` then
found every step up to date but the DRC window checks, ran those, and ended
``spare-trials: 33 steps passed`` after 52 s. Each case's routing stage took
17 to 19 s for the tile and 21 to 27 s for the top when timed apart
(wiring, routing, extraction and the timing summary), of which the detailed
route took 0.6 to 1.0 s and 6.4 to 10.0 s.

Cells and groups
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Level, groups
     - Spares taken
     - Design pins moved
     - Farthest joined pin
     - Nets rerouted
   * - Saturation condition, element 7
     - tile, ``g15``
     - 3 NAND2, NOR2, INV, DFF
     - 1
     - 3.8 um
     - 13
   * - Predicate select, element 5
     - tile, ``g11``
     - NAND2, NOR2
     - 1
     - 4.5 um
     - 7
   * - Predicate on two bits, element 1
     - tile, ``g02``
     - 2 XOR2, OAI21
     - 1
     - 10.3 um
     - 8
   * - Register added, element 1
     - tile, ``g16``
     - INV, DFF
     - 1
     - 9.0 um
     - 5
   * - Configuration decode
     - tile, ``g03``
     - NAND2, INV
     - 1
     - 11.3 um
     - 5
   * - Packet check
     - top, ``g00``
     - OAI21
     - 4
     - 10.1 um
     - 11
   * - Skip enables
     - top, ``g01``, ``g02``
     - 8 NAND2 (2 SLVT)
     - 16
     - 14 um
     - 27
   * - Credit count
     - top, ``g03``
     - NOR2, 2 INV, AOI21
     - 2
     - 3.0 um
     - 10

The specification's section Spare cells gives each mapping in full. Four
cases take other cells than the case table of release 2.0 names: the
predicate select needs no BUFx2, because one design inverter already drives
the 16 multiplexers; the configuration decode needs a NAND2 and an inverter
but no OAI21; the skip enables take eight NAND2 and no spare inverter, since
each bit's own inverter is turned round onto ``mask_start``; and the credit
count takes a NOR2 and two inverters beside its AOI21, since its three flops
have inverted outputs only. Every case fits the groups within its reach, so
no group's mix or place was changed.

Timing
------

Each case's endpoints are those of the paths through its touched nets, found
on the trial and timed on both layouts with the router's extraction
(``scripts/spares/trial_paths.tcl``, ``build/eco/<case>/paths.txt``). The
table gives the worst slack over those endpoints, release 2.0 against the
trial, in ps. The last column gives the worst path through the spares' own
nets on the trial.

.. list-table::
   :header-rows: 1

   * - Case
     - Setup SS, func
     - Hold FF, func
     - Hold SS, func
     - Hold FF, shift
     - Through the spares: setup SS, hold FF
   * - Saturation condition
     - 56.1 / 56.6
     - 7.2 / 7.5
     - 32.9 / 33.5
     - none / none
     - 280.8, 40.9
   * - Predicate select
     - 214.3 / 210.2
     - 6.9 / 6.8
     - 35.1 / 34.9
     - 20.2 / 20.2
     - 291.3, 44.1
   * - Predicate on two bits
     - 372.4 / 315.9
     - 17.5 / 20.6
     - 44.6 / 53.8
     - 24.2 / 30.2
     - 315.9, 49.1
   * - Register added
     - 519.3 / 519.4
     - 16.5 / 18.5
     - 43.9 / 49.9
     - 41.7 / 41.7
     - 604.6, 18.5
   * - Configuration decode
     - 125.8 / 107.2
     - 17.7 / 18.0
     - 46.9 / 46.9
     - 17.7 / 18.8
     - 402.6, 81.0
   * - Packet check
     - 85.0 / 84.0
     - 21.5 / 20.0
     - 52.2 / 49.6
     - 21.5 / 20.0
     - 160.6, 129.2
   * - Skip enables
     - 119.4 / 87.3
     - 25.8 / 25.8
     - 60.6 / 60.8
     - 25.8 / 25.8
     - 87.3, 35.1
   * - Credit count
     - 83.5 / 83.7
     - 17.5 / 17.5
     - 48.2 / 52.1
     - 17.5 / 17.5
     - 104.9, 85.9

The skip enables lose most, 32.1 ps, on ``demand[1]``, whose SLVT NAND2
stands about 14 um from its flop, and keep 87.3 ps. The configuration
decode's worst endpoint is a context read register whose select shares the
``ctl_context_q[0]`` net that the NAND2 now loads (18.6 ps). The predicate on
two bits puts an XOR2 and the OAI21 in front of element 1's ``use_r2``, which
keeps 315.9 ps. Hold at FF moves by 3.1 ps at most, and the smallest hold
through a spare is 18.5 ps. In shift mode, at its 5 ns period, setup at SS
keeps 4,271.0 ps or more and hold at SS 49.6 ps or more on every trial, each
within 32.1 ps of the release. OpenSTA times no path into a register behind a clock gate in shift mode,
where the gate's test enable is held at 1 (``none``); the sign-off's slack
check times them and passed. Both levels' worst slacks are release 2.0's in
every trial's sign-off: tile +50.3 ps setup at SS and +5.0 ps hold at FF,
top +79.0 and +3.0 ps.

Sign-off
--------

Each trial's sign-off configuration, ``signoff/eco/<case>.toml``, includes
its level's locked limits through ``signoff/eco/<level>_trial.toml``, which
repeats the release configuration's modes, ports, macros, crossings and
feed points with the trial's netlists, layout and patched RTL. Its
``[frozen]`` table starts from the released DEF and keeps the ports, base
layers, pins, pin order, outline and clock tree. The two cases that take a
spare flop name it under ``except``, since it becomes a sink of a
``gclk_r3`` or ``gclk_r4`` leaf; without that the clock tree item failed as
it should (``1 changes: spare_g15_dffhqn_l0 (was on spare_g15_tie.L, is on
clkbuf_leaf_5__03676_.Y)``). The goals are no cell added, removed, moved or
resized.

The sign-off ran with ``--only`` on every check of the logic, timing,
layout and decks groups that can judge a trial. Power and IR drop cannot:
their activity comes from the released bench on the final netlist, and on
the first saturation trial the workload failed (``BENCH FAIL, after:
mismatch in cycle 76``), because the trial changes the function. The top's
DRC ran only on the seeds chosen for the changed windows (see below), since
its default draw holds a fifth of the die and takes most of an hour. Every
trial passed::

   saturation           SIGNOFF PARTIAL spf_stripe (not signed off): 19 passed; not applicable: macros, antenna
   predicate_select     SIGNOFF PARTIAL spf_stripe (not signed off): 19 passed; not applicable: macros, antenna
   predicate_two_bits   SIGNOFF PARTIAL spf_stripe (not signed off): 19 passed; not applicable: macros, antenna
   added_register       SIGNOFF PARTIAL spf_stripe (not signed off): 19 passed; not applicable: macros, antenna
   context_decode       SIGNOFF PARTIAL spf_stripe (not signed off): 19 passed; not applicable: macros, antenna
   packet_check         SIGNOFF PARTIAL spf_fabric (not signed off): 19 passed; not applicable: antenna
   skip_enables         SIGNOFF PARTIAL spf_fabric (not signed off): 19 passed; not applicable: antenna
   drain_credit         SIGNOFF PARTIAL spf_fabric (not signed off): 19 passed; not applicable: antenna

``PARTIAL`` is the verdict of a run with ``--only``. The tile's runs hold its
DRC default draw. The checks not run in these lines are the function group,
power and IR drop, and the project group, which judge the product and its
release rather than a trial.

The goals ran apart with the checks that measure their figures (``--only
frozen,placement,goals``). In every trial the frozen check passed with 0
cells added, removed, moved and resized, and the four goals passed. The
goals check still reads ``ERROR goals 5 of 6 items passed``, because the
specification's bench goal (``bench_max_stripe_latency_cycles`` at the tile,
``bench_rows_per_kcycle`` at the top) has no figure without the bench, which
does not run on a trial.


Masks and DRC
-------------

``scripts/gds_layer_diff.py`` compared each trial's GDS with the released
one of its level. It holds the cells' own layouts and the placements of the
top cell to the release, and compares the top cell's shapes, vias included,
layer by layer. In every trial no base layer changed: wells, fins, gates,
active, the implants, LIG, LISD and V0 are the release's, as are all 30,981
placements of the tile and 147,312 of the top. The changed masks are metal
and via only. M1 changed in small pieces exactly where V1 did, which are the
vias' landing shapes on the cells' pins, and the top's M7 changed because a
rerouted net had used it.

.. list-table::
   :header-rows: 1

   * - Case
     - Masks that change
     - Shapes removed and added, um2
     - Changed windows
     - DRC draws
   * - Saturation condition
     - M1 to M6, V1 to V5
     - 0.32, 0.60
     - 4: c02r00 c02r01 c03r00 c03r01
     - default, seed 3
   * - Predicate select
     - M1 to M6, V1 to V5
     - 1.72, 1.94
     - 9: c02r02 c02r03 c03r00 c03r01 c03r02 c03r03 c03r04 c03r05 c03r06
     - default, seed 2, seed 4
   * - Predicate on two bits
     - M1 to M6, V1 to V5
     - 0.64, 1.24
     - 4: c00r09 c00r10 c01r09 c01r10
     - default
   * - Register added
     - M1 to M5, V1 to V4
     - 0.26, 0.66
     - 3: c02r10 c03r09 c03r10
     - default, seed 3
   * - Configuration decode
     - M1 to M6, V1 to V5
     - 0.18, 0.89
     - 3: c01r10 c01r11 c02r10
     - default
   * - Packet check
     - M1 to M7, V1 to V6
     - 3.05, 2.94
     - 6: c05r13 c06r12 c06r13 c06r14 c07r14 c08r14
     - seed 69
   * - Skip enables
     - M1 to M7, V1 to V6
     - 0.66, 5.55
     - 4: c05r12 c06r10 c06r11 c06r12
     - seed 69
   * - Credit count
     - M1 to M7, V1 to V6
     - 0.91, 1.08
     - 4: c34r14 c35r14 c36r14 c37r14
     - seed 40

The script lists every DRC window (the sign-off's grid of 10 um windows)
that a changed shape touches, and ``scripts/drc_changed_windows.py`` checks
that passing DRC runs of the trial drew each of them. The tile's default
draw, part of the trial's sign-off, takes 36 of 48 windows, and the top's
DRC ran only on chosen seeds. The seeds were taken from the release's draws,
whose windows were known from their clips (``runs/drc-windows.rst``). In
every case read, a seed drew the same windows on a trial as on the release:
the packet check's seed 69 placed from the trial's clips by
``scripts/drc_draw_preview.py`` gave exactly the release's 160 windows, and
every other seed drew the changed windows that the release's draw predicted.
Every changed window was drawn by a run that passed with no violation. The
top's draws took 4,194 to 4,559 s each, three at a time beside the other
runs, and the tile's 1,022 to 1,447 s.


Equivalence without the wiring
------------------------------

Each case was also judged on the released layout against its patched RTL,
that is with its wiring left out (``make spare-fault-<case>``, ``--only
equiv``). Equivalence failed in every case, on the registers that the change
reaches, as it should:

=====================  ================  =============================================
Case                   Verdict           Registers whose next state differs
=====================  ================  =============================================
Saturation condition   FAIL 4 of 5       16 of 3,674, ``u_pe7.alu_result_r4``
Predicate select       FAIL 4 of 5       16 of 3,674, ``u_pe5.data_r5``
Predicate on two bits  FAIL 4 of 5       1 of 3,674, ``u_pe1.use_r2``
Register added         FAIL 4 of 5       1 of 3,674, ``u_pe1.cond_r5``
Configuration decode   FAIL 4 of 5       265 of 3,674, ``enable_r1`` and the contexts
Packet check           FAIL 5 of 6       80 of 3,581, ``u_ackq.entry`` and others
Skip enables           FAIL 5 of 6       8 of 3,581, ``u_skip.demand``
Credit count           FAIL 4 of 6       69 of 3,581, ``u_ackq.count`` and others
=====================  ================  =============================================

A wiring that differed from its patch failed as well while the cases were
mapped: the saturation flop storing the inverted term, the packet check
without its second gate (44 registers), and the predicate on two bits with
its lane XOR2 on the true ``pass_cond_r1`` (``u_pe1.use_r2``).


The saturation case across the hierarchy
----------------------------------------

A tile change reaches all eight instances, so the saturation trial's tile
was given views of its own at SS, TT and FF (``flow/spf_stripe/views.tcl``)
and the top's hierarchy checks ran on release 2.0's top with them (``make
spare-trial-hier-saturation``). They gave the released figures::

   flat_vs_views: PASS 12 rows, largest difference -0.05 ps (func ff setup), limit 10 ps
   boundary_hold: PASS worst hold at ff over nine boundaries: func 14.0 ps, shift 13.3 ps
   boundary_hold: PASS worst hold at ss over nine boundaries: func 52.2 ps, shift 50.8 ps
   budgets_vs_flat: PASS setup ss worst flat 394.3 ps, at budget 96.9 ps; hold ff worst flat 14.0 ps, at budget 6.7 ps; hold ss worst flat 52.2 ps, at budget 8.3 ps
   clock_flat: PASS worst over ss, tt, ff: latency 412.2 ps (limit 595), block skew 68.6 ps (limit 100), tile pin spread 7.7 ps (limit 20), tile skew 16.1 ps (limit 60), tile insertion 221.8 ps (limit 250)
   twins_and_shares: PASS twins 225 of 225 on the same track, pins 457 of 457 at their place; SLVT tile 2.6%, top 2.7% (limit 32%); utilization tile 64.0%, top 52.7%; keep-out cells 0, nets 0

The change does not reach the tile's ports, and the rerouted ``gclk_r3``
leaf moved no figure of the tile's clock that these checks read.

Checks of the project's own scripts
-----------------------------------

Each new check was seen to fail once on a bad input:

=================================  ===============================================  ===================================================
Check                              Bad input                                        Result
=================================  ===============================================  ===================================================
patch of a trial (make)            a hunk whose context no longer matches           ``Hunk #1 FAILED at 84``, make error
lint of a patched copy             an added line without its semicolon              ``%Error: ... syntax error``, make error
wiring check (``eco_check``)       a NAND2 whose output net drives nothing          ``net eco_context_decode_low has 1 drivers and 0 loads``
masks (``gds_layer_diff.py``)      a trial with no change                           ``FAIL: no layer differs``
changed windows drawn              a window that no run drew (c03r00)               ``FAIL 1 changed windows not drawn``
spare map (``spare_map.py``)       a wiring that names ``spare_g99_nand2_l0``       ``FAIL trial bogus wires spare_g99_nand2_l0``
=================================  ===============================================  ===================================================

Summary
-------

=====================  =====  =======================  ===========  ==========  =======  ==========  =========
Case                   Level  Spares                   Setup at SS  Hold at FF  Windows  Sign-off    No wiring
=====================  =====  =======================  ===========  ==========  =======  ==========  =========
Saturation condition   tile   3 NAND2, NOR2, INV, DFF  56.6 ps      7.5 ps      4, pass  19 passed   fails
Predicate select       tile   NAND2, NOR2              210.2 ps     6.8 ps      9, pass  19 passed   fails
Predicate on two bits  tile   2 XOR2, OAI21            315.9 ps     20.6 ps     4, pass  19 passed   fails
Register added         tile   INV, DFF                 519.4 ps     18.5 ps     3, pass  19 passed   fails
Configuration decode   tile   NAND2, INV               107.2 ps     18.0 ps     3, pass  19 passed   fails
Packet check           top    OAI21                    84.0 ps      20.0 ps     6, pass  19 passed   fails
Skip enables           top    8 NAND2                  87.3 ps      25.8 ps     4, pass  19 passed   fails
Credit count           top    NOR2, 2 INV, AOI21       83.7 ps      17.5 ps     4, pass  19 passed   fails
=====================  =====  =======================  ===========  ==========  =======  ==========  =========

Slack is the worst of the changed paths on the trial, windows are those
that hold a changed shape with the result of their DRC, and the last column
is equivalence on the released layout against the patched RTL.

Not run
-------

* The benches and power and IR drop, on any trial, because its RTL is not
  the product's (see above); and the specification's bench goal.
* Device LVS: the kit has no deck, and the sign-off traced the GDS's metal
  and vias to the cells' pins.
* The top's hierarchy checks for the other tile cases. Only the saturation
  case wrote new tile views; the other tile trials are judged at the tile.
* The trials' timing at 904 ps, as for release 2.0.
* Three-stage changes, and a BUFx2 driving many loads, in
  ``make spare-detour-timing``; the spare flop was timed only within its
  trials.
* The same mappings in other elements. Each tile case was tried in one
  element, chosen for the nearest group and the fewest pins to move, and the
  record says which elements would need more pins.

