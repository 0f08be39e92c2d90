================================
Stanchion-SPF verification plan
================================

Stanchion-SPF is verified against a reference model at both levels. The stripe
tile has its own testbench, which checks the tile's pins cycle by cycle, and
the fabric top has a second testbench, written from the Stanchion-SPF
specification by someone other than the RTL's author, which checks the
streams. Beside the sign-off, a few scripts of the project's own cover what the
sign-off command does not measure.

Every Status column gives a result only with the run that produced it, and
the figures are gathered under `Results`_. Unless a row names another run,
results are those of release 2.0's whole sign-off, ``make-signoff-9`` (commit
b427cf3), which built the released layouts byte for byte and gave the same
figures as ``make-signoff-8`` (commit 31598d9) and the release run. Figures
that its record does not list are quoted from its reports in run
``readings-2.0``.


Reference model and vectors
===========================

The element semantics are executable in ``model/spf_ops.py``. It encodes and
decodes configuration words, applies the illegal-word rule, computes one
element and one stripe for a row, and computes a program's condition summary
and effective mask. The Stanchion-SPF specification, sections Element
semantics and Stripe skipping, states the same rules, and the model is the
reference where a test needs a value.

The tile model is a register-level model of one stripe built on it, which
carries unknown values for every register that a reset leaves alone. The
stream model takes the fabric's input beats one at a time in order, as the
Stanchion-SPF interface, section Output stream, allows. It executes each packet
with the checks in their order, keeps programs, slots and the selection, and
applies the stripes to each row. Its output is the expected sequence of row and
acknowledge beats, which does not depend on the timing of ``s_axis_tvalid`` or
``m_axis_tready``. The fabric testbench can therefore vary both freely and
compare beat by beat.

A generator script for each level writes the vectors into ``tests/cases/`` as
hex text that the benches read with ``$readmemh``. Each file names its
generator on its first line and is committed with it. The random runs read
files generated with their seed.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Contents
     - Status
   * - Element model
     - configuration word, element, stripe, effective mask
     - in use at both levels
   * - Tile model
     - registers of one stripe, unknown values, reset
     - in use
   * - Stream model
     - packets, checks, programs, slots, selection, acknowledge order
     - in use
   * - Vector generators and ``tests/cases/``
     - one vector file per tile run, an input and an expected file per fabric
       run
     - committed


Testbenches
===========

Both benches are self-checking. Each runs once per ``+test=NAME`` (the tile's
random runs add ``+seed=N``), prints its progress, ends with ``BENCH PASS`` or
``BENCH FAIL``, and has a watchdog. They use no DPI, write no files, override no
parameter and do not reach inside the design. Each bench has twelve runs, the
most that the sign-off takes in a design's bench. The fabric's two rate runs,
``one_beat_packets`` and ``ack_queue_depth``, are a second bench of the same
testbench in the sign-off configuration of both tops. The sign-off runs them in its coverage
and mutant checks but not in its bench check, and a release run leaves them
out. All runs of a bench together take under 10 s, and runs under Verilator (``--binary --timing``)
and in the four-state simulator (``make bench-sim``, see `Function`_). The
sign-off repeats the runs on the netlists and under
mutation, and a mutant that survives gets a better test.

Tile testbench
--------------

``spf_stripe_tb`` drives the tile's pins and compares ``e_data``, ``e_cond``,
``e_valid``, ``e_last`` and every ``e_cfg_`` output in every cycle, valid or
not, wherever the tile model knows the value.

