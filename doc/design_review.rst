===========================
Stanchion-SPF design review
===========================

The plan of Stanchion-SPF was reviewed before any design work. Concrete cases
were worked through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards), and only faults that a failing case could
show were kept. Findings DR-01 to DR-12 come from that review. A second reading
of the plan found DR-13 to DR-17. Every case below held for the plan as
written, and every fix is part of the Stanchion-SPF specification. The clock
gates on the memories' clock pins, an RTL change of release 1.1, were reviewed
against the requirements and the specification alone, with the change in
hand, and findings MC-1 to MC-7 come from that review. Findings SG-01 to
SG-04 concern the 1,228.8 MHz speed grade, ST-01 to ST-05 the spare cells
and a planned functional change, FD-01 to FD-05 the folded derivative of
release 2.1, and AQ-01 to AQ-04 the rate of SELECTs and one-beat packets among rows in
release 2.2, each in a section of their own.

The Status column gives the result of the covering test or run on release
2.0. Unless it names another run, that is ``make-signoff-8``, one whole
sign-off of both levels from a clean checkout of commit 31598d9, which
``make-signoff-9`` (commit b427cf3) repeated on the same layouts with the same
figures. Both testbenches pass all their runs there. The figures are in the
Stanchion-SPF verification plan, section Results.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A program stored with stripes 6 and 7 skipped is loaded into slot 0,
       which leaves those stripes unwritten, and selected. The same program is
       stored again without skips, loaded into slot 1 and selected, and then
       slot 0 is selected again. The mask came from the program, so stripes 6
       and 7 ran slot 0's unwritten words. A loader that cleared targets by the
       raw skip request failed the same way when the condition rule kept a
       stripe.
     - high
     - The effective mask is computed per program. The loader writes exactly
       the stripes that it enables, LOAD records the mask for its slot, and
       SELECT drives the slot's mask. A LOAD into the selected slot is
       rejected.
     - ``spf_fabric_tb +test=skip``
     - pass
   * - DR-02
     - With rows backed up, the stream holds STORE P, LOAD P into slot 1,
       SELECT 1, rows, and STORE P' over P. P' was written at once, so the
       queued LOAD read P' and the rows between ran the wrong program. STORE
       beats also met the LOAD's reads on the single-port store.
     - high
     - Every beat, row or packet, passes the input buffer in stream order.
       Packets are executed one at a time at its head, and a STORE waits
       while a LOAD reads the store.
     - ``spf_fabric_tb +test=store_overwrite``, under back-pressure, row by
       row against the model
     - pass
   * - DR-03
     - STORE, LOAD and SELECT back to back before the first row need three
       acknowledges at one point in the row order, and a marker on a row entry
       holds one. An acknowledge given an output buffer entry overwrote an
       unread row when back-pressure had filled all 64.
     - high
     - Acknowledges wait in a queue of their own, tagged with the count of
       rows issued before their packet, and the drain sends each after exactly
       those rows. The parser waits while the queue is full.
     - ``spf_fabric_tb +test=acks``
     - pass
   * - DR-04
     - A SELECT drained the stripes for about 45 cycles and a LOAD for about
       115. At one row per cycle the 64-entry input buffer overflowed at the
       first LOAD, and the backlog after a SELECT never cleared.
     - high
     - Slot and mask reach tile s through five registers per tile, so each
       tile switches on the first new row. Each stage uses its own row's
       configuration. A LOAD runs beside the rows into a slot that no row
       uses.
     - ``spf_fabric_tb +test=workload``, context switches in mid-stream
       losing only the packets' own beats
     - pass
   * - DR-05
     - Behind a registered SRAM read, two rows are in flight when
       ``m_axis_tready`` falls. An output register and one skid register hold
       two, and the third was lost, or the drain delivered two rows in three
       cycles.
     - high
     - An output stage of three entries. The drain decides each read and
       acknowledge pop from registered state, and issues one only while the
       stage's occupancy plus the read in flight is at most two, so the stage
       never holds more than three. ``m_axis_tready`` is not registered. It
       acts in the same cycle only in the handshake, which advances the stage
       and, through one OR gate, enables the clock gate of the output data
       registers.
     - ``spf_fabric_tb +test=tready`` and ``+test=workload``, and timing of
       the paths from ``m_axis_tready`` on the routed top (``make
       fabric-tready-timing``)
     - pass, setup at SS +81.4 ps at the clock gate's enable and +83.3 ps
       on the stage's advance, hold at FF +28.7 ps at worst
       (``readings-2.0``)
   * - DR-06
     - The new control reached stripe 0's registers two to three cycles after
       the controller's register, so a row issued one or two cycles after a
       SELECT ran stripe 0 with the old or a stale context.
     - high
     - Every tile reads the controls one cycle before the row that uses them,
       and the row path and the control chain both have five registers per
       tile, so the first row after a SELECT sees the new selection at every
       tile.
     - ``spf_fabric_tb +test=select``, ``spf_stripe_tb +test=contexts``
     - pass
   * - DR-07
     - A STORE cut short by ``tlast`` left a half-new program that a later
       LOAD used. A mask stored as a 33rd word wrapped program 7 onto program
       0. A slot of 3 at ``CONTEXTS`` = 2 wrote another slot, and a SELECT of
       a program never stored drove ``ctl_enable`` from unreset flops.
     - high
     - Eight programs of exactly 32 words, with valid bits and masks in flops
       reset to empty. Wrong lengths, slot numbers of ``CONTEXTS`` or more, and
       LOAD or SELECT of anything not valid are rejected with a status.
     - ``spf_fabric_tb +test=malformed``, ``spf_stripe_tb +test=slots``, the
       four-state simulation after reset
     - pass
   * - DR-08
     - A 490 um die left about 100 um for both columns, so each tile could
       widen by only 1 to 2.5 um. Scan flops and ``CONTEXTS`` = 6 would need
       about 40 um more row or a much taller die.
     - medium
     - The die is derived from the tile and recomputed after the first
       synthesis, from an area estimate that counts scan flops.
     - the first-synthesis run record, deriving the outline from counted
       cells
     - done (``first-synthesis-c6``). Since the speed grade the flow takes
       release 1.0's outlines as they were derived then
       (``grade-813-closure``)
   * - DR-09
     - With a 0 ps input minimum the tile checked only a late receiving flop.
       Flat at FF, an early launching flop (up to 21 ps), the tile-pin spread
       (11 ps), OCV on the top's branches (8 to 18 ps) and effects seen only
       flat (4 to 6 ps) outweighed 33 to 39 ps of clock-to-output and wire, so
       about 217 bits at each of the nine boundaries missed hold by 10 to
       25 ps.
     - high
     - A -35 ps input minimum, so the receiving tile repairs hold on its west
       inputs and the nets between tiles need no hold cell in the channels. Tile pins within 20 ps of each
       other at every corner. Since release 1.1 the 46 ps budget is split,
       -25 ps on the launching tile's outputs and -21 ps on the receiving
       tile's inputs (the specification, section Port budgets).
     - flat hold at FF and SS across the nine boundaries
     - pass, +14.0 ps at FF and +52.2 ps at SS. The 1,512 nets between
       tiles are wire alone (``grade-813-closure``)
   * - DR-10
     - Input and output budgets of 300 ps left each side of a boundary 577 ps,
       so the two sides could take 1,154 ps of the 877 ps available.
     - high
     - 600 ps on both sides at 904 ps, leaving each tile 277 ps, whose sum
       fits the cycle. At 813 ps the budgets are 300 ps (north), 440 ps
       (west) and 450 ps (east), derived again (SG-02).
     - the tile's timing sign-off with these budgets, flat setup across the
       boundaries
     - pass: tile met, flat boundaries keep 394.3 ps of setup at SS at
       worst, and 96.9 ps with both tiles at their budgets
   * - DR-11
     - A tile fed at its M6 pins drops about 0.2% on this kit, while a mesh fed
       at bump points drops 1.3 to 2.7% at the expected power density, against
       a split of 1.0% and 2.0%.
     - medium
     - 0.5% inside the tile and 2.5% at the top for releases 1.0 to 1.2,
       and 0.65% and 2.35% for the speed grade (SG-04), with the top's
       sources stated as strap segments under the SoC's bumps.
     - the IR-drop check of each level at SS
     - pass: tile 0.475% (VDD) and 0.435% (VSS) of 0.65%, top 1.795% and
       1.965% of 2.35% on the bump array of the integration notes (the
       attempts of release 1.0 are recorded in ``fabric-ir-drop``)
   * - DR-12
     - 80 ps inside a tile plus 20 ps of tile-pin spread is exactly the 100 ps
       block limit, leaving nothing for the top's flops or the SRAM clock
       pins, which a stock tree clocked 150 ps early.
     - medium
     - A 60 ps skew target inside the tile, and the SRAM clock pins on the
       register tree, balanced with the top's flops. Since release 1.1 the
       memories' clock gates are clocked early on purpose (MC-2).
     - the project's skew script at each level and flat
     - pass: 16.1 ps in the tile, tile pins within 7.7 ps, 68.6 ps across
       the block
   * - DR-13
     - A SELECT could pass a row that the feeder held for lack of credit. The
       row then ran with the new slot, the SELECT's acknowledge left before it,
       and a LOAD into the old slot found no row using it, although that row
       still belonged to it.
     - high
     - No row waits between the parser and stripe 0. A row leaves the input
       buffer only with a free credit, so a packet is executed only after
       every earlier row has been issued.
     - ``spf_fabric_tb +test=select``
     - pass
   * - DR-14
     - The skip override kept one "sets" flag and one "consumes" flag per
       stripe. A stripe that set one bit was kept running because a later
       stripe consumed a different bit, which cancelled a valid skip.
     - high
     - The per-lane effective-mask rule, resolved from stripe 7 back to
       stripe 0.
     - ``spf_fabric_tb +test=skip``
     - pass
   * - DR-15
     - After a short reset the top left reset while a row was still in a tile.
       The row entered the cleared output buffer and returned a credit that had
       never been spent.
     - high
     - The top stays in reset 4 cycles past the synchronized release, after
       every tile has been cleared.
     - ``spf_fabric_tb +test=reset`` and ``+test=reset_pulse``
     - pass
   * - DR-16
     - The scan connections between tiles, live only in shift mode, had no
       hold budget in that mode.
     - high
     - Shift-mode minimum delays on ``scan_in`` and ``scan_out`` in the tile's
       constraints, so hold is repaired inside the receiving tile.
     - the tile's shift-mode timing, flat hold at FF in shift across the
       boundaries
     - pass: tile met, flat hold in shift across the boundaries +13.3 ps at
       FF
   * - DR-17
     - The plan said both that a rejected packet changes nothing and that a
       STORE of the wrong length leaves its program invalid.
     - medium
     - A STORE of the wrong length returns LENGTH and leaves its program
       invalid, stated as the one exception to the rule that a rejected
       packet changes nothing.
     - ``spf_fabric_tb +test=malformed``
     - pass
   * - MC-1
     - The project's model of ``fakeregfile_64x64`` makes read data unknown
       after a read clock edge without a read, so that a use of stale read
       data shows in simulation. With the read clock gated by
       ``read_enable`` that edge never comes, read data holds, and the
       check can no longer fire.
     - medium
     - None in the RTL. The input buffer (``read_pending``), the loader
       (``read_pending``) and the drain (``arrival_valid`` without
       ``arrival_ack``) capture read data only in the cycle after a read,
       which the specification states. The locked testbenches cannot see a
       late capture any longer, which the verification plan lists as a
       weakness.
     - reading of the three capturing registers
     - open: weakness listed
   * - MC-2
     - The specification said both that each gate hangs where the memory's
       clock pins did and that those pins are balanced with the registers.
       A gate at the old place clocks its memory later by its own delay,
       which every memory input loses from its 50 ps hold.
     - medium
     - Each gate is clocked three levels of the register tree above its
       nearest ungated leaf and stands beside the clock pin that it drives,
       so the memory's clock pins come before the registers around them.
       The specification states which point is balanced and gives the
       figures.
     - top clock report, memory path timing of the final layout
     - pass: memory clock pins 7.1 to 47.9 ps before the registers' target
       at SS (``readings-2.0``), write paths +162.1 ps of setup at SS and
       +12.3 ps of hold at FF
   * - MC-3
     - A gate latches its enable against its own clock pin, earlier than
       the macro's. The configuration store's enable comes through logic,
       and an input buffer enable may come from the ``s_axis`` port.
     - medium
     - The enables are timed as clock gating checks at the gates' ``ENA``
       pins in both modes at every corner.
     - the top's timing sign-off
     - pass: the top's worst setup path at SS ends at the drain's gate
       enable, +79.0 ps, and no path of the top has less than +3.0 ps of
       hold at FF. The memories' ten enables were not read one by one on
       release 2.0
   * - MC-4
     - A mutant that ties a gate's enable high, or its test enable to 0 or
       1, gives the design of release 1.0 or the same function, and no
       testbench can kill it.
     - medium
     - A surviving mutant of the new lines is proved equivalent or listed as
       a weakness of the testbench, which stays as locked.
     - the top's mutant check
     - pass: the draw held two mutants of the new lines (9 and 19), both
       caught, and no new survivor (``make-signoff-9``). A mutant that ties
       an enable high was not drawn and is listed as a weakness
   * - MC-5
     - The power figures rest on typical-only models, the workload keeps
       the buffers busy, and an idle port still toggles its gate.
     - low
     - The specification marks the figures as estimates, says where the
       saving comes from and that each memory still counts 3 mW more.
     - the top's power sign-off on the workload
     - pass: the memories' models draw 23.66 mW on the workload at 813 ps,
       as estimates (``release-2.0``). Release 1.0's drew 30.68 mW at 904 ps
       (``fabric-memclk-f``)
   * - MC-6
     - ``scan_en`` opens gates behind which no scan flop sits, so the
       memories are written with shifting data in scan shift.
     - low
     - Kept, with the reason in the specification: in scan shift the
       memories are clocked at every edge as in release 1.0, so shift
       timing is unchanged. The memories' contents are not used after a
       scan test.
     - the top's shift-mode timing and scan shift simulation
     - pass: shift hold +3.0 ps at FF (``readings-2.0``), 8 chains shifted
   * - MC-7
     - Comments and the specification's text were inexact: the model's note
       on shared clocks, "exactly" in shift, two statements of one rule,
       and file headers with a paragraph of rationale.
     - low
     - Corrected.
     - reading
     - pass


