Fabric cycle figures on the RTL
===============================

These figures were measured on the top-level RTL at commit 58e4b4d with a
scratch testbench that is not part of the repository (STORE, LOAD, SELECT
and rows against the element reference, in the simulator and in Verilator,
CONTEXTS 2 to 6). They are repeated in the specification, which cites this
record.

=================================================  =====================================
Figure                                             Value
=================================================  =====================================
``rst_n`` falling to ``s_axis_tready`` low          3rd rising edge
``rst_n`` rising to ``s_axis_tready`` high          exactly the 7th rising edge
``s_axis`` row handshake to its ``m_axis`` beat     50 cycles, ``m_axis_tready`` high
Credit loop                                        52 cycles (returned after 51)
Rows with ``m_axis_tready`` high                    300 rows in 300 cycles
Mid-stream SELECT and LOAD switching               808 beats in 808 cycles
Wait before a LOAD into a slot                     48 cycles after its last row
=================================================  =====================================

The committed fabric testbench confirms the throughput (``FIGURE
rows_per_kcycle 1000`` in its workload run) and that a beat is taken in the
first cycle that ``s_axis_tready`` is high after a reset, and its reset run
sees ``m_axis_tvalid`` low from the 4th cycle after ``rst_n`` falls. The
other figures were not measured by a committed test.