.. list-table::
   :header-rows: 1
   :widths: 20 52 14 14

   * - Run
     - Checks
     - Finding
     - Status
   * - ``latency``
     - Rows with gaps in ``w_valid``, with the stripe enabled and skipped,
       appear on the east pins exactly five cycles later. Prints
       ``FIGURE stripe_latency_cycles``.
     - none
     - pass
   * - ``opcodes``
     - Every opcode on every element, operands at the Q1.15 limits, shift
       amounts 0 to 15 from ``imm`` and from lanes, multiply ties and
       -1 x -1, MUL on odd elements and unused opcodes acting as PASS,
       reserved bits set.
     - none
     - pass
   * - ``predicate``
     - ``pred_en``, ``pred_sense`` and every ``pred_src``, compares predicated
       on and off, PASS words with ``pred_en`` set.
     - none
     - pass
   * - ``skip``
     - ``ctl_enable`` changing between consecutive rows, each row treated by
       its own setting, skipped rows leaving unchanged.
     - none
     - pass
   * - ``contexts``
     - ``ctl_context`` changing on every row across all six slots, with the
       one-cycle lead at the north pins and no drain.
     - DR-04, DR-06
     - pass
   * - ``slots``
     - ``w_cfg_slot`` of 6 and 7 writes nothing and is forwarded.
       ``ctl_context`` of 6 and 7 passes the row through.
     - DR-07
     - pass
   * - ``config_chain``
     - Forwarding with the target shifted, words with ``w_cfg_target[0]`` = 0,
       the write at the end of cycle c + 1, a row in cycle c + 1 reading the
       old word and one in cycle c + 2 the new one, back-to-back words into
       one slot.
     - none
     - pass
   * - ``reset``
     - Resets of one to five cycles in mid-traffic with rows and words in
       flight, ``e_valid`` and ``e_cfg_valid`` at 0 in the next cycle, a word
       on the west pins in a reset cycle never written, a word already in R1
       in the first reset cycle still written, the first row after reset
       passing unchanged, the first word after reset written, slots kept.
     - none
     - pass
   * - ``random`` with ``+seed=1`` to ``+seed=4``
     - Random words, controls, rows, short resets and configuration traffic
       against the model, with slot numbers past the last context.
     - none
     - pass

Fabric testbench
----------------

``spf_fabric_tb`` drives ``s_axis`` and ``m_axis_tready`` and compares every
``m_axis`` beat with the stream model. It also checks the AXI4-Stream rules on
both ports, that no beat is lost or repeated, and that ``s_axis_tready`` and
``m_axis_tvalid`` are 0 during reset.

After every reset, the initial one included, ``s_axis_tready`` must rise on
the 7th rising edge of ``clk`` after ``rst_n`` rises, as the Stanchion-SPF
interface, section Fabric reset, states. A rise one edge earlier or later fails
the run. The bench holds the first beat of the new stream on the port through
the reset, so a beat must be offered in the first cycle with ``s_axis_tready``
high, and the run fails when none is. That beat is taken in that cycle, and its
output is the first one compared with the model in the new segment. Each rise
is printed with the edge that the bench measured.

