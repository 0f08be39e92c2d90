Spare cells at 813 ps
=====================

The grade's candidate layouts were built from the flow of commit b8c9ee1,
which places the spare groups by change case. This record times the spare
detour and the endpoints of each case at 813 ps on those layouts, checks the
placed groups against each case's reach, and counts the spares. Every case
still fits in metal. The saturation flag keeps 50.0 ps, so its reach stays at
10 um, and the skip enables keep the thinnest margin at their reach, 8.1 ps
with an LVT spare at 40 um. The tile's 18 groups are 1.9% of its other cells,
inside the guide of 1% to 2%, and the top's 24 groups are 2.3%, above it.

Inputs
------

=====  ============================================  ===========
Level  Files                                         DEF SHA-256
=====  ============================================  ===========
Tile   ``3_place.def``, ``6_final.{def,v,spef}``     0d94ab57…
Top    ``3_place.def``, ``6_final.{def,v,spef}``     97e6d9dd…
=====  ============================================  ===========

The top was timed with the tile's SS Liberty view written with those layouts.
A clone of commit b8c9ee1 ran every step, with ``BUILD_DIR`` set to a folder
of its own that linked ``spf_stripe`` and ``spf_fabric`` to the layouts and
held a real ``spares`` folder for the results.

Commands
--------

::

   make BUILD_DIR=$B -o $B/spf_stripe/6_final.v -o $B/spf_fabric/6_final.v \
     spare-detour-timing spare-endpoint-slack
   CHECK_BLOCK=spf_stripe CHECK_DEF=$B/spf_stripe/3_place.def $OPENROAD scripts/check_floorplan.tcl
   $fabric_env CHECK_BLOCK=spf_fabric CHECK_DEF=$B/spf_fabric/3_place.def $OPENROAD scripts/check_floorplan.tcl
   python3 scripts/spare_map.py $B/spf_stripe/6_final.def $B/handoff/spf_stripe_spares.csv
   python3 scripts/spare_map.py $B/spf_fabric/6_final.def $B/handoff/spf_fabric_spares.csv

Without ``-o``, ``make -n`` showed that the spare targets would have rebuilt
both levels from synthesis on, because the fresh clone's sources are newer
than the linked netlists. With it, ``make -n`` listed only the timing. The
floorplan checks were run by hand with the commands of
``stripe-check-floorplan`` and ``fabric-check-floorplan`` and with make's
exported settings (``TECH_LEF``, ``SC_LEFS``, the Liberty lists), because the
targets write their log into the layout folder. The spare timing took 54 s.

Detour
------

The detour delays are the same as at 904 ps, since the path has no register
and the period only sets the share::

   wire 0 um per net, gate l : arrival 52.9 ps, without spare 37.1 ps, added 15.9 ps
   wire 5 um per net, gate sl: arrival 58.3 ps, without spare 37.1 ps, added 21.2 ps
   wire 10 um per net, gate l : arrival 75.7 ps, without spare 37.1 ps, added 38.6 ps
   wire 20 um per net, gate sl: arrival 89.3 ps, without spare 37.1 ps, added 52.2 ps
   wire 40 um per net, gate l : arrival 148.3 ps, without spare 37.1 ps, added 111.3 ps
   wire 50 um per net, gate sl: arrival 155.8 ps, without spare 37.1 ps, added 118.7 ps

=========  =========  ==========  ===============
Wire       LVT spare  SLVT spare  Share of 813 ps
=========  =========  ==========  ===============
none       15.9 ps    11.6 ps     2.0%, 1.4%
2 x 5 um   27.0 ps    21.2 ps     3.3%, 2.6%
2 x 10 um  38.6 ps    31.5 ps     4.7%, 3.9%
2 x 20 um  62.1 ps    52.2 ps     7.6%, 6.4%
2 x 40 um  111.3 ps   95.8 ps     13.7%, 11.8%
2 x 50 um  137.0 ps   118.7 ps    16.9%, 14.6%
=========  =========  ==========  ===============

