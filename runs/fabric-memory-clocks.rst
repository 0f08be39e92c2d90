Top level memory clocks and hold repair
=======================================

Release 1.0's top drew 126.86 mW on the sign-off workload. Its own cells
drew 40.69 mW, of which the six memories' models gave 30.68 mW, the same
internal power for each memory of a kind whether it was accessed or not:
2.977 mW for each configuration store and 5.951 mW for each register file,
drawn at every clock edge. Hold repair had added 2,888 cells (named ``hold``
and a number), three to five on each write input of the memories, whose
models ask for 50 ps of hold at every corner. This record follows the
attempts that took them back. Each was judged on a full layout of the top
(``make fabric-final``), the later ones by partial sign-off runs (``signoff
run signoff/spf_fabric.toml --only power,ir,slack,clocks,electrical``, with
its own ``--out``).

Hold cells are counted in the routed DEF by ``scripts/hold_buffers.tcl``,
power by group from the sign-off's ``power/instances.tsv`` by
``scripts/power_groups.py``, and the memories' paths by
``scripts/memory_timing.tcl`` (``make fabric-memory-timing``).

Diagnosis
---------

In release 1.0 the hold cells ended at these pins:

================  =====  ========
End class         Cells  End pins
================  =====  ========
Memory inputs     1,022  388
Data inputs (D)   1,410  291
Scan inputs (SI)  260    187
Output ports      44     44
Other             152    146
================  =====  ========

The memories' clock pins hung on the register tree beside the registers
around them, so a write path of one flop and a little logic met the 50 ps
hold only with buffers. Most data-input cells were on the output capture
registers behind tile 7 and on the ``s_axis`` capture registers, padded at
global route although few ends there missed hold.

Attempts
--------

a. Memory clock gates (commit 2dca031). Each memory clock pin is driven by
   the project's clock gate, enabled only in the cycles that access it. The
   specification states when each clock runs, the change was reviewed
   (``doc/design_review.rst``, findings MC-1 to MC-7), and the fabric
   testbench passed all 15 runs at RTL with it.

b. Gates two levels above the nearest leaf. The flow took the gates off the
   clock before the tree and clocked each from the tree above the nearest
   ungated leaf. The instantiated ``ICGx1`` drove the 25 fF clock pin with
   163 ps of slew at FF, and the memories were clocked 100 ps after the
   registers at SS::

      clock: slow: tile pins at 214.1 ps, tile insertion 210.9 ps, registers at 435.2 ps, lag 10.2 ps, memories at 538.8 ps

   Hold repair added 2,801 cells. Dropped.

c. Sized gates, three levels up. The flow now sizes each memory gate to
   ``ICGx4_ASAP7_75t_R``, stands it beside the clock pin that it drives and
   clocks it three levels above the leaf. The memories then came 25 ps
   before the registers at FF. Memory-input cells fell to 37, but the
   total was still 1,649, of which the global-route repair added 925 for
   13 ends that missed.

d. Early gated branch. The drain's output registers, behind their own clock
   gate, were clocked 42 ps before the reference register in the routed
   layout, which cost hold cells on every ``m_axis`` output. A register
   clock gate whose registers come early now gets delay buffers ahead of it
   (one here). The cells moved from the outputs to the output stage's inputs
   (1,701 in all), since the estimate at the tree stage showed only 7.8 ps.

e. Repair only the ends that miss. Hold repair now leaves ends that meet the
   margin alone, as in the tile. The top held 546
   hold cells, but sign-off failed hold at FF and TT on the ``s_axis``
   capture registers::

      fail hold/func/FF: -0.004944 ns (at least 0), s_axis_tvalid to u_inbuf.in_valid$_SDFF_PP0_/D; 10 of 9437 endpoints miss, by 0.01349 ns in all

   The flow had the same path at +2.8 ps. The port budgets count from one
   reference register, which the flow's session with both corners chose
   for the two corners together (232.7 ps at FF) and the sign-off for FF
   alone (224.4 ps).

f. ECO at the top. The top now runs the tile's ECO stage on the extracted
   routes, repairing every end under 12 ps, the 6 ps margin and the 8.3 ps
   between the two reference registers. It added 380 cells on 408 ends, and
   sign-off met hold (run ``fabric-memclk-f``).

Results
-------

Power is that of the sign-off workload in mW, slack from sign-off in ps.

================================  =============  =============
Figure                            Release 1.0    Attempt f
================================  =============  =============
Placed cells                      18,408         15,905
Hold cells                        2,888          926
… at memory inputs                1,022          67
… at data inputs                  1,410          376
… at scan inputs                  260            291
… at output ports                 44             92
… other                           152            100
Memories (models)                 30.680         21.378
… each configuration store        3.109          0.344
… each input buffer               6.11           5.28
… each output buffer              6.12           5.06
Flops                             4.650          4.642
Clock buffers and gates           2.127          2.173
Hold cells                        1.027          0.134
Other buffers                     1.535          1.524
Combinational                     0.674          0.692
Top's own cells                   40.693         30.543
Top with tiles and 3 mW a memory  126.86         110.62
IR drop VDD / VSS (%)             1.883 / 2.048  1.670 / 1.823
Setup at SS                       +56.6          +110.6
Hold at FF                        +7.8           +4.6
Hold at SS                        +22.0          +21.9
================================  =============  =============

The memories' paths on the final layout (``make fabric-memory-timing``),
with the mean arrival of each memory's clock pins:

=================  ========  ========  ==============  =============  =============  ============
Memory             Clock SS  Clock FF  Write setup SS  Write hold FF  Read setup SS  Read hold FF
=================  ========  ========  ==============  =============  =============  ============
``u_cfgstore_hi``  375.9     220.2     333.8           15.2           490.7          154.0
``u_cfgstore_lo``  383.3     227.6     377.0           23.4           530.4          165.2
``u_inbuf_hi``     374.5     218.8     376.5           29.8           576.3          153.5
``u_inbuf_lo``     355.5     209.8     489.4           17.6           605.8          144.7
``u_outbuf_hi``    363.9     211.6     206.3           12.6           563.6          153.5
``u_outbuf_lo``    366.2     213.9     275.4           12.4           447.0          155.6
=================  ========  ========  ==============  =============  =============  ============

Attempt f meets every target of the top: 926 hold cells (at most 1,060),
110.62 mW with the tiles at 7.76 mW each and every memory counted at 3 mW
more (at most 118 mW), and 1.670% of drop on VDD and 1.823% on VSS on the
bump array of the integration notes (at most 2.5%). The memories' clock pins
come 30 to 57 ps before the registers' target at SS and 15 to 33 ps before
it at FF, and the block skew is 73.6 ps at SS (35.0 ps in release 1.0,
limit 100). Clock times are the mean arrival at each memory's clock pins, in
ps, and slack is the worst over the memory's pins, in ps.

``scripts/memory_timing.tcl`` fails when a memory path misses or is untimed.
Given a copy of the functional constraints with a 300 ps period, it failed
as it should::

   memory_timing FAIL: u_outbuf_lo.u_macro misses by -328.6 ps
   memory_timing: FAIL, 11 misses or untimed memories at SS

Not run here: the top's whole sign-off and the flat checks, which the
release run covers.