.. list-table::
   :header-rows: 1
   :widths: 20 52 14 14

   * - Run
     - Checks
     - Finding
     - Status
   * - ``workload``
     - A long stream of rows with ``m_axis_tready`` held at 1 and STORE, LOAD
       and SELECT in mid-stream. A context switch into an idle slot, with
       rows between the LOAD and the next packet, loses only the packets' own
       beats. Prints ``FIGURE rows_per_kcycle`` and gives the activity for
       power.
     - DR-04, DR-05
     - pass
   * - ``skip``
     - The sequence of DR-01. A skip-requested stripe kept running because a
       later stripe consumes its bit. A skip-requested stripe that sets a bit
       while a later stripe consumes a different one, which is skipped (the
       example in the specification, mask 0xB7). Row results and the masks in
       the acknowledges.
     - DR-01, DR-14
     - pass
   * - ``store_overwrite``
     - STORE P, LOAD P into slot 1, SELECT 1, rows, STORE P' over P, under
       ``m_axis_tready`` back-pressure, every row against the model.
     - DR-02
     - pass
   * - ``acks``
     - Packets before the first row, packets back to back, twelve packets
       while ``m_axis`` stalls, and long back-pressure with 64 rows in the
       output buffer.
     - DR-03
     - pass
   * - ``tready``
     - ``m_axis_tready`` random, with one-cycle gaps and with long stalls,
       and gaps in ``s_axis_tvalid``.
     - DR-05
     - pass
   * - ``select``
     - A row in the first cycle after a SELECT. SELECTs back to back with no
       row and with one row between. A SELECT behind a row that waits for a
       credit, followed by a LOAD into the old slot.
     - DR-06, DR-13
     - pass
   * - ``malformed``
     - Every status code. STOREs short, long and cut by a row, then a LOAD of
       that program (INVALID). An illegal command discarded up to its
       ``tlast``. LOAD and SELECT with a slot of 6 or 7 or with the wrong
       length. Cases where two checks fail, to check their order.
     - DR-07, DR-17
     - pass
   * - ``reset``
     - Reset in mid-traffic inside an open STORE, with rows in the tiles and
       ``m_axis`` stalled, then a row as the first beat of the new stream and
       packets that must find no program or slot. Reset with acknowledges
       queued. A two-cycle reset with rows in the stripes, then more rows
       than credits under a stall. ``s_axis_tready`` rising on exactly the
       7th edge after each of the four releases, with the first beat of the
       new stream (a STORE header, a row, a SELECT, a row) taken in that
       cycle and its output checked against the model.
     - DR-15
     - pass
   * - ``reset_pulse``
     - Two-cycle resets under a long output stall, with the rows at four
       depths in the fabric, each followed by more than 64 rows under the
       stall. A two-cycle reset while rows leave on ``m_axis``. The same
       check of the rising edge and of the first beat after each of the six
       releases.
     - DR-15
     - pass
   * - ``datapath``
     - One stripe under test per program, over every slot, behind a stripe of
       compares that sets the condition bits. Every field of every element
       takes complementary values across the programs. Programs of left and
       right shifts that undo each other, so that every stripe sees rows of
       every magnitude.
     - none
     - pass
   * - ``random_1``, ``random_2``
     - Random streams of rows and packets, with random ``s_axis_tvalid`` and
       ``m_axis_tready``, against the stream model.
     - none
     - pass
   * - ``one_beat_packets``
     - With ``m_axis_tready`` held at 1 and a beat offered in every cycle,
       rows, SELECTs and rejected one-beat packets at every spacing: 1, 2,
       4, 6 and 8 rows
       before each SELECT, runs of 46 to 64 and of 120 SELECTs after a row,
       rejected packets of every status, and packets without ``tlast`` that
       a row ends. Then more packets than the acknowledge queue holds under a
       600-cycle stall, so that the queue fills and the input backs up. The
       run's cycle budget is every beat and idle cycle at one cycle each, the
       stall, and one row latency of 50 cycles, so a stream that loses rate
       runs out of it. The bench adds its own 210 cycles of reset and tail to
       the budget, so a loss of fewer cycles over the whole run passes (a
       queue of 30 entries does). The run failed on the four-entry queue of
       release 2.1 and on the parser that took a row only after closing the
       packet before it.
     - AQ-01, AQ-02
     - pass
   * - ``ack_queue_depth``
     - 360 runs of 44 SELECTs, each after a row, under the same budget. A
       queue shorter than the 43 cycles from a row's issue to its read by the
       drain loses about a cycle at each run. The run passes with 44 to 48
       entries and fails with 43.
     - AQ-01
     - pass


Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 26 50 12 12

   * - Figure
     - How it is made
     - Limit
     - Status
   * - ``FIGURE stripe_latency_cycles N``
     - Every tile run that carries rows prints the largest latency it
       measured, in cycles from a row on the west pins to the same row on
       the east pins. Any other latency than 5 fails the run as a mismatch,
       because the bench compares the east pins with the tile model in every
       cycle.
     - at most 5
     - 5 in every run
   * - ``FIGURE rows_per_kcycle N``
     - The workload run counts the R rows delivered in a window of the stream
       that holds no configuration packet, with ``m_axis_tready`` held at 1.
       With t1 and t2 the cycles in which the first and the last of them are
       taken on ``m_axis``, N is 1000 x R / (t2 - t1 + 1), rounded down. The
       bench prints N but does not fail on it, so only the sign-off's goal
       check holds it to the limit.
     - at least 1000
     - 1000, goal met


Scripts beside the sign-off
===========================

