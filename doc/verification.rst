================================
Stanchion-SPF verification plan
================================

Stanchion-SPF is verified against a reference model at both levels. The stripe
tile has its own testbench, which checks the tile's pins cycle by cycle, and
the fabric top has a second testbench, written from the Stanchion-SPF
specification by someone other than the RTL's author, which checks the
streams. Beside the sign-off, a few scripts of the project's own cover what the
sign-off command does not measure.

Nothing in this plan has run yet. Every table has a Status column, and a result
is entered there only with the run that produced it.


Reference model and vectors
===========================

The element semantics are executable in ``model/spf_ops.py``. It encodes and
decodes configuration words, applies the illegal-word rule, computes one
element and one stripe for a row, and computes a program's condition summary
and effective mask. The Stanchion-SPF specification, sections Element
semantics and Stripe skipping, states the same rules, and the model is the
reference where a test needs a value.

The fabric's stream behaviour is modelled on top of it. The stream model takes
the input beats one at a time in order, as the Stanchion-SPF interface, section
Output stream, allows. It executes each packet with the checks in their order,
keeps programs, slots and the selection, and applies the stripes to each row.
Its output is the expected sequence of row and acknowledge beats, which does
not depend on the timing of ``s_axis_tvalid`` or ``m_axis_tready``. A
testbench can therefore vary both freely and compare beat by beat.

A generator script beside the model writes the vectors into ``tests/cases/`` as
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
     - written, not yet exercised by a bench
   * - Stream model
     - packets, checks, programs, slots, selection, acknowledge order
     - not written
   * - Vector generator and ``tests/cases/``
     - one file set per run and seed
     - not written


Testbenches
===========

Both benches are self-checking. Each runs once per ``+test=NAME`` (random runs
add ``+seed=N``), prints its progress, ends with ``BENCH PASS`` or
``BENCH FAIL``, and has a watchdog. They use no DPI, write no files, override no
parameter and do not reach inside the design. Each bench has at most twelve
runs, all of them together under 10 s, and runs under Verilator
(``--binary --timing``) and the team's simulator. The sign-off repeats the runs
on the netlists and under mutation, and a mutant that survives gets a better
test.

Tile testbench
--------------

``spf_stripe_tb`` drives the tile's pins and compares ``e_data``, ``e_cond``,
``e_valid``, ``e_last`` and every ``e_cfg_`` output in every cycle, valid or
not, from the fifth cycle after reset.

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
     - not run
   * - ``opcodes``
     - Every opcode on every element, operands at the Q1.15 limits, shift
       amounts 0 to 15 from ``imm`` and from lanes, multiply ties and
       -1 x -1, MUL on odd elements and unused opcodes acting as PASS,
       reserved bits set.
     - none
     - not run
   * - ``predicate``
     - ``pred_en``, ``pred_sense`` and every ``pred_src``, compares predicated
       on and off, PASS words with ``pred_en`` set.
     - none
     - not run
   * - ``skip``
     - ``ctl_enable`` changing between consecutive rows, each row treated by
       its own setting, skipped rows leaving unchanged.
     - none
     - not run
   * - ``contexts``
     - ``ctl_context`` changing on every row across all slots, with the
       one-cycle lead at the north pins and no drain.
     - DR-04, DR-06
     - not run
   * - ``slots``
     - ``w_cfg_slot`` from ``CONTEXTS`` to 7 writes nothing and is forwarded.
       ``ctl_context`` of ``CONTEXTS`` or more passes the row through, which
       can be driven only when ``CONTEXTS`` is not a power of two.
     - DR-07
     - not run
   * - ``config_chain``
     - Forwarding with the target shifted, words with ``w_cfg_target[0]`` = 0,
       the write at the end of cycle c + 1, a row in cycle c + 1 reading the
       old word and one in cycle c + 2 the new one, back-to-back words into
       one slot.
     - none
     - not run
   * - ``reset``
     - Reset in mid-traffic with rows and words in flight, ``e_valid`` and
       ``e_cfg_valid`` at 0 in the next cycle, the first row after reset
       passing unchanged, the first word after reset written, slots kept.
     - none
     - not run
   * - ``random`` with ``+seed=1`` and ``+seed=2``
     - Random words, controls, rows and configuration traffic against the
       model.
     - none
     - not run

Fabric testbench
----------------