Endpoint slack
--------------

``make spare-endpoint-slack`` times each level at SS with the router's
parasitics, the interface constraints (27 ps setup uncertainty, 5% derates)
and an 813 ps clock::

   tile: worst slack max 47.9
   case opcode_decode        32 endpoints, worst slack 568.3 ps
   case saturation_flag       8 endpoints, worst slack 50.0 ps
   case saturated_result    128 endpoints, worst slack 472.2 ps
   case predicate_select    136 endpoints, worst slack 214.3 ps
   case enable_decode         1 endpoints, worst slack 343.1 ps
   endpoints under  52.2 ps:     3 of 7600
   endpoints under  62.1 ps:    18 of 7600
   endpoints under 111.3 ps:   174 of 7600
   top: worst slack max 81.7
   case parser_check          3 endpoints, worst slack 194.5 ps
   case skip_enable          16 endpoints, worst slack 119.4 ps
   case drain_credit          3 endpoints, worst slack 83.5 ps
   endpoints under  95.8 ps:    20 of 9586
   endpoints under 111.3 ps:   104 of 9586
   register data inputs under 111.3 ps:    94 of 3440

The reach that fits is the longest timed wire whose detour is less than the
case's slack. The margin is the slack less the detour at the case's reach. The
placed distance is the floorplan check's, and the last column bounds the
margin at that distance by the detour of the next longer wire timed.

================  =====  ==========  =====  ============  ==========  ==============
Case              Slack  Fits, LVT   Reach  Margin, LVT   Placed      Margin placed,
                         and SLVT           and SLVT                  LVT
================  =====  ==========  =====  ============  ==========  ==============
Opcode decode     568.3  50+, 50+    20 um  506.2, 516.1  cover       506.2 or more
Saturation flag   50.0   10, 10 um   10 um  11.4, 18.5    3.5 um      23.0 or more
Saturated result  472.2  50+, 50+    20 um  410.1, 420.0  cover       410.1 or more
Predicate select  214.3  50+, 50+    20 um  152.2, 162.1  cover       152.2 or more
Enable decode     343.1  50+, 50+    20 um  281.0, 290.9  cover       281.0 or more
Packet check      194.5  50+, 50+    40 um  83.2, 98.7    15.3 um     132.4 or more
Skip enables      119.4  40, 50 um   40 um  8.1, 23.6     16.0 um     57.3 or more
Credit count      83.5   20, 20 um   10 um  44.9, 52.0    2.6 um      56.5 or more
================  =====  ==========  =====  ============  ==========  ==============

Slack and margins are in ps, and 50+ means that the 2 x 50 um wire still
fits. "Cover" means the tile's general cover, 18.7 um at worst. No case has
less than 21.2 ps, the SLVT detour at 2 x 5 um, so every case still fits in
metal. The skip enables would fit 50 um with an SLVT spare by only 0.7 ps.
The credit count could take 20 um now, and the flow's 10 um are kept.