The sign-off command checks each level against its limits. The scripts below
cover the targets that it does not measure. A status other than "to run" is
given only where a result has been recorded.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Script
     - Checks
     - Level
     - Status
   * - Scan shift
     - Shifts a pattern through every one of the eight chains in shift mode on
       the scan-inserted netlist, and checks that it reaches ``scan_out``
       after exactly the chain's length.
       A flop without scan fails the trace unless its clock comes from a tie
       cell and its outputs drive nothing, as the spare flops' do; those are
       listed by name.
     - tile, top
     - pass on both routed netlists (``readings-2.0``)
   * - Four-state reset
     - A short simulation with every register unknown at the start. After
       reset, no control output is unknown (``e_valid`` and ``e_cfg_valid`` of
       the tile, ``s_axis_tready`` and ``m_axis_tvalid`` of the top).
     - tile, top
     - pass
   * - Flat timing
     - Setup at SS and hold at SS and FF, in ``func`` and ``shift``, on the
       flattened top with the tiles' parasitics, reported at each of the nine
       boundaries. Each mode holds ``scan_en`` as the sign-off's modes do,
       in shift on the flops' scan enables, since the timer passes no clock
       through a clock gate whose test enable is held at 1. The top's worst slack with the tile's Liberty at SS, TT
       and FF must lie within 10 ps of the flat figure at each corner.
     - top
     - pass, see `Hierarchy`_
   * - Pin twins
     - Every east pin on the same layer as its west twin and within one
       track of it, and every pin on its side.
     - tile
     - pass, 225 of 225
   * - Utilization
     - Placement utilization against the starting 58% (tile) and 52% (top).
     - tile, top
     - 58.1% and 52.0% at the floorplan, on the outlines kept since release
       1.0, 64.0% and 52.7% routed
   * - SLVT share
     - SLVT cells at most 32% of all cells.
     - tile, top
     - pass, 2.6% and 2.7%
   * - Keep-out
     - The 25 x 25 um keep-out at its position, with no cell inside and no
       wire or via on M1 to M4.
     - top
     - pass, no cell and no net
   * - IR drop per level
     - The tile's drop at most 0.65% and the top's at most 2.35%, the
       specification's limits, taken from each level's sign-off, and their
       sum at most 3% per rail.
     - tile, top
     - pass, see `Layout`_. No script sums the levels. Summed by hand, VDD
       drops 2.27% and VSS 2.40%
   * - Skew against the plan
     - Tile pin to flop at most 250 ps (target 170 ps) and 60 ps of skew in
       the tile, tile pins within 20 ps at every corner, root to flop at most
       595 ps, 100 ps of skew across the block, and the top's flops and SRAM
       clock pins balanced with the tiles.
     - tile, top, flat
     - pass, see `Layout`_
   * - Stage slack at placement
     - No stage more than 5% of the period negative at placement (41 ps),
       with scan, clock gates, OCV and uncertainty in, judged after the
       threshold assignment.
     - tile, top
     - pass: tile +54.7 ps, top +82.0 ps (``grade-813-closure``)
   * - Floorplan and scan in CI
     - On the placed design and the flow's settings: utilization, keep-out,
       pin sides, macro orientation, scan chains and routing layers. The
       spares: the group count, each group's mix and tie cell, tied inputs
       and open outputs, flops off the clock and the chains, FIXED places,
       every cell but taps, fill and tie cells within 20 um (tile) or 40 um
       (top) of a whole group, and at the top no group over the tile row, a
       memory's halo or the keep-out.
     - tile, top
     - pass at both levels, with the reach of each change case at 813 ps
       (``spare-reach-813``). It failed on the release 1.1 placements, which
       hold no spares (``spare-cells``), and on a tile placed without the
       case seeds (commit 8ba723f)


Results
=======

Function
--------

In ``make-signoff-9`` both testbenches passed all twelve runs in Verilator,
which the sign-off's bench check runs, with ``+period_ns=0.813``.
``s_axis_tready`` rose on the 7th rising edge after the release in all 20
resets of the fabric runs, 4 of them in ``reset`` and 6 in ``reset_pulse``.
The bars are those of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Check
     - Tile
     - Top
     - Bar
   * - Sign-off bench check
     - 15 of 15
     - 15 of 15
     - every item
   * - Line coverage
     - 100%, 196 of 196
     - 100%, 665 of 665
     - 90%
   * - Branch coverage
     - 100%, 61 of 61
     - 100%, 276 of 276
     - 90%
   * - Mutants caught, drawn over all modules
     - 30 of 30
     - 30 of 30
     - 26 of 30
   * - Mutants caught, drawn in control logic
     - 19 of 20
     - 17 of 20
     - 14 of 20
   * - Gate-level runs, synthesized and routed netlists
     - 24 of 24
     - 24 of 24
     - every run
   * - Four-state reset check
     - pass
     - pass
     -
   * - Scan shift check
     - pass, 8 chains
     - pass, 8 chains
     -

Each gate-level run passed from three random start states and from all ones.
The scan shift check on release 2.0's routed netlists (``readings-2.0``)
found eight chains in the tile, seven of 460 flops and one of 454, none of
them inverting, and eight at the top, seven of 4,128 flops and one of 4,067,
the last one inverting. The Stanchion-SPF integration guide, section Scan,
lists their segments.

In the four-state simulator (``make bench-sim``, run ``bench-sim-2.0``) the
tile bench passes all twelve runs, and the fabric bench fails all twelve,
because the kit's model of ``fakeram_256x64`` writes each word as the OR of
the new data and the stored word, so a program read back from the
configuration store keeps unknown bits. With a model that replaces the word,
a scratch file outside the repository, the fabric bench passed all twelve
runs there too. Before the memories' clock gates, this plan reported both
benches passing in the simulator on commit f30af2e at 904 ps. Those runs
were made by hand, and which memory model they read is not recorded.