Review of the 1,228.8 MHz speed grade
=====================================

The plan of the 1,228.8 MHz grade (813 ps) was read against release 1.2's
layouts timed at 813 ps (run ``grade-813-baseline``), and findings SG-01 to
SG-04 come from that reading. Every fix is part of the Stanchion-SPF
specification, section Speed grade: 1,228.8 MHz, or of the sections it names.
The covering checks ran on the grade's own layouts (tile DEF SHA-256
0d94ab57…, top 97e6d9dd…), which ``make-signoff-8`` rebuilt and signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SG-01
     - The spare cells' reach was set from the endpoint slack at 904 ps. At
       813 ps every register path loses 91 ps. At the top no endpoint had
       less than the 111.3 ps of an LVT spare at 2 x 40 um, but on release
       1.2's layout at 813 ps the scan, configuration store, stream port and
       drain classes have 32.8 to 43.9 ps at worst, so a change there at the
       40 um reach would miss setup. In the tile, the endpoints with less
       slack than a spare adds can only grow in number.
     - high
     - The reach is derived again at 813 ps from the slack of the grade's
       layouts (the specification, section Spare cells).
     - the spare endpoint slack (``make spare-endpoint-slack``) and the
       detour timing (``make spare-detour-timing``) at 813 ps on the grade's
       layouts, and the floorplan check against the new reach
     - closed: every case fits in metal at 813 ps (saturation flag 50.0 ps
       at 10 um, skip enables 119.4 ps at 40 um, drain credit 83.5 ps at
       10 um, ``spare-reach-813``), and the floorplan check holds each case's
       reach (``make-signoff-8``)
   * - SG-02
     - At 904 ps the tile's worst path is hold padding under the 600 ps north
       budget, ``rst_n`` to ``enable_r1`` at +6.1 ps through three hold cells
       (``make-signoff-7``). At 813 ps the same path reads -84.9 ps, and the
       north, west and scan classes fail on the same padding
       (``grade-813-baseline``). Cell swaps made first would spend SLVT cells
       and power on paths that the budget, not the logic, makes late.
     - high
     - The tile's port budgets are derived again at 813 ps from the top's
       flat timing before any cell is swapped: north inputs 300 ps, west
       inputs and ``scan_in`` 440 ps, east outputs and ``scan_out`` 450 ps
       (the specification, section Port budgets).
     - the baseline run ``grade-813-baseline``, the tile's sign-off at
       813 ps with the new budgets, and flat setup and hold across the nine
       boundaries at 813 ps
     - closed: tile setup +50.3 ps at SS with the new budgets, north inputs
       +205.9 ps; across the nine boundaries flat setup keeps 96.9 ps at the
       budgets and hold +14.0 ps at FF (``grade-813-closure``,
       ``make-signoff-8``)
   * - SG-03
     - The logic-per-stage rule allows a stage 5% of the period negative at
       placement, 41 ps at 813 ps. On release 1.2's layout at 813 ps the
       ALU's endpoints into R3 read -63.0 ps in the tile and the flat worst
       is -68.6 ps (``grade-813-baseline``), so the rule would force RTL
       restaging at once, before synthesis and threshold assignment at the
       new period had been tried.
     - medium
     - For the grade the rule is judged at placement after the threshold
       assignment, with the SLVT cells within their share.
     - the placed tile's timing after threshold assignment, recorded before
       routing
     - closed: +54.7 ps on the adders into R3 at placement, no stage
       restaged (``grade-813-closure``)
   * - SG-04
     - The grade's plan said that both drop budgets keep about a sixth as
       margin. That holds in the tile (0.65% against about 0.55%), but at the
       top 2.35% against about 2.1% keeps about a ninth.
     - low
     - The specification states a sixth for the tile and a ninth for the
       top.
     - the IR-drop check of each level at SS on the grade's layouts
     - closed: tile 0.475% against 0.65%, top 1.965% against 2.35%
       (``make-signoff-8``)


