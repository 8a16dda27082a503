R17: registers at both ends of the band (top RTL revision)
============================================================

On the extracted wires of R14's routed top, four classes of failing paths were RTL paths that
crossed the band and then went through logic or into a clock gate's enable in the same cycle.
This record gives the revision that ends each such crossing in a register, its review and its
verification. It has not been laid out yet.

Cause
-----

===============================================================================  ========  =================================
Path (R14, SS, extracted wires)                                                  Slack     What crossed the band
===============================================================================  ========  =================================
``u_lane1.read_valid_reg`` to a slot gate of ``u_md_rec``                        -135.9    520 ps of wire, then the slot
                                                                                           decode into a gate clocked 217 ps
                                                                                           early
``u_record_arbiter.credit[2]_reg`` to ``u_lane1.read_enable_reg``                -103.0    480 ps of arbiter logic, then
                                                                                           430 ps of wire
``lane_counts[356]_reg`` to ``s_axil_rdata[4]_reg``                              -84.6     the 768-to-32 read mux, core_clk
                                                                                           to reg_clk (1 ns)
``u_lane0.u_coalescer.idle_limit_q[4]_reg`` to ``u_lane2.record_data[103]_reg``  -104.9    one flop for all four lanes after
                                                                                           synthesis merged them
===============================================================================  ========  =================================

The grant flop was named after the lane's input net by synthesis, so the placer put it beside
lane 1 with the arbiter's logic in front of it. Synthesis had also merged each lane's
``flush_q`` and every lane's and slice's ``clear_q`` into one flop.

Change
------

* The grant is one kept register per lane at the arbiter
  (``u_record_arbiter.g_lane[n].grant_q``), and each lane registers it again beside its macros
  (``u_record_queue.read_enable_q``). Each lane keeps its own read pointer, so only the grant
  crosses the band.
* The record port registers the lanes' read valid and their merged read data
  (``u_md_rec.read_valid_q``, ``read_data_q``) before its slot gates.
* A counter read registers a one-hot select at the west end, again in each column, picks the
  word in the column and registers it there (``column_words``), and registers the four column
  words at the west end. The placement holds the column words above their column.
* Synthesis keeps every lane's ``idle_limit_q``, ``flush_q`` and ``clear_q`` and every slice's
  ``clear_q`` apart.

The loop from grant to pop grows from four to six edges. ``reserved`` still counts every record
from grant to pop, so the four-entry buffer cannot overflow, and the port carries four records
in seven cycles against at most one in four that the lanes make on average. Records reach the
port two cycles later (an uncontended miss at L + 22), and a read returns the counter as it
stood three core cycles before ``rvalid``, one ``reg_clk`` cycle later than before, with every
bit taken at one edge. The probe round trip is unchanged at 11.

=========================================  ===========================  ===================
Top, synthesized                           R11 netlist                  R17
=========================================  ===========================  ===================
Cells                                      33,057                       32,814
Flops                                      9,377                        9,886
Clock gates                                132                          132
Registers merged across lanes or slices    ``idle_limit_q`` 4 to 1,     none
                                           ``clear_q`` 8 to 1,
                                           ``flush_q`` 4 to 1
Record loop, grant to pop                  4 edges                      6 edges
=========================================  ===========================  ===================

The added flops are 130 on the record path, 321 on the counter read and 58 copies that are no
longer merged. The tile's netlist is unchanged.

Review and verification
-----------------------

A reviewer who had no part in the change worked the record loop and the counter read through
cycle by cycle (``doc/design_review.rst``, T1 to T5). Three faults were in the documents (a
credit edge, the counters after a core reset, and the record port's rate for records still in
the lane queues) and are fixed. No fault was found in the loop's flow control, record order,
resets or the AXI4-Lite handshake. The review's two stand-alone simulations ran outside the
repository.

The first bench run on the revised RTL failed two checks that held the old latencies:

.. code-block:: text

   FAIL  bench  14 of 16 items passed
     fail run/test=round_trip: lane 0 miss took 22 cycles from last beat to md_rec, LANE_RT_MAX 11 + 9
     fail run/test=counters: LANE_BLOCKS reads 0 after a clear taken at 4799 and an increment at 4803

The testbench was then brought to the revised specification from its text, and new checks were
added for the read handshake (``rvalid`` two core edges after the address transfer), the
counter sample point with carries in flight, ``LANE_RECORDS`` against ``md_rec_valid``, the idle
and flush edges, and the record rate with all four lanes making records and after a long
``md_rec_ready`` stall. Each new check was seen to fail with its constant moved by one.

================================  ========================  ========================
``--only design,bench,...``       R11 RTL                   R17
================================  ========================  ========================
Bench                             16 of 16                  16 of 16
Lines, branches                   100%, 99.60%              100%, 99.61%
Mutants, all and control          27 of 30, 20 of 20        29 of 30, 20 of 20
================================  ========================  ========================

The surviving mutant is the router's reset register stuck at 0 (``rtl/insert_router.v``), which
was listed before: the skid buffer registers the same reset at the same edge, and a masking
argument without a proof is all we have. The four-state reset check passes on the RTL and on
the synthesized netlist, and scan insertion gives eight chains with one clock change.

First placement and clock stage
-------------------------------

At the end of this session the revised top was synthesized, placed and given its clock tree with
the flow's scripts (4 threads, R13 tile views; flow figures, placement estimates):

=====================================  ===========================  ===========================
Top A0, SS                             R11 netlist (R14 clock DB)   R17 netlist
=====================================  ===========================  ===========================
Clock stage, before repair             -197.0 ps, TNS -28,070 ps    -141.6 ps, TNS -4,666 ps
Clock stage, after repair              -57.9 ps, TNS -335 ps        -55.0 ps, TNS -341 ps
``core_clk`` mean, spread              n/r                          798.1 ps, 72.0 ps
=====================================  ===========================  ===========================

Before repair the failing sum fell to a sixth. After repair the worst paths all start at the
metadata port (``md_ins_valid`` into the slot clock gates of ``u_md_ins``, -55.0 ps, and
``md_rec_ready``), the clock gates clocked early again, not the band crossings.

Not run
-------

Global and detailed routing of the revised netlist, its sign-off, gate simulation, and the B0
levels on it.