The endpoints under the general covers' detours were listed by register with a
one-off session of the same setup (the counts agree with the target's). The
tile's 18 under 62.1 ps are all into R3: ``alu_result_r3`` 13 (47.9 ps),
``alu_negative_r3`` 2 (49.6 ps), ``alu_overflow_r3`` 3 (50.0 ps). The top's
104 under 111.3 ps:

==================================  =========  ===========
Endpoints                           Count      Worst slack
==================================  =========  ===========
``u_drain.u_output_gate`` enable    1          81.7 ps
``u_drain.count``                   2          83.5 ps
``u_ackq.entry``                    37         85.0 ps
``u_inbuf.reserved``                1          91.0 ps
``u_feeder.credits``                1          91.1 ps
``u_drain`` ``out_ack``,            4          94.7 ps
``m_axis_tlast``, ``head``
``u_loader.mask_q``                 4          99.2 ps
``u_skip.slot_mask``                48         101.7 ps
``u_inbuf`` ``stored``,             2          104.5 ps
``tready_q``
``u_reset_sync.stage1`` scan input  1          108.6 ps
``u_outbuf.stored``                 1          109.2 ps
``u_parser.packet_beats``           2          110.7 ps
==================================  =========  ===========

Groups and counts
-----------------

::

   spare_map: 288 spares placed in 18 groups, where a whole group holds 16 cells
   spare_map: 384 spares placed in 24 groups, where a whole group holds 16 cells

The other placed cells were counted in the final DEFs as every component but
taps, end caps, fill and decap cells, the tiles and memories, and the spares
with their tie cells. The same count gives release 1.2's 14,287 and 15,743.

=====================  ===============  ===============
Figure                 Tile             Top
=====================  ===============  ===============
Groups                 18               24
Spares, tie cells      270, 18          360, 24
Other placed cells     14,438           15,622
Spares, share          1.87%            2.30%
Spares and ties        1.99%            2.46%
Release 1.2            16 groups, 1.7%  22 groups, 2.1%
=====================  ===============  ===============

In the tile, seven of the sixteen lane-band groups moved beside the flags of
the eight lanes, and the cover added two at the east edge (``spare_g16`` and
``spare_g17``). The flags of lanes 0 and 1 stand 3.8 um apart and share
``spare_g03``.

Floorplan check
---------------

Both placed DEFs pass every item, the spare lines being::

   tile: 18 spare groups, at least 16 wanted
   tile: 13595 cells within 20.0 um of a whole group, worst 18.711 um from input57 to the farthest member of spare_g14
   tile: case saturation_flag: 8 registers within 3.456 um of 1 whole groups, reach 10.0 um
   top:  24 spare groups, at least 20 wanted
   top:  13534 cells within 40.0 um of a whole group, worst 38.583 um from hold3700 to the farthest member of spare_g09, 364 cells in the tile row left out
   top:  case parser_check: 3 registers within 15.255 um of 1 whole groups, reach 40.0 um
   top:  case skip_enable: 16 registers within 15.957 um of 2 whole groups, reach 40.0 um
   top:  case drain_credit: 3 registers within 2.619 um of 1 whole groups, reach 10.0 um
   top:  384 spares clear of the tile row, 6 memories with a 1.08 um halo and 3 placement blockages

The placement logs of these layouts read 19.4 um and 4.2 um in the tile and
39.4, 16.1, 17.2 and 3.6 um at the top. They measure to the corners of the box
around a group's members, so they lie about 1 um above the check.

What was not checked
--------------------

* The check's failure on a bad input was not run again here. It is taken
  from the commit that added the case reach to the check (8ba723f), where the
  tile placed without the case seeds failed with lanes 0 and 4 at 13.6 and
  13.3 um against 10 um.
* Only the NAND2 detour was timed. The skip enables may use NOR2 spares, and
  the credit count an AOI21, whose detours were not timed, and the skip
  enables have 8.1 ps to spend at 40 um.
* The saturation groups hold one change each. If the change is made in lanes
  0 and 1 at once, one of them takes the next group, whose centre stands
  12.2 um (lane 1) or 13.5 um (lane 0) from the flag by cell origins, beyond
  the 10 um reach. Wires between 10 and 20 um were not timed.
* The tile's ``alu_result_r3`` registers stand up to about 13.2 um from the
  farthest member of their nearest group, and the top's ``u_ackq.entry``
  registers up to about 30.6 um, ``u_inbuf.reserved`` 28.6 um and
  ``u_feeder.credits`` 25.4 um. These distances come from a one-off reading of
  the cell origins in the placed DEF and the spare map, which is not kept as a
  check. It reads within 0.5 um of the floorplan check on the three case
  registers that both measure. No case covers these registers, and no wire
  between 20 and 40 um was timed, so whether a change there fits is open.
* No sign-off run was made on these layouts here.