Review of the planned functional change and the spare cells
===========================================================

A change of the skip rule was planned as the first real use of the spares:
the condition bits leaving stripe 7 would have counted as consumed, made in
metal on release 2.0's top. It was read against the budgets, the released
RTL, the model and the spare plan, and findings ST-01 to ST-05 come from that
reading. The change was withdrawn (ST-05), and the function stays release
2.0's. ST-01 and ST-02 hold for the spare plan itself and are covered by the
spare-cell trials, which carried out each of the specification's eight
change cases as a metal-only ECO on release 2.0's routed databases (run
``spare-trials``, the specification, section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ST-01
     - Each bit of the skip controller needs ``mask_start`` OR its next
       value. Built from a NOR2 and an inverter, or a NAND2 with both inputs
       inverted, eight bits take 8 NOR2 and 8 inverters, or 8 NAND2 and 9
       inverters, against the 8 NAND2 (2 SLVT), 4 NOR2 and 6 inverters of the
       two neighbouring groups. Every case's count rests on gate polarities
       that no run had read in the released netlists.
     - high
     - Each case is mapped on the released netlist's cones and flop
       polarities before its trial. An XOR2 serves as an OR where its inputs
       are never 1 together. A case that does not fit corrects the spare mix
       or the groups' places, and both levels are built again.
     - the mapping of each case and its trial: equivalence of the wired
       netlist with the patched RTL
     - closed: every case fits its groups. The skip enables take 8 NAND2 and
       no spare inverter, since the inverted next value and an inverted
       ``mask_start`` exist; the other seven cases take 1 to 6 spares
       (``spare-trials``)
   * - ST-02
     - The skip enables keep 119.4 ps at 813 ps, and one LVT NAND2 at
       2 x 40 um costs 111.3 ps, which leaves 8.1 ps. A second stage costs
       about 10 ps more, and the NOR2, XOR2, AOI21 and OAI21 spares and the
       load added to a shared net such as ``mask_start`` were never timed, so
       a two-stage case fits only in groups within about 16 um.
     - medium
     - Every spare kind, two stages in a row and a shared net's added load
       are timed. Each case's real mapping is timed on its routed trial, at
       SS for setup and at FF and SS for hold.
     - ``make spare-detour-timing``, and the slack of each trial's changed
       paths against the release
     - closed: every case's changed paths keep positive slack on its
       routed trial; the skip enables, the narrowest, keep 87.3 ps at SS
       with eight NAND2 spares at up to 14 um, and hold at FF moves by
       3.1 ps at most (``spare-trials``). Two stages and a NOR2 at 40 um
       would take 119.5 to 138.3 ps (``spare-detour-813``), so the
       skip enables' 40 um reach holds only for NAND2 spares through their
       faster input
   * - ST-03
     - The top's case generator asserts the masks of the current rule. Under
       the new rule program A with request 0xC0 gives 0x7F where it expects
       0x3F, and the specification's example gives 0xFF where it expects
       0xB7, so generation would stop. With the demand set starting full, every
       directed skip program gives the same mask with or without the
       ``consumes`` term, so a mutant that drops it would survive.
     - medium
     - Withdrawn with the change. A later change of the rule re-derives the
       directed programs and adds a case in which a later stripe ends a
       lane, a middle stripe consumes it and an earlier requested stripe
       sets it.
     - none, since the change was not made
     - withdrawn
   * - ST-04
     - The DRC check draws 160 of the top's 800 windows a seed, 27 to 65
       minutes a draw, and release 2.0's first 21 draws left 57 windows
       unchecked,
       so a window that holds a changed wire might never be drawn.
     - low
     - The windows that hold changed shapes come from a layer-by-layer
       comparison of the trial's GDS with the released one, rerouted nets
       included, and the seeds that draw them are chosen from their clips.
     - each trial's DRC record (``scripts/gds_layer_diff.py``,
       ``scripts/drc_changed_windows.py``)
     - closed: every trial's changed shapes lie in metal and via masks
       only, in 3 to 9 windows a case, and each of them was drawn by a
       passing DRC run with no violation: the tile's default draw and seeds
       2, 3 and 4, and the top's seeds 69 and 40, chosen from the release's
       clips (``spare-trials``)
   * - ST-05
     - In the specification's example (request 0x4C) all three requested
       skips would be refused, and a refused skip changes ``m_axis_tdata``
       as well, because the stripe's data elements then run. A skip request
       already changes the data lanes by design, so counting the condition
       bits as consumed would protect one output field and not the other,
       and a program could not keep its skip.
     - high
     - The change is withdrawn, and the function stays release 2.0's. The
       spares are exercised by a metal-only trial of every case instead.
     - no run needed
     - withdrawn



