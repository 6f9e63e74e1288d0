Scan shift and reset simulations
================================

Two simulations of ours cover what the sign-off command does not judge. The
scan shift simulation pushes a pattern through every chain of both levels'
layout netlists. The four-state reset simulation starts ``mvu_top`` with every
register unknown and requires that no control output is unknown once a reset
has been asserted. Each make target prints one line with its verdict and fails
when the check fails or cannot run.

================== ==========================================================
target             run
================== ==========================================================
scan-shift-stripe  partition netlist, 4 chains
scan-shift-top     top netlist with the partition's netlist in each of the
                   four instances, 19 chains
reset-x-rtl        ``mvu_top`` RTL
reset-x-netlist    netlists of the top and the partition at the scan shift's
                   stage
partition-latency  the bench's workload run on the RTL, with stripe 0's
                   banks and result port watched
sim-checks         the five runs above
scan-shift-broken  partition netlist with two links of chain 1 crossed, must
                   fail
reset-x-broken     RTL with the reset of ``m_vout_tvalid`` removed, must fail
partition-latency- RTL whose stripe result leaves one cycle late, must fail
broken
================== ==========================================================

``make test-checks`` runs the three bad inputs along with the other checks' own.

Scan shift
----------

The netlist is written by OpenROAD from the DEF of one layout stage
(``SCAN_STAGE``, by default ``3_4_repair``, the last stage the flow builds so
far). Chain lengths are counted in the lists that stitching writes for the
partition and for the top.

The testbench holds ``scan_en`` and ``test_mode`` at 1 and both resets
released, and runs ``clk`` and ``ring_clk`` together at the 40 ns shift period.
Every chain gets a pseudo-random stream of its own, twice as long as the
longest chain, and all chains shift at once. A chain of L flops passes when
its ``scan_out`` shows bit n - L of its stream after every rising edge n from
L on. A chain that is longer or shorter, inverts, carries another chain's bits
or is reset while shifting therefore fails, and the testbench reports the
offset at which its stream does appear, if anywhere. The SRAM models hold no
data, read as unknown and count every clock edge at which an enable is not
held low. One such edge fails the run.

Standard cells are modelled from the kit's Liberty, in which every flop
updates with a nonblocking assignment. The kit's own gate models update in the
same step as the clock, so a flop behind a clock gate or a clock buffer could
take its neighbour's new bit in a zero-delay run. The clock gate cell, which
the Liberty conversion leaves out, has a model of ours.

The top is shifted flat, so chains 0 to 15 pass through the top's wiring and
through the partitions, and chains 16 to 18 through the top's own flops. With
``test_mode`` at 1 the reset synchronizers are bypassed, which design review
finding DR-5 relies on. In one run by hand with ``test_mode`` held at 0, the
synchronizers' second stages shifted pattern bits into the core reset and 15
of the 19 chains failed. That run is not a make target.

=============================== ============ ================================ ======= ==========
netlist                         stage        chain lengths                    result  run time
=============================== ============ ================================ ======= ==========
``mvu_stripe``                  3_4_repair   4 x 2,200                        pass    5 s
``mvu_top``, flat               3_4_repair   16 x 2,200, 936, 936, 314        pass    15 s
``mvu_stripe``, crossed links   3_4_repair   chain 1 shows its stream after   fails   7 s
                                             1,200 cycles, not 2,200
=============================== ============ ================================ ======= ==========

Run times include compiling the netlist. The same partition run also passed
under Verilator, in two states, so the testbench does not depend on the
simulator.

What the scan shift does not cover:

- Timing. Cells have no delay, so setup and hold in shift are left to the
  sign-off command's ``shift`` mode.
- Later layout stages. Until the clock tree and routing exist, the run uses the
  placed netlist. ``make scan-shift SCAN_STAGE=NAME`` runs it on the DEF of a
  later stage, and the Liberty models stay race-free behind a clock tree.
- Capture and fault coverage. No capture cycle is applied and no pattern set
  is graded.
- The macros, whose models only check that shifting never enables them.

Four-state reset
----------------

Every register of ``mvu_top`` starts unknown. Both resets are asserted 1 ns
into the run, before the first clock edge. The core reset is released after
five ring clock cycles and the ring reset 11 ns later. Traffic then runs for
about 470 core cycles: luma beats from a ``tuser`` on, a block-vector beat
every third cycle, and on the ring alternately a read of ``STATUS`` from node
0x01 and a packet for node 0x02. The core reset is then asserted alone for
about 200 ns, and later the ring reset alone for about 400 ns, both while the
traffic goes on, and each is followed by the same traffic again.

``s_luma_tready``, ``s_bvec_tready``, ``m_vout_tvalid``, ``m_vout_tuser`` and
``m_vout_tlast`` are sampled at every falling edge of ``clk`` and
``ring_out_valid`` at every falling edge of ``ring_clk``, from the first
assertion to the end. An output that is X or Z in any sample fails the run, so
the outputs must also be known while a reset is held.

The netlist run takes both levels' netlists from the DEF of the scan shift's
layout stage (``SCAN_STAGE``), so ``make signoff`` starts the final netlists,
with their scan flops, clock trees and repair and hold buffers, from unknown
state. It uses the same cell models as the scan shift. Both runs use the kit's
behavioural SRAM models.

=============================== ======= =========================================== ==========
design                          result  samples                                     run time
=============================== ======= =========================================== ==========
``mvu_top`` RTL                 pass    1,890, all known                            under 1 s
final netlists                  pass    1,890, all known                            8 s
RTL, one reset removed          fails   1,560 of 1,890 unknown (``m_vout_tvalid``   under 1 s
                                        from the first sample on)
=============================== ======= =========================================== ==========

What the reset simulation does not cover:

- Data outputs. ``m_vout_tdata``, ``ring_out_data`` and ``scan_out`` may stay
  unknown.
- Function. Whether the outputs have the right values after a reset is the
  top-level testbench's job.
- Unknowns hidden by the RTL. An ``if`` on an unknown condition takes its
  ``else`` branch in RTL, which the netlist run partly makes up for.
- Timing. The netlists run without delays, and reset recovery and removal
  are judged by static timing.

Partition latency
-----------------

The requirements allow a partition at most 11 cycles from a window's SRAM
read to the pixel's vector at the partition port. The bench's workload run,
built with ``PARTITION_PROBES`` defined, watches stripe 0's four banks and its
result port from inside the design, which the sign-off command's bench run
does not allow, so only this target builds it. The first pixel of a row is the
one whose window is read last: the row-start window reads the four streams'
new pairs in its eight cycles, right after the frame n prefetch. For each of
the workload's 64 rows the run counts the cycles from the clock edge that
registers the window's eighth read into a bank to the edge that loads the
row's first vector into the partition's output register, and fails when the
worst exceeds 11 or when a row cannot be traced.

=============================== ======= =========================================== ==========
design                          result  figure                                      run time
=============================== ======= =========================================== ==========
``mvu_top`` RTL                 pass    11 cycles, worst of 64 rows                 3 s
RTL, result one cycle late      fails   12 cycles                                   4 s
=============================== ======= =========================================== ==========

What the latency run does not cover:

- Stripes 1 to 3 and the netlists. The probes name RTL signals of stripe 0,
  and every stripe runs the same schedule.
- Pixels whose window words were read earlier. They wait in the stream
  registers, so their time from the read to the port is longer, and the
  figure stands for the pipeline from the last read to the port.
- Counting. The figure counts the cycles between the two clock edges. Counted
  as register stages, both ends included, it is 12.
