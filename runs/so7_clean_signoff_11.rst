SO7: the clean run of release 1.1
=================================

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
