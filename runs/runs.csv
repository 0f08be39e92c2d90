run,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
first-synthesis-c4,0d5d158,spf_stripe,synthesis,,,,,,1913,12054,CONTEXTS 4 (flow synthesis before CONTEXTS was set)
first-synthesis-c6,0d5d158,spf_stripe,synthesis,,,,,,2084,12470,CONTEXTS 6
stripe-place-1,7540745,spf_stripe,placement,17.9,0,-36.9,,,2472,13835,ideal clock; hold repaired after the tree
stripe-place-2,dfc1b49-dirty,spf_stripe,placement,11.2,0,-37.0,,,2473,13888,lane anchors; ideal clock; 79% of lane registers in band (36% before)
stripe-cts-1,dfc1b49-dirty,spf_stripe,cts,5.2,0,6.1,,,2756,16687,func mode; SS insertion 216-234 ps; 2510 hold buffers
stripe-route-1,dfc1b49-dirty,spf_stripe,route,8.6,0,5.5,0,0,2774,16893,func mode on extracted wires; no global route overflow
stripe-final-1,dfc1b49-dirty,spf_stripe,final,8.6,0,5.5,0,0,2774,16893,filled; clock_report SS 201.7-222.2 ps skew 20.5 ps
stripe-signoff-1,dfc1b49-dirty,spf_stripe,signoff,9.5,,5.3,,0,2774,16893,SIGNOFF FAIL: gatesim equiv rtl structure record; IR 0.498% of 0.5%
stripe-signoff-2,2957aa0-dirty,spf_stripe,signoff,9.5,,5.3,,0,2774,16893,SIGNOFF OPEN: 26 passed; open gatesim (all runs end at 0 s) and record
fabric-cts-1,e9abcef-dirty,spf_fabric,cts,93.1,0,6.7,,,2492,16204,tile views of stripe-final-1; H-tree to tiles plus 2 delay buffers; 2119 hold buffers; area without tiles and memories
fabric-route-1,e9abcef-dirty,spf_fabric,route,137.8,0,8.1,0,30,2642,18265,extracted; all 30 violations VDD-VSS spacing on the M8 and M9 mesh
fabric-final-1,e9abcef-dirty,spf_fabric,final,137.4,0,8.2,0,0,2642,18265,mesh straps 1 um apart; IR 16.1% VDD and 23.0% VSS in a partial sign-off
fabric-final-2,e9abcef-dirty,spf_fabric,final,129.0,0,8.4,0,0,2634,18127,dense M5 to M9 and memory grid; clock report SS top sinks -17.0 ps from target; block skew 40.1 ps
stripe-signoff-3,39b99da,spf_stripe,signoff,9.5,,5.3,0,0,2774,16893,SIGNOFF PASS: 28 passed
scan-shift-final,65298e7,both,final,,,,,,,,scan shift PASS on both routed netlists: chains 460/454 (tile) and 4127/4074 (top)
fabric-signoff-1,e9abcef-dirty,spf_fabric,signoff,138.7,,8.5,0,0,2634,18127,SIGNOFF FAIL: design equiv rtl crossings ir drc lvs levels record; drc and lvs from a GDS merge that broke the tile's vias
fabric-signoff-2,39b99da-dirty,spf_fabric,signoff,138.7,,8.5,0,0,2634,18127,SIGNOFF OPEN: 26 passed; open design ir levels; tile counted without power (tile run restarted)
fabric-signoff-4,5ba3b57-dirty,spf_fabric,signoff,138.7,,8.5,0,0,2634,18127,SIGNOFF OPEN: 28 passed; open ir (VDD 2.77% VSS 3.20% of 2.5%); run 3 stopped for a stale pending row
fabric-place-1,483b48e,spf_fabric,placement,-3.3,-4.9,-17.8,0,,1992,11100,provisional tile views from the placed tile; trial global route without overflow
make-signoff-1,f30af2e,spf_stripe,sign-off,9.5,0,5.3,0,0,2774.4,16893,clean checkout; SIGNOFF PASS
make-signoff-1,f30af2e,spf_fabric,sign-off,138.7,0,8.5,0,0,2634.2,18127,clean checkout; SIGNOFF OPEN (IR 2.77% VDD 3.20% VSS); hierarchy flat_vs_views failed
fabric-ir-a,f30af2e,spf_fabric,sign-off ir,,,,,,,,"bump array alternating every 50 um along rows 100 um apart, old floorplan: IR 2.79% VDD 2.96% VSS"
fabric-ir-b,f75b8c8,spf_fabric,sign-off ir,,,,0,0,,,"memories on the bump rows, old memory straps: IR 2.08% VDD 2.30% VSS"
fabric-ir-c,f75b8c8,spf_fabric,final,57.7,0,8.1,0,0,2664,18422,"and denser memory straps: IR 1.88% VDD 2.05% VSS (partial sign-off, tile power counted)"
make-signoff-2,3a8c9d8,spf_stripe,sign-off,9.5,0,5.3,0,0,2774.4,16893,clean checkout; SIGNOFF PASS
make-signoff-2,3a8c9d8,spf_fabric,sign-off,56.6,0,7.8,0,0,2663.6,18408,clean checkout; SIGNOFF FAIL on record alone (runs/signoff.csv held the old floorplan's setup and wire); IR 1.88% VDD 2.05% VSS
make-signoff-3,0f9bcef,spf_stripe,sign-off,9.5,0,5.3,0,0,2774.4,16893,clean checkout; SIGNOFF PASS: 27 passed; IR 0.498%
make-signoff-3,0f9bcef,spf_fabric,sign-off,56.6,0,7.8,0,0,2663.6,18408,clean checkout; SIGNOFF PASS: 29 passed; IR 1.88% VDD 2.05% VSS; 11 of 11 steps passed
hier-flat-timing-1,39b99da,both,flat timing,,,,,,,,"views against flat: through tile ports within 0.1 ps; whole-design worst at SS inside a tile (17.3 against 129.3 ps setup), missed as then defined"
hier-flat-timing-2,f30af2e-dirty,both,flat timing,,,,,,,,"same paths in both analyses: 12 of 12 cases within 10 ps, largest 0.05 ps"
fabric-from-views,16cbf9a,spf_fabric,final,,,,,,,,"top built from the tile's LEF, Liberty and GDS alone: 6_final.def identical to the normal build's"
release-1.0,c9b77bc,spf_stripe,release,9.5,0,5.3,0,0,2774.4,16893,signoff run --release: SIGNOFF PASS (28 passed; lock passed)
release-1.0,c9b77bc,spf_fabric,release,56.6,0,7.8,0,0,2663.6,18408,signoff run --release: SIGNOFF PASS (30 passed; lock passed); make handoff from a clean checkout wrote 19 files
ci-1,01cc1f3,both,ci,,,,,,,,".ci/run on a clean clone with an empty home: 8 passed, 0 open, 0 failed in 7 min 20 s"
stripe-hold-a,d78be68-dirty,spf_stripe,final,34.3,0,6.4,0,,2598.1,15538,"flow figures: modes in repair, hold budget split, chains along the clock nets; 1,793 hold cells"
stripe-hold-b,d78be68-dirty,spf_stripe,final,28.8,0,4.6,0,,,14609,"partial sign-off: delay cells for hold; 856 hold cells, 7.778 mW, drop 0.467% VDD"
stripe-hold-c,513beff,spf_stripe,signoff,28.2,0,3.5,0,0,2523.3,14269,"repair only ends that miss; 524 hold cells, 7.760 mW, drop 0.467% VDD; whole sign-off SIGNOFF PASS (28 passed)"
fabric-memclk-b,513beff-dirty,spf_fabric,clock tree,,,,,,,,"gates two levels above the leaf, ICGx1: memories 100 ps after the registers at SS, 2,801 hold cells added; dropped"
fabric-memclk-c,513beff-dirty,spf_fabric,final,115.3,0,8.8,0,,,17948,"flow figures: ICGx4 gates three levels up; 1,649 hold cells, 925 of them padding at global route"
fabric-memclk-d,513beff-dirty,spf_fabric,final,127.7,0,7.2,0,,,16836,"flow figures: delay ahead of the drain's output gate; 1,701 hold cells"
fabric-memclk-e,513beff-dirty,spf_fabric,final,110.6,0,-4.9,0,,,15525,"partial sign-off: repair only ends that miss; 546 hold cells; hold -4.9 ps at FF on s_axis_tvalid"
fabric-memclk-f,4e63c2b,spf_fabric,final,110.6,0,4.6,0,,2459.5,15905,"partial sign-off with --record: ECO under 12 ps; 926 hold cells, 110.62 mW, drop 1.670% VDD and 1.823% VSS"
make-signoff-4,7f73363,both,signoff,,,,,,,,"make signoff on a clean clone: 11 passed, 0 open, 1 failed (hierarchy: the budget check held the old hold budgets); SIGNOFF PASS at both levels"
make-signoff-5,bdd1d80,spf_stripe,signoff,28.2,0,3.5,0,0,2523.3,14269,"make signoff on a clean clone: 12 passed, 0 open, 0 failed in 41 min 30 s; SIGNOFF PASS (28 passed)"
make-signoff-5,bdd1d80,spf_fabric,signoff,110.6,0,4.6,0,0,2459.5,15891,"SIGNOFF PASS (30 passed); 110.62 mW, drop 1.670% VDD and 1.823% VSS"
drc-windows-1.0,d08db31,both,drc,,,,,0,,,"default draws and seeds 1-3 (tile), 1-4 (top) on the release 1.0 layouts: tile 48 of 48 windows, top 395 of 800; no violation"
drc-windows-1.1,bdd1d80,both,drc,,,,,0,,,"default draws of make-signoff-5 and seeds 1-3 (tile), 1-4 (top): tile 48 of 48 windows, top 395 of 800 (49.8%); no violation"
ci-2,4e3bdbd,both,ci,,,,,,,,".ci/run on a clean clone with an empty home: 8 passed, 0 open, 0 failed in 9 min 44 s"
release-1.1,50fe192,spf_stripe,release,28.2,0,3.5,0,0,2523.3,14269,signoff run --release: SIGNOFF PASS (28 passed; lock passed)
release-1.1,50fe192,spf_fabric,release,110.6,0,4.6,0,0,2459.5,15891,signoff run --release: SIGNOFF PASS (30 passed; lock passed); make handoff from a clean checkout wrote 19 files
stripe-spares-a,57f6f61-dirty,spf_stripe,final,20.9,0,3.4,0,0,,14462,"spares inserted before legalization: 716 hold cells, 192 of them at output ports (flow's own timing)"
stripe-spares-b,57f6f61,spf_stripe,final,4.6,0,3.2,0,0,2546.6,14287,"spares in free sites after legalization, kept: 554 hold cells (flow's own timing)"
stripe-spares-c,57f6f61-dirty,spf_stripe,final,27.6,0,3.3,0,0,,,"spares fixed before timing-driven placement: 17 groups, 743 hold cells (flow's own timing)"
fabric-spares,d406b40,spf_fabric,final,118.8,0,12.2,0,0,,15743,"22 spare groups and scan restitch along the clock nets: 549 hold cells, 41 at scan inputs (flow's own timing)"
make-signoff-6,e63a417,spf_stripe,signoff,6.1,0,5.3,0,0,2546.6,14287,"make signoff on a clean clone: 10 passed, 0 open, 3 failed in 33 min 25 s (record not renewed; clock report stopped on spare flops)"
make-signoff-6,e63a417,spf_fabric,signoff,123.8,0,11.0,0,0,2519.9,15743,"record and levels failed; then SIGNOFF PASS with --record at both levels; 110.60 mW, drop 1.678% VDD and 1.812% VSS"
make-signoff-7,821fd19,spf_stripe,signoff,6.1,0,5.3,0,0,2546.6,14287,"make signoff on a clean clone: 13 passed, 0 open, 0 failed in 36 min 35 s; SIGNOFF PASS (28 passed)"
make-signoff-7,821fd19,spf_fabric,signoff,123.8,0,11.0,0,0,2519.9,15743,"SIGNOFF PASS (30 passed); 110.60 mW, drop 1.678% VDD and 1.812% VSS"
ci-3,ffb6b4e,both,ci,,,,,,,,".ci/run on a clean clone with an empty home: 8 passed, 0 open, 0 failed in 9 min 32 s"
release-1.2,ffb6b4e,spf_stripe,release,6.1,0,5.3,0,0,2546.6,14287,signoff run --release: SIGNOFF PASS (28 passed; lock passed)
release-1.2,ffb6b4e,spf_fabric,release,123.8,0,11.0,0,0,2519.9,15743,signoff run --release: SIGNOFF PASS (30 passed; lock passed); make handoff from a clean checkout wrote 21 files
drc-windows-1.2,ffb6b4e,both,drc,,,,,0,,,"default draws and seeds 1-4 (tile), 1-28 and 101-110 (top) on the release 1.2 layouts: tile 48 of 48 windows, top 770 of 800 (96.3%); no violation"
grade-813-baseline,0e3dffb,spf_stripe,timing,-84.9,-14318.5,5.3,,,,14287,"release 1.2's tile at 813 ps, signoff --only slack: 416 setup endpoints fail at SS (north 15, adders 139, west 247, multiplier 7, scan 8); hold met"
grade-813-baseline,0e3dffb,spf_fabric,timing,32.8,0,11.0,,,,15743,"release 1.2's top at 813 ps on the tile's views, signoff --only slack: setup and hold met; min_period -68.7 ps at the tiles' clk (tile view 881.7 ps); check-hier budgets_vs_flat FAIL"
spare-reach-813,b8c9ee1,both,spares,,,,,,,,"layouts 0d94ab57 (tile) and 97e6d9dd (top) at 813 ps, SS: every change case fits in metal; saturation flag 50.0 ps at 10 um (11.4 ps left, LVT), skip enables 119.4 ps at 40 um (8.1 ps left); 104 top endpoints under 111.3 ps; 18 and 24 groups, 1.9% and 2.3% of other cells; floorplan check passed on both"
grade-813-closure,b8c9ee1,spf_stripe,signoff,50.3,0,5.0,,0,2596,14438,"attempt 1 at 813 ps: budgets 300/440/450 ps and synthesis and repair at 813 ps; signoff --record PASS; SLVT 2.4%; hold cells 530; 8.40 mW; drop 0.475%"
grade-813-closure,b8c9ee1,spf_fabric,signoff,79.0,0,3.0,,0,2505,15622,"attempt 1 at 813 ps on the tile's new views; signoff --record PASS; SLVT 2.5%; hold cells 596; 119.06 mW; drop 1.965% (VSS); check-hier PASS"
make-signoff-8,31598d9,spf_stripe,signoff,50.3,0,5.0,0,0,2596.3,14438,"make signoff on a clean clone at 813 ps: 13 passed, 0 open, 0 failed in 37 min 21 s; SIGNOFF PASS (28 passed); 8.40 mW, drop 0.475% VDD and 0.435% VSS"
make-signoff-8,31598d9,spf_fabric,signoff,79.0,0,3.0,0,0,2505.2,15622,"SIGNOFF PASS (30 passed); 119.06 mW, drop 1.795% VDD and 1.965% VSS"
release-2.0,c6cf2f6,both,release,,,,,0,,,"signoff --release: SIGNOFF PASS at both levels (tile 28, top 30, lock included); make handoff on a clean clone: 21 files and the manifest, LEFs and pin files byte for byte release 1.2's"
make-signoff-9,b427cf3,spf_stripe,signoff,50.3,0,5.0,0,0,2596.3,14438,"make signoff on the replaced machine, build/ empty: 13 passed, 0 open, 0 failed in 64 min; DEF 0d94ab57 as released; SIGNOFF PASS (28 passed)"
make-signoff-9,b427cf3,spf_fabric,signoff,79.0,0,3.0,0,0,2505.2,15622,"DEF 97e6d9dd as released; SIGNOFF PASS (30 passed); 119.06 mW, drop 1.795% VDD and 1.965% VSS"
drc-windows-2.0,b427cf3,spf_stripe,drc,,,,,0,,,"default and seeds 1-4 on make-signoff-9's layout (DEF 0d94ab57): 48 of 48 windows, every draw passing"
drc-windows-2.0,b427cf3,spf_fabric,drc,,,,,0,,,"default and 20 seeds chosen from their clips (DEF 97e6d9dd): 743 of 800 windows (93.0% of the die), every draw passing; 57 left, 42 over the tile row"
spare-trials,88b59a1,spf_stripe,eco,50.3,0,5.0,,0,2596.3,14438,"five change cases in metal on release 2.0's tile (DEF 0d94ab57): every trial's sign-off 19 passed, 0 cells added/removed/moved/resized, changed paths setup >= 56.6 ps at SS, hold >= 6.8 ps at FF; equivalence fails with the wiring left out; saturation views: hierarchy checks at release figures"
spare-trials,88b59a1,spf_fabric,eco,79.0,0,3.0,,0,2505.2,15622,"three change cases in metal on release 2.0's top (DEF 97e6d9dd): every trial's sign-off 19 passed, DRC of the changed windows by seeds 69 and 40 clean; skip enables 119.4 -> 87.3 ps, packet check 85.0 -> 84.0 ps, credit count 83.5 -> 83.7 ps"
drc-windows-2.0,88b59a1,spf_fabric,drc,,,,,0,,,"seven more draws chosen from their clips (36 66 11 79 63 56 7) on make-signoff-9's layout: 778 of 800 windows (97.3% of the die), every draw passing; 22 left, 19 over the tile row"
readings-2.0,856e1d3,spf_fabric,analysis,81.4,,28.7,,,,,"layouts of make-signoff-9 (DEF 0d94ab57 and 97e6d9dd): scan chains of the routed netlists traced and shifted (tile 7 x 460 and 454, top 7 x 4128 and 4067 inverting); paths from m_axis_tready at SS setup 81.4 ps (gate enable), hold 52.8 ps at SS and 28.7 ps at FF (advance); channels hold 380 cells, 363 of them logic (fabric-channel-cells fails, 21ce0b8)"
spare-detour-813,856e1d3,both,spares,,,,,,,,"make spare-detour-timing with the shapes of de4d08c: every spare kind, two stages and a shared net, late SS and early FF, 0 to 50 um; NAND2 input A 62.1 ps and input B 66.9 ps at 2 x 20 um, NOR2 135.4 ps and two stages 119.5 to 138.3 ps at 2 x 40 um"
fabric-rtl-figures,58e4b4d,spf_fabric,rtl,,,,,,,,"scratch testbench on the top RTL: row latency 50 cycles, credit loop 52, LOAD wait 48, reset edges 3rd and 7th"
bench-sim-2.0,81c524d,both,simulation,,,,,,,,"make bench-sim with the kit's models: tile 12 of 12 pass, top 0 of 12 (the kit's fakeram_256x64 model ORs each write into the stored word); a replace-on-write scratch model passes 12 of 12"
ci-4,57e169d,both,ci,,,,,,,,".ci/run on a clean clone with an empty home: 9 passed, 0 open, 0 failed in 25 min 48 s, beside four DRC draws"
mutant-proofs-2,890ed5f,spf_fabric,formal,,,,,,,,"make check-mutant-proofs: 91, 102, 97 and 98 proved, four controls failing at steps 7, 6, 27 and 72, in 24 min 59 s; with M97_PATCH and M98_PATCH set to non-equivalent patches both proofs undecided and the target failing (6 passed, 2 failed)"
drc-windows-2.0,8a70551,spf_fabric,drc,,,,,0,,,"twelve more draws chosen from their clips (35 10 69 19 47 32 106 15 91 82 41 88; 23 more seeds screened, seed 88 alone drawing window c37 r08) on make-signoff-9's layout: 800 of 800 windows, every draw passing"
ci-5,4b71b19,both,ci,,,,,,,,".ci/run on a clean clone with an empty home: 9 passed, 0 open, 0 failed in 9 min 14 s"
folded-floorplan,45bcd54,spf_fabric_folded,floorplan,,,,,,78228.1,,"outline 268.272 x 291.6 um at 52.0%, south row MY shifted -0.006 um; make folded-turn-trial: turn 85.5 ps at SS with BUFx8 beside tile 3 on M4-M7 (262.8 ps unrepeated, 103.4 ps unbounded layers); make drop-estimate 1.50% VDD, 1.64% VSS (one-row top 1.593/1.655% against its signed-off 1.795/1.965%)"
folded-signoff-1,45bcd54,spf_fabric_folded,signoff,70.3,0,5.4,,0,2387.1,15259,"first folded layout: every check passed but record (no row yet); hierarchy: boundary 8 hold at budget -1.6 ps FF, -15.9 ps SS; turn 85.0 ps, tile 4 2.2 ps after tile 3 at SS"
folded-closure-2,ad4d5e0-dirty,spf_fabric_folded,route,58.4,0,12.4,,,,,"repair after tile 7 at 28 ps hold uncertainty; turn's worst bit 92.4 ps against a budget of 87.9 ps (tile 4 1.9 ps after tile 3); sign-off and hierarchy stopped"
folded-signoff-2,a985a2c,spf_fabric_folded,signoff,36.7,0,4.6,,0,2395.3,15459,"release layout: SIGNOFF PASS 29 checks, record written; south row 17.3 ps after the north row at SS, turn 92.1 ps against 103.3 ps; hierarchy 5 of 5 (spread 18.8 ps, boundary 8 hold at budget 24.5/30.9 ps); drop 1.706/1.866%"
make-signoff-10,a3d213f,all,signoff,36.7,0,4.6,,0,,,"make signoff on a clean clone with an empty build: 21 passed, 0 open, 0 failed in 9,997 s beside other runs; tile and one-row top DEFs, netlists, Liberty and SPEF byte for byte release 2.0's, GDS the same but for dates; folded top as folded-signoff-2"
release-2.1,a3d213f,all,release,,,,,0,,,"signoff run --release: SIGNOFF PASS at the tile (722 s), one-row top (2,303 s) and folded top (2,493 s); make handoff exit 0 with the folded folder, names check 8 of 8"
drc-windows-2.1,a3d213f,spf_fabric_folded,drc,,,,,0,,,"default draw and seeds 1 3 17 31 on the release layout: 421 of 810 windows (52.7%), every draw passing; four draws stopped, 389 windows not drawn"
ci-7,ab138f4,all,ci,,,,,,,,".ci/run on a clean clone with an empty home, beside DRC draws: 11 passed, 0 open, 1 failed in 613 s; stripe-function failed as the sign-off's mutant runner hit Text file busy starting a bench script; folded-design, folded-floorplan, folded-early passed"
ack-queue-2.2,da0e373,spf_fabric,rtl,,,,,,,18174,"rows and SELECTs alternating: 130 cycles for 80 beats (382 on release 2.1); row issue to drain read 43 cycles, at most 43 acknowledges waiting; queue proved equal to a plain 48-entry queue, control fails"
port-figures-2.2,da0e373,spf_fabric,rtl,,,,,,,,"scratch testbenches: reset edges, 67 beats with the parser stopped, row latency 50, credit loop 52, STORE 33+10, LOAD next packet at x+77 or r+124"
closure-2.2,dc59730,spf_fabric_folded,signoff,77.9,0,4.9,,,3888.1,24893,"6th folded layout: memory gates tapped by arrival, s_axis hold repair; block skew 67.6 ps; one-row top +56.2/+11.4 ps, block skew 85.4 ps"
make-signoff-11,d0e873d,all,signoff,56.2,0,4.9,,0,,,"make signoff on a clean clone with an empty build: 22 passed, 0 open, 0 failed in 3,577 s; make handoff exit 0; tile byte for byte release 2.0's"
release-2.2,d0e873d,all,release,,,,,0,,,"signoff run --release on the make-signoff-11 build: SIGNOFF PASS at the tile (27 checks), one-row top (29) and folded top (29)"
ci-8,d23466f,all,ci,,,,,,,,".ci/run on a clean clone with an empty home: 13 passed, 0 open, 0 failed in 583 s"
closure-2.3,00aeeff,spf_fabric,signoff,49.6,0,3.4,,,,24589,"trial T6: plain channels, hold repaired on extracted routes with input budgets 15 ps earlier; 488 hold cells, block skew 48.9 ps; sign-off slack, clocks, electrical only"
closure-2.3,00aeeff,spf_fabric_folded,signoff,38.8,0,1.5,,,,23552,"trial F7: memory gates 100 ps ahead; 617 hold cells, block skew 95.1 ps; sign-off slack, clocks, electrical only"
make-signoff-12,277c8f1,all,signoff,38.8,0,1.5,,0,,,"make signoff on a clean clone with an empty build: 23 passed, 0 open, 2 failed (both tops' record check against release 2.2's figures) in 3,396 s; make handoff exit 0"
record-2.3,277c8f1,spf_fabric;spf_fabric_folded,signoff,,,,,0,,,"signoff run --record on the make-signoff-12 build: both tops SIGNOFF PASS (28 checks), figures written to runs/signoff.csv (commit fe89de2)"
release-2.3,fe89de2,all,release,,,,,0,,,"signoff run --release on the make-signoff-12 build: SIGNOFF PASS at the tile (27 checks), one-row top (29) and folded top (29)"
drc-windows-2.3,fe89de2,spf_fabric;spf_fabric_folded,drc,,,,,0,,,"further DRC draws on the make-signoff-12 layouts: one-row 800 of 800 windows in 42 draws, folded 440 of 810 in 7, no violation"
ci-9,fe89de2,all,ci,,,,,,,,".ci/run on a clean clone with an empty home: 13 passed, 0 open, 0 failed in 809 s"