When the exact reset check was added (commit f30af2e, at 904 ps), copies of
the RTL with a fault, and one altered stimulus, were run to see it fail. With
the top's extra reset cycles at 3 instead of 4, ``reset_pulse`` fails with
``s_axis_tready rises on rising edge 6 after rst_n rises, expected edge 7``,
and with 5 it fails with ``s_axis_tready still 0 after rising edge 7 after
rst_n rises``. An input buffer that drops the first beat after a reset fails
``reset`` and ``reset_pulse`` on the first output of each new segment, and a
stimulus that leaves the port idle as ``s_axis_tready`` rises fails with ``no
beat offered in the first cycle with s_axis_tready high``.

Surviving mutants
-----------------

The mutant check of ``make-signoff-9`` leaves one control mutant alive in the
tile and three in the top, the same ones as in every earlier sign-off. For
each of them, no stimulus that the specification allows changes a port of the
design, so no better test can catch it. All four are proved equivalent below,
102 only for resets of at least two cycles. The sign-off's own proof showed
none of the four equivalent, so it still counts all of them as survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 24 48 20

   * - Mutant
     - Change
     - Why no port changes
     - Status
   * - tile 91
     - ``spf_stripe.sv`` line 88, the range compare of ``ctl_context_q`` in
       the row's enable stuck at 1
     - A row with ``ctl_enable`` 1 and a context of 6 or 7 then runs the
       stripe. Slots 6 and 7 do not exist and read as zero words, whose
       opcode is PASS, so every lane leaves unchanged. Only the gated
       registers differ, and every enabled row loads them again. The
       ``slots`` run drives such rows.
     - proved equivalent
   * - top 97
     - ``spf_fabric_ctl_chain.sv`` line 28, register 1 of ``mask_q`` in
       ``u_ctl_chain6`` not cleared by the top's reset
     - The mask bits held through the reset reach stripe 6 four cycles after
       the top leaves reset, with context 0, and stripe 7 five cycles later.
       The tiles were cleared and the feeder was held in reset, so only
       invalid rows meet them, and every enabled row loads the gated
       registers again.
     - proved equivalent
   * - top 98
     - ``spf_stripe.sv`` line 183 in ``u_stripe6``, the slot write taken from
       ``w_cfg_target[0]`` alone
     - Stripe 6 also writes whatever the configuration chain carries with its
       target bit set and ``w_cfg_valid`` 0. That happens while a LOAD whose
       mask leaves out stripe 6 streams its words, and after a reset that cut
       a LOAD inside the words of stripe 6, until the next LOAD starts. No row
       runs stripe 6 on a slot whose mask leaves the stripe out, every LOAD
       that includes stripe 6 writes all eight of its words again before a
       SELECT can use the slot, and a reset empties every slot.
     - proved equivalent
   * - top 102
     - ``spf_stripe.sv`` line 165 in ``u_stripe4``, ``cfg_valid_r1`` without
       its reset
     - A word in stripe 3 at the first reset cycle is forwarded by stripe 4
       one cycle later, while stripe 5 is still in reset, because ``rst_n``
       must stay low for at least two cycles.
     - proved equivalent under the interface's reset rule