``spf_fabric_tb`` drives ``s_axis`` and ``m_axis_tready`` and compares every
``m_axis`` beat with the stream model. It also checks the AXI4-Stream rules on
both ports, that no beat is lost or repeated, and that ``s_axis_tready`` and
``m_axis_tvalid`` are 0 during reset.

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
     - not run
   * - ``skip``
     - The sequence of DR-01. A skip-requested stripe kept running because a
       later stripe consumes its bit. A skip-requested stripe that sets a bit
       while a later stripe consumes a different one, which is skipped (the
       example in the specification, mask 0xB7). Row results and the masks in
       the acknowledges.
     - DR-01, DR-14
     - not run
   * - ``store_overwrite``
     - STORE P, LOAD P into slot 1, SELECT 1, rows, STORE P' over P, under
       ``m_axis_tready`` back-pressure, every row against the model.
     - DR-02
     - not run
   * - ``acks``
     - Packets before the first row, packets back to back, more than four
       packets while ``m_axis`` stalls so that the acknowledge queue fills,
       and long back-pressure with 64 rows in the output buffer.
     - DR-03
     - not run
   * - ``tready``
     - ``m_axis_tready`` random, with one-cycle gaps and with long stalls,
       and gaps in ``s_axis_tvalid``.
     - DR-05
     - not run
   * - ``select``
     - A row in the first cycle after a SELECT. SELECTs back to back with no
       row and with one row between. A SELECT behind a row that waits for a
       credit, followed by a LOAD into the old slot.
     - DR-06, DR-13
     - not run
   * - ``malformed``
     - Every status code. STOREs short, long and cut by a row, then a LOAD of
       that program (INVALID). An illegal command discarded up to its
       ``tlast``. LOAD and SELECT with a slot of ``CONTEXTS`` or more or with
       the wrong length. Cases where two checks fail, to check their order.
     - DR-07, DR-17
     - not run
   * - ``reset``
     - Reset in mid-traffic with rows in the tiles, a packet partly taken,
       acknowledges queued and ``m_axis`` stalled. A two-cycle reset pulse.
       ``s_axis_tready`` rising at most 8 cycles after ``rst_n`` rises, a beat
       taken in that first cycle, no stray row afterwards, and no row lost or
       repeated when the output then stalls until both buffers are full.
     - DR-15
     - not run
   * - ``random`` with ``+seed=1`` and ``+seed=2``
     - Random streams of rows and packets, with random ``s_axis_tvalid`` and
       ``m_axis_tready``, against the stream model.
     - none
     - not run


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
       the east pins. The bench fails on any value other than 5.
     - at most 5
     - not run
   * - ``FIGURE rows_per_kcycle N``
     - The workload run counts the R rows delivered in a window of the stream
       that holds no configuration packet, with ``m_axis_tready`` held at 1.
       With t1 and t2 the cycles in which the first and the last of them are
       taken on ``m_axis``, N is 1000 x R / (t2 - t1 + 1), rounded down.
     - at least 1000
     - not run


Scripts beside the sign-off
===========================

The sign-off command checks each level against its limits. The scripts below
cover the targets that it does not measure. None of them has been written or
run yet.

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
     - tile, top
     - not run
   * - Four-state reset
     - A short simulation with every register unknown at the start. After
       reset, no control output is unknown (``e_valid`` and ``e_cfg_valid`` of
       the tile, ``s_axis_tready`` and ``m_axis_tvalid`` of the top).
     - tile, top
     - not run
   * - Flat timing
     - Setup at SS and hold at SS and FF, in ``func`` and ``shift``, on the
       flattened top with the tiles' parasitics, reported at each of the nine
       boundaries. The top's worst slack with the tile's Liberty at SS, TT
       and FF must lie within 10 ps of the flat figure at each corner.
     - top
     - not run
   * - Pin twins
     - Every east pin on the same layer as its west twin and within one
       track of it, and every pin on its side.
     - tile
     - not run
   * - Utilization
     - Placement utilization against the starting 58% (tile) and 52% (top).
     - tile, top
     - not run
   * - SLVT share
     - SLVT cells at most 32% of all cells.
     - tile, top
     - not run
   * - Keep-out
     - The 25 x 25 um keep-out at its position, with no cell inside and no
       wire or via on M1 to M4.
     - top
     - not run
   * - IR drop per level
     - The tile's drop at most 0.5% and the top's at most 2.5%, taken from
       each level's sign-off, and their sum at most 3% per rail.
     - tile, top
     - not run
   * - Skew against the plan
     - Tile pin to flop at most 250 ps (target 170 ps) and 60 ps of skew in
       the tile, tile pins within 20 ps at every corner, root to flop at most
       595 ps, 100 ps of skew across the block, and the top's flops and SRAM
       clock pins balanced with the tiles.
     - tile, top, flat
     - not run
   * - Stage slack at placement
     - No stage more than 5% of the period negative at placement, with scan,
       clock gates, OCV and uncertainty in.
     - tile, top
     - not run
   * - Floorplan and scan in CI
     - On the placed design and the flow's settings: utilization, keep-out,
       pin sides, macro orientation, scan chains and routing layers.
     - tile, top
     - not run
