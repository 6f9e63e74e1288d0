SO7: the clean run of release 1.1
=================================

SIGNOFF PASS at both levels, and every project check after them passed. The
whole target took 146 minutes.

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean worktree of
commit 1d52571, with an empty build folder, rebuilt both levels from synthesis
to GDS and hand-off views with the RTL of run M4, ran the sign-off command on
the partition and then on the top with ``--record``, and then the project's
own checks. Two earlier starts stopped: the first at the partition's design
check ("fail bench/runs: 17 runs (at most 12)"), which led to the five new
groups of cases running behind four earlier runs; the second was stopped by
hand when the scratch build of that bench showed the second case of a run
tripping the first case's check of ``s_luma_tready`` at its reset.

Partition
---------

SIGNOFF PASS, 29 checks passed; not applicable: frozen, rebuilt, levels,
faults and record (which wrote 14 figures to ``runs/signoff.csv``). The
partition's part took 71 minutes, mostly the bench's build and the gate-level
and mutant runs.

=============================== ============================ ============================
figure                          release 1.0 (SO4, R1)        release 1.1 (SO7)
=============================== ============================ ============================
logic cells (flops)             24,788 (8,800)               24,983 (8,809)
synthesized cells               26,497                       26,599
placed cells                    36,443                       36,741
setup slack, worst corner       +0.430 ns (slow: bank 0 read +0.462 ns (slow: ``rst_n`` to
                                to ``g_stream[0]``'s         the sequencer's tokens, reset
                                ``next_second``)             recovery)
hold slack, worst corner        +0.077 ns (fast)             +0.092 ns (fast)
workload power                  40.07 mW                     41.24 mW
static IR drop                  0.047%                       0.119%
die                             1,469.76 x 1,954.26 um,      1,470.24 x 1,954.26 um,
                                2,872,293 um2                2,873,231 um2
utilization (cells and macros)  52.8%                        52.9%
wire length                     2,903,962 um                 3,068,156 um
clock skew                      0.154 ns                     0.164 ns
mutants, control mutants        29 of 30, 20 of 20           29 of 30, 20 of 20
coverage, lines and branches    99.83%, 99.35%               99.84%, 99.09%
bench                           12 runs, 2.0 cycles/pixel,   12 runs, 2.0 cycles/pixel,
                                9,600 cycles                 9,600 cycles
=============================== ============================ ============================

The die is one site (0.48 um) wider, since the floorplan script sizes the core
from the synthesized cell area, and stays under the locked goal of
2,875,000 um2. The surviving mutant is release 1.0's (``token_two`` never
reset, reloaded by any reset's first edge). The sign-off command notes that
the runs took 51 s in all, over its 40 s.

Coverage fell on branches: the new branch of the schedule that keeps an
earlier frame's scheduled rows while it drops the cut frame's
(``rtl/mvu_stripe_line_schedule.sv:94``, the arm where the cut frame has
pushed fewer rows than wait) is never taken, since every cut in the bench
comes after the earlier frame's last row has started. A case with a cut in
line periods 0 and 1 right after a complete frame answers it; the release
runs judge the bench with it.

Top
---

SIGNOFF PASS, 30 checks passed; not applicable: frozen, rebuilt, faults and
record. The top's timing, power and IR drop rest on the partition's views and
abstract, as in release 1.0, and are estimates.

=============================== ============================ ============================
figure                          release 1.0 (SO5, R1)        release 1.1 (SO7)
=============================== ============================ ============================
logic cells (flops)             6,832 (2,419)                6,855 (2,419)
placed cells                    11,189                       10,420
setup slack, worst corner       +1.318 ns (slow:             +1.784 ns (slow: the output's
                                ``u_input``'s broadcast to   ``gather_valid`` to the
                                ``u_stripe3``)               histogram's step register)
hold slack, worst corner        +0.052 ns (fast)             +0.048 ns (fast)
workload power                  170.1 mW                     174.2 mW
static IR drop                  0.104%                       0.091%
die                             6,040.32 x 2,139.48 um       6,042.24 x 2,139.48 um,
                                                             12,927,252 um2
utilization (cells and macros)  93.4%                        93.3%
wire length                     1,427,778 um                 1,376,102 um
clock skew                      0.125 ns                     0.243 ns
mutants, control mutants        28 of 30, 20 of 20           28 of 30, 19 of 20
coverage, lines and branches    99.69%, 98.92%               99.70%, 98.76%
=============================== ============================ ============================

The two survivors of release 1.0 survive again (stripe 2's field-read cycles
and an arm of stripe 2's word packing, argued unreachable in run M2). A new
control survivor is ``fire`` inverted in the schedule's count of older rows
(``rtl/mvu_stripe_line_schedule.sv:145``, in ``u_stripe1``). With it the
count runs out early, so a complete frame's slots can be released while its
last rows still run, which only shows when the next vector frame reaches
those slots first. A scratch probe put the same change into every stripe
(the module, not one instance): 7 of the 12 runs then fail, first on
``s_bvec_tready`` or on the vectors of a frame's last rows. In stripe 1 alone
it looks unreachable from the ports: ``s_bvec_tready`` is the AND of the
four stripes, and stripes 0, 2 and 3, whose slots are still held, stop the
vector stream after about ten beats of the block row, long before its
columns 47 to 131, which stripe 1 keeps, arrive. The partition's own run of
the same bench kills this mutant (20 of 20). The argument is reasoning, not
a proof, and the control figure stays below release 1.0's. Branch coverage fell for the same schedule
branch as at the partition.

Project checks
--------------

================================ ===============================================
check                            result
================================ ===============================================
flat timing, both netlists       setup +0.563 ns (func, slow), hold +0.043 ns
                                 (func, fast); shift +16.813 / +0.043 ns
withdrawn 1024x64                none in any hand-off view of either level
scan shift                       19 chains at the top, 4 in the partition
four-state reset                 6 control outputs known after 3 resets, RTL
                                 and netlist
partition clock                  skew 0.155 ns, mean insertion 1.656 ns (slow),
                                 banks 0.623 ns early
================================ ===============================================

Flat hold at the fast corner is 4 ps below release 1.0's (+0.047 ns), and its
setup 72 ps better. The partition's clock reaches its registers with a wider
spread at the top (1.767 to 2.475 ns at slow, against 1.929 to 2.481), which
the flat run includes.