The proofs use sby (k-induction with Yices). Each miter holds the original
RTL and a copy with the mutation made by a patch, asserts equal outputs in
every cycle from a start of zeros, and adds assertions that pair every
register of the two designs, with a condition where the mutant loads a
register that the original leaves alone. Flops behind a clock gate are
modelled as flops with a load enable (the gate's enable or ``scan_en``),
which is the gate's function in a cycle model. The ALU results, the
carry-save sum of each multiplier and its final adder are cut and taken as
one function of their inputs for both designs, so that the solver never
compares two multipliers. Every part of the fabric that a miter leaves out
is replaced by free inputs, and a cut or a free input only adds behaviour, so
a proof with them also holds without them.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Mutant
     - Miter
     - Result
   * - tile 91
     - Two ``spf_stripe`` instances on the same inputs, ``scan_en`` and
       ``rst_n`` included, all outputs compared. The register pairing holds
       in every state with equal registers, so the result holds from any
       common start.
     - 1-step induction passes (87 s). With the compare against 5 instead of
       ``CONTEXTS``, BMC finds unequal outputs at step 7.
   * - top 102
     - The reset synchronizer, control groups 3 to 5 and stripes 3, 4 and 5
       of the RTL, with stripe 4 and stripe 5 once as original and once with
       the mutant. Every other input is free, and ``rst_n`` is generated low
       for at least two cycles. Stripe 4 drives nothing but stripe 5, so equal
       east pins of stripe 5 mean equal ports of the fabric.
     - 4-step induction passes (498 s). With a one-cycle pulse on
       ``rst_n``, BMC finds unequal east pins of stripe 5 at step 6.
   * - top 97
     - The reset synchronizer, control groups 0 to 5, the feeder and stripes
       0 to 5, and control groups 6 and 7, stripes 6 and 7 and the output
       buffer's logic once as original and once with group 6 mutated. Group
       6's input selection, the feeder's row issue and data, stripe 0's
       configuration pins, ``scan_en`` and the buffer's read are free, and
       ``rst_n`` is free. The buffer's write enable, address and data (the
       data in write cycles), its read side and stripe 7's ``scan_out`` are
       compared. Invariants tie the held bits to an empty fabric: register 1
       of group 6 differs only while no valid row is in flight, and a later
       stage differs only ahead of an invalid row.
     - 1-step induction passes (177 s). With stripe 6's ``w_valid`` free,
       BMC finds unequal buffer write data at step 27.
   * - top 98
     - The reset synchronizer, the parser, the skip controller, the loader,
       control groups 0 to 6 and stripes 0 to 5, and stripe 6 once as
       original and once as mutant. The input buffer's head beat, the
       credits, the acknowledge queue's full flag, the configuration store's
       read data, the rows issued, the stored programs' valid bits and masks,
       stripe 6's row pins, ``scan_in``, ``scan_en`` and ``rst_n`` are free.
       Every east pin of stripe 6 is compared, which are its only outputs.
       Invariants follow each word from the loader to stripe 6's write
       register: it is the running LOAD's word, or a word left by a reset,
       which is never valid and exists only while nothing is selected. A
       slot word that differs lies in a slot that stripe 6 cannot use, or in
       the running LOAD's slot before its words for stripe 6 are written, and
       no selection on its way to stripe 6 names such a slot.
     - 1-step induction passes (108 s). With stripe 6's ``ctl_enable`` and
       ``ctl_context`` free, BMC finds unequal east pins at step 72, after a
       reset cuts a LOAD that leaves out stripe 6.

The proofs of 97 and 98 need no reset rule, and hold for a single-cycle
pulse on ``rst_n`` as well. Three steps lie outside the solver. Both copies
start from zeros, so the results hold for every state reached from that
start, with any input sequence, rather than from any common start as for 91.
The top's release counter is written out in each miter, since that part of
``spf_fabric`` cannot be instantiated alone, and must follow any change of
the RTL. The 97 miter compares the output buffer's write data only in write
cycles, which rests on the memory model (``rtl/macros/fakeregfile_64x64.v``)
storing only when its write enable is high. Each control run checks its
assertions only from the step given, because the solver spends minutes on
each earlier step, so the step is the first at which the control can show
and not one that the solver found to be the earliest.

The equivalence checker, given the synthesized tile with mutant 91 against
the original RTL, ended without an answer after its budget of 900 s, and a
PDR run on the miter without the register pairing did not finish either.

The proofs are in ``formal/``: each mutant's change as a patch of
``rtl/spf_stripe.sv`` or ``rtl/spf_fabric_ctl_chain.sv``, its miter and its
sby job with a proof task and a control task. ``make check-mutant-proofs``
copies the RTL, turns each clock gate into a load enable by script and
checks that no flop is left on another clock, applies each patch, and runs
the eight tasks. It passes only when the four proofs pass and the four
control runs fail at the step given above. A time-out or an undecided proof
fails it. ``make signoff`` runs it as the step ``mutant-proofs``. The times
in the table are those of a run of the target at commit 890ed5f (24 min 59 s
in all, beside four DRC draws and the run below).

Each proof was also seen to fail on a mutant that is not equivalent. Given
the control patch in place of mutant 91
(``M91_PATCH=formal/m91/control.patch``), the proof of 91 ended undecided at
commit 0032004. At commit 890ed5f, given a group 6 that inverts register 1's
mask on every shift (``M97_PATCH=formal/m97/inverted_mask.patch``), the
induction of 97 failed on the invariant that register 1 differs only in an
empty fabric. Given a stripe 6 that writes the words meant for stripe 7
(``M98_PATCH=formal/m98/wrong_target.patch``), the induction of 98 failed on
the invariant of the words in flight. Both ended undecided, and the target
failed with ``6 passed, 2 failed``.

Hierarchy
---------