Review of the folded derivative
===============================

The plan of the folded top (release 2.1, two rows of four tiles for a slot
about one wide by one tall) was read, and concrete cases were worked through
it: the boundary that turns from tile 3 to tile 4, the pins of a mirrored tile,
the names under which both tops are handed off, the strip heights against the
tile grid and the die-area goal, and the drop on a smaller bump array.
Findings FD-01 to FD-05 come from that reading, and every fix is part of the
Stanchion-SPF specification, section Derivative: folded outline. The Status
column gives the result of the covering run: the floorplan run
``folded-floorplan`` or the release run ``make-signoff-10``
(``runs/release-2.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FD-01
     - The plan took release 2.0's boundary margin of 96.9 ps as the room for
       the turn. That margin is what was left on 10 um channels, whose wire
       the turn replaces. With both tiles at their budgets a boundary has
       786 - 336 - 346 = 104 ps, and the spread (20 ps) and OCV between tiles
       3 and 4 (18 ps) come first. A turn that takes 90 ps fits the 96.9 ps
       and is 24 ps over what the boundary leaves.
     - high
     - The turn, repeaters included, is budgeted at 104 ps less the spread
       and OCV, about 66 ps at SS. It is checked with a trial route at the
       floorplan, before placement, and the layer of the vertical run, the
       repeaters and the clock arrival at tiles 3 and 4 within the 20 ps
       window are the levers.
     - the trial route of the turn in ``runs/folded-floorplan.rst``, and
       flat hold and the budget check at all nine boundaries in the release
       run (``runs/release-2.1.rst``)
     - met. At 66 ps the turn missed: its worst bit took 85.5 ps in the
       trial with a BUFx8 beside tile 3 on M4 to M7 (84.2 ps with a BUFx12,
       not taken). With the south row clocked 17.3 ps after the north row at
       SS, the budget is 103.3 ps and the routed turn takes 92.1 ps. The
       flat budget check leaves 24.2 ps at the turn, and hold across all
       nine boundaries is at least 33.0 ps at FF
   * - FD-02
     - The tile is 38.286 um wide, not a whole number of the 0.048 um M5
       pitch. At MY the ``clk`` pin, 19.164 um from the tile's west edge,
       lands at 19.122 um, so with the south row on the tile grid it stands
       6 nm off its track, and every north pin of tiles 4 to 7 with it.
     - medium
     - The south row is moved by -0.006 um, which puts every north pin on
       track. The floorplan check tests the track of every tile pin at both
       orientations.
     - ``make folded-check-floorplan``, seen to fail once on a south row
       placed on the plain grid
     - met. Every tile pin is on its track at both orientations; with the
       south row on the plain grid the check failed 36 times
   * - FD-03
     - Handed off as ``spf_fabric``, the folded top and the one-row top are
       two different macros with one name, whose netlists (scan segments)
       and abstracts differ, and an SoC with slots of both shapes merges both
       libraries. The tile's LEF has no SYMMETRY statement, which allows R0
       only, so the mirrored south row is not a legal placement of it.
     - medium
     - The folded top is handed off as ``spf_fabric_folded`` in every view
       (GDS structure, LEF macro, netlist module, SPEF design, SDC design).
       The tile's LEF gains ``SYMMETRY X Y``, and its other views stay
       release 2.0's.
     - the hand-off name check of ``make handoff``, seen to fail on a view
       that keeps the old name, and the SHA-256 comparison of the tile's
       views and the one-row top's DEF and GDS with release 2.0's in
       ``runs/release-2.1.rst``
     - met. 8 of 8 folded views name ``spf_fabric_folded``. The tile's DEF,
       Liberty, SPEF and netlist and the one-row top's DEF and netlist are
       byte for byte release 2.0's, the GDS files but for the dates that the
       writer stamps
   * - FD-04
     - A middle strip of 17.01 um, whole cell rows, puts the north row at
       y = 159.57 um, off the 2.16 um tile grid and 18 nm off the M4 tracks
       of its west and east pins. With a north strip of 17.01 um as well, a
       270 x 291.06 um die is 78,586.2 um2, over the specification's goal
       of 78,586 um2.
     - low
     - Every strip is a whole number of 2.16 um (28.08, 17.28 and 17.28 um),
       and the width comes from the 52% rule, rounded up to the 0.432 um
       grid.
     - the floorplan check and the die-area goal of the sign-off
     - met. 268.272 x 291.6 um, 78,228.1 um2, 52.0% filled, every tile on
       the grid or the mirrored offset. Release 2.2 keeps the outline at
       53.6% (AQ-03)
   * - FD-05
     - The folded die holds nine bumps of each net against ten, so each
       carries about 11% more current. Release 2.0's 1.965% (VSS) scaled by
       10/9 is about 2.18%, which leaves about 0.17% of the 2.35% budget, and
       a memory placed away from the bumps would take more of it.
     - risk
     - The SRAMs stand on the bump rows, at most two on a row's stretch of
       the west column. The drop is estimated at the floorplan, before
       placement.
     - the drop estimate in ``runs/folded-floorplan.rst``, and the IR-drop
       check of the sign-off in the release run (``runs/release-2.1.rst``)
     - met. Estimated 1.50% and 1.64% at the floorplan, signed off at
       1.706% (VDD) and 1.866% (VSS), below the one-row top's 1.965%


Review of the rate of one-beat packets
======================================

A stream of rows and SELECTs was worked through the acknowledge path of
release 2.1 cycle by cycle, with ``m_axis_tready`` held at 1, against the
interface's rates. Findings AQ-01 to AQ-04 come from that reading and from
the layouts of its fix, and every fix is part of the Stanchion-SPF
specification, sections Configuration packets and Acknowledges. The Status
column gives the result of the covering run: the release run of release 2.2
(``runs/release-2.2.rst``) or the proof and the run record
``runs/ack-queue-2.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - AQ-01
     - After two programs are loaded into slots A and B, a beat is offered in
       every cycle: row, SELECT B, row, SELECT A and so on, 40 rows and 40
       SELECTs. An acknowledge leaves the queue of four entries only when the
       rows before it have been sent, 43 cycles after the row's issue, and
       the parser takes no header while the queue is full. The 80 beats took
       382 cycles against 130, and with up to 8 rows between SELECTs the
       stream stayed below one beat per cycle.
     - high
     - The queue holds 48 acknowledges, more than the 43 that can wait while
       ``m_axis`` flows, with its oldest entry in a head register. Proved
       equal to a plain queue of that depth.
     - ``spf_fabric_tb`` runs ``one_beat_packets`` and ``ack_queue_depth``,
       and ``make check-ackq-proof`` (seen to fail on a queue that loads its
       head from the store one pop early)
     - met
   * - AQ-02
     - A SELECT without ``tlast`` is ended by the row behind it. The parser
       closed the packet in one cycle and took the row in the next, so 20
       such packets among rows took 111 cycles against 91, and a run of 100
       made ``s_axis_tready`` fall.
     - medium
     - The parser issues the row in the cycle in which it closes the packet,
       when a credit is free.
     - ``spf_fabric_tb +test=one_beat_packets``, which failed with the old
       parser and the new queue
     - met
   * - AQ-03
     - The deeper queue holds 2,254 flops against 184, which with the scan
       flops add about 1,300 um2 to the top's cells. The folded top's 52% rule then gives a die of 276.912 x 291.6 um
       (80,747.5 um2), over the specification's goal of 78,586 um2, and moves
       every pin.
     - medium
     - Both tops keep their outlines, pins and bump arrays, and start at
       53.7% (one row) and 53.6% (folded) utilization, within the floorplan
       check's band of 50% to 62%.
     - the floorplan check of both tops and the die-area goal
     - met
   * - AQ-04
     - With the new cells the folded top's clock tree came out with leaves at
       unequal depths. A memory gate tapped three levels above its nearest
       leaf stood 170 ps ahead of the registers, and the block skew reached
       164 ps against 100 ps.
     - medium
     - The folded top taps each memory gate where the tree runs 60 ps ahead
       of the nearest leaf, found by arrival. The one-row top keeps the count
       of levels, which gives the same taps as before.
     - the top clock report of the folded top (``make folded-clock-report``)
     - met. Block skew 67.6 ps in the clock report and 66.1 ps flat
       (``make-signoff-11``)