The hierarchy checks of ``make-signoff-9`` time the top on the tile's Liberty
views and flat, with the tiles' netlists and parasitics, over the same paths.
Every case agrees within 0.05 ps. The worst setup path at SS runs from
``m_axis_tready`` to the drain's output clock gate, and the worst hold path at
FF from ``s_axis_tdata[21]`` into the input buffer.

======  ======  ==============  ==============  =============  =============
Mode    Corner  Setup, views    Setup, flat     Hold, views    Hold, flat
======  ======  ==============  ==============  =============  =============
func    SS      81.7 ps         81.7 ps         27.1 ps        27.1 ps
func    TT      157.2 ps        157.2 ps        16.1 ps        16.2 ps
func    FF      194.2 ps        194.2 ps        5.7 ps         5.7 ps
shift   SS      259.9 ps        259.9 ps        27.1 ps        27.1 ps
shift   TT      405.7 ps        405.7 ps        16.1 ps        16.2 ps
shift   FF      483.9 ps        483.9 ps        5.7 ps         5.7 ps
======  ======  ==============  ==============  =============  =============

The flat worst of the whole design lies inside a tile for setup, 47.9 ps at SS
in ``u_stripe0`` (an adder into ``alu_result_r3``), which the tile's own
sign-off covers, and is the path above for hold. Across the nine boundaries
the worst hold is 14.0 ps (``func``) and 13.3 ps (``shift``) at FF and
52.2 ps and 50.8 ps at SS. The worst flat setup across them is 394.3 ps at
SS, and 96.9 ps would remain with both tiles at their whole port budgets.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Tile
     - Top
     - Limit
   * - Setup slack, ``func``, SS
     - +50.3 ps
     - +79.0 ps
     - 0
   * - Hold slack, ``func``, FF and SS
     - +5.0 and +17.7 ps
     - +3.0 and +23.0 ps
     - 0
   * - Setup slack, ``shift``, SS
     - +4,237.3 ps
     - +258.7 ps
     - 0
   * - Static IR drop at SS, VDD and VSS
     - 0.475% and 0.435%
     - 1.795% and 1.965%
     - 0.65% and 2.35%
   * - Clock insertion, SS
     - 207.0 to 223.1 ps
     - 412.2 ps, port to latest flop
     - 250 ps and 595 ps
   * - Clock insertion, TT and FF
     - 150.2 to 165.5 ps, 117.7 to 132.7 ps
     -
     - 250 ps
   * - Clock skew
     - 16.1, 15.3 and 15.0 ps at SS, TT and FF
     - 68.6 ps across the block
     - 60 ps and 100 ps
   * - Spread of the tile clock pins
     -
     - 7.7 ps
     - 20 ps

The tile's clock figures come from the project's clock report on the routed
tile, and the top's from flat timing of both netlists in the hierarchy
checks. The tile's insertion at SS lies above the target of about 170 ps,
although within the limit. Further DRC draws on the released layouts
covered all 48 of the tile's windows and all 800 of the top's without a
violation (``drc-windows``).

Folded top
----------

The folded top (the Stanchion-SPF specification, section Derivative: folded
outline) is the one-row top's netlist in another outline, so its function
checks are those of the one-row top: the sign-off runs the same benches,
coverage, mutants and gate-level runs on it, and the four-state reset check
and the mutant proofs are of the same RTL. What the outline changes is
checked on its own layout. These figures are those of the release run
(``make-signoff-10``, ``runs/release-2.1.rst``), whose folded layout equals
that of ``folded-signoff-2`` byte for byte.

The hierarchy checks (``make folded-check-hier``) time the folded top on the
tile's views and flat:

======  ======  ==============  ==============  =============  =============
Mode    Corner  Setup, views    Setup, flat     Hold, views    Hold, flat
======  ======  ==============  ==============  =============  =============
func    SS      35.9 ps         35.9 ps         23.7 ps        23.7 ps
func    TT      130.2 ps        130.2 ps        12.9 ps        12.9 ps
func    FF      181.2 ps        181.2 ps        6.8 ps         6.8 ps
shift   SS      304.6 ps        304.6 ps        23.7 ps        23.7 ps
shift   TT      447.0 ps        447.0 ps        12.9 ps        12.9 ps
shift   FF      527.6 ps        527.6 ps        6.8 ps         6.8 ps
======  ======  ==============  ==============  =============  =============

The worst setup path at SS runs from ``m_axis_tready`` into the drain, and
the worst hold path from ``s_axis_tdata[109]`` into the input buffer. Across
the nine boundaries, the turn from tile 3 to tile 4 among them, the worst
hold is 33.0 ps (``func``) and 36.1 ps (``shift``) at FF, and 72.3 ps and
82.0 ps at SS. With both tiles at their whole port budgets, 24.2 ps of setup
would remain at the turn, and 24.5 ps and 30.9 ps of hold at boundary 8 at
FF and SS.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Figure
     - Folded top
     - Limit
   * - Setup slack, ``func`` and ``shift``, SS
     - +36.7 ps and +308.5 ps
     - 0
   * - Hold slack, ``func``, FF and SS
     - +4.6 and +24.0 ps
     - 0
   * - Tile clock pins, spread at SS, TT and FF (flat)
     - 17.5, 18.6 and 18.8 ps
     - 20 ps
   * - Root to latest flop, block skew (flat, worst corner)
     - 378.8 ps, 73.4 ps
     - 595 ps, 100 ps
   * - Turn from tile 3 to tile 4 at SS, worst bit, routed
     - 92.1 ps against 103.3 ps
     - 104 ps less spread and OCV
   * - Static IR drop at SS, VDD and VSS
     - 1.706% and 1.866%
     - 2.35%
   * - Drop estimate at the floorplan, VDD and VSS
     - 1.50% and 1.64%
     - 2.35%
   * - SLVT share, keep-out
     - 3.0%, no cell and no net
     - 32%, none
   * - Cells in the channels, channel width
     - 0, 10.098 um
     - 0, 12 um
   * - Scan shift, four-state reset
     - 8 of 8 chains, pass
     - every chain
   * - Die area, starting utilization
     - 78,228.1 um2, 52.0%
     - 78,586 um2, 52%

``make folded-check-floorplan`` passed every item on the placed top, the
track of every tile pin at both orientations included, and failed 36 times
on a copy with the south row on the plain grid (``runs/folded-floorplan.rst``).
The hand-off's name check passed 8 of 8 views and failed on a LEF that keeps
``MACRO spf_fabric``.

``make signoff`` checks both tops' channels (``make fabric-channel-cells``
and ``make folded-channel-cells``, 0 cells each in ``make-signoff-12``) and
the hold cells of all three levels against their targets (``make
hold-report`` and ``make folded-hold-report``: 530, 488 and 617). The
one-row channel check failed on release 2.0's layout (380 cells, run
``readings-2.0``) and on release 2.2's (7,608), and the hold reports on
release 2.2's tops (752 and 1,936).

Open items
----------

* Mutant 102 of the top is proved equivalent only for inputs that keep the
  interface's reset rule. After a single-cycle pulse on ``rst_n``, the word
  that stripe 4 forwards reaches stripe 5 and the stripes after it, where only
  the top's invalidation of every slot at reset hides it, and no proof covers
  that case.
* The sign-off's own mutant check still counts 91, 97, 98 and 102 as
  survivors, since its proof showed none of them equivalent. The proofs of
  ``formal/`` stand beside it.
* Since release 1.1 the memories' read clocks run only in the cycles that
  read, so the project's model of ``fakeregfile_64x64`` no longer makes read
  data unknown after an edge without a read, and the testbenches can no
  longer see a register that captures read data a cycle late. The input
  buffer, the loader and the drain capture read data only in the cycle after
  a read, which was read in the RTL but is checked by no test (the
  Stanchion-SPF design review, finding MC-1).
* A mutant that ties a memory clock gate's enable high would survive, since
  it restores the clocking of release 1.0 with the same function. The
  sign-off's draw held none, and no proof covers it.
* The fabric bench fails every run in the four-state simulator with the
  kit's model of ``fakeram_256x64``, whose write ORs into the stored word,
  while the sign-off's copy of the model replaces it (``bench-sim-2.0``).
  The project has no model of its own for that memory, so ``make bench-sim``
  stays a listed miss, and the four-state reset check and the scan shift
  also read the kit's model.
* The spares' outputs reach nothing, so the equivalence checks and the
  gate-level runs cannot see a fault inside a spare. The sign-off's structure
  check passes with them in and notes none, so it cannot tell an unused spare
  from a cell whose load was lost. The floorplan check and the spare maps hold
  the spares to the plan instead.
* The spare flops are outside the scan chains. A change that uses one makes a
  register that the scan trace reports as a fault until it is stitched or
  listed.
* The spares' reach is measured on the placed layout. The clock buffers,
  hold cells and repair buffers added later are not held to it, and tie cells
  are left out, since they hold constants. On release 1.2's top the ties of
  unused tile inputs stood in the channels, 54 um or more from any place a
  group may take (``spare-cells``). That distance was not measured again on
  release 2.0's top.
