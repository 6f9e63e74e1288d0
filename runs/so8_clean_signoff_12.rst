SO8 and SO9: the clean runs of release 1.2
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone with an
empty build folder rebuilt both levels from synthesis to GDS and hand-off
views, with the fill stages and the top's hold ECO, ran the sign-off command
on the partition and then on the top with ``--record``, and then the
project's own checks. Both sign-off configurations now check the kit's
density rules. SO8's clone stood outside the project's working folder, so its
lock check had nothing to compare (N/A); SO9's stood beside the locked
limits and passed it.

SO8, at commit b7e7794, gave SIGNOFF PASS at both levels and passed every
project check after them, in 80 minutes. Its top abstract then turned out to
carry supply pins only on the pieces of the TopMetal2 straps that the core
grid draws in the band and the channels (100 ``VDD`` shapes, against 36
straps from end to end in release 1.1), since the straps over the partitions
now come from the partitions' own grid. No check failed on it, but the
sign-off IR figure at the top rose from 0.091% to 0.273%, because each strap
was fed only from its pieces in the channels, and a chip router would have
found the pins deep inside the block's obstruction. Commit 34422ea makes each
strap one pin again. That changes only the top's ``PINS`` section, and the
abstract's pins are then release 1.1's at both levels (a diff of every pin
rectangle of both LEF files against release 1.1's). SO9 is the same run at
that commit.

SO9 gave SIGNOFF PASS at both levels (the partition 29 checks, the top 30,
lock included) and passed every project check after them, in 41 minutes: 12
for the partition's sign-off and 26 for the top's, since the bench now builds
in about a minute (run M5). Its layouts are SO8's but for the top's ``PINS``
section, and every recorded figure is SO8's (``runs/signoff.csv`` is
unchanged by it). The top's static IR drop is 0.105% (1.25 mV), against
0.273% in SO8 and 0.091% in release 1.1. The tables below give SO8's
figures, which are SO9's except where a row says so.

Partition
---------

SIGNOFF PASS, 28 checks passed; not applicable: lock, frozen, rebuilt,
levels, faults and record (14 figures written to ``runs/signoff.csv``, the
same as SO7's). The partition's routing is release 1.1's, and every figure
of the sign-off command is SO7's, since its extraction leaves the fill out
(run F2). The partition's part took 42 minutes in SO8 and 12 in SO9.

=============================== ============================ ============================
figure                          release 1.1 (SO7)            release 1.2 (SO8)
=============================== ============================ ============================
setup slack, worst corner       +0.462 ns (slow)             +0.462 ns (slow)
hold slack, worst corner        +0.092 ns (fast)             +0.092 ns (fast)
flow's setup and hold, with     +0.560, +0.095 ns (no fill)  +0.494, +0.093 ns
its own extraction
net capacitance, flow SPEF      465.8 pF                     497.7 pF
net capacitance, sign-off       515.1 pF at slow             515.1 pF at slow
workload power                  41.24 mW                     41.24 mW
static IR drop                  0.119%                       0.119%
wire length                     3,068,156 um                 3,068,156 um
DRC                             main rules                   main and density rules,
                                                             no marker (1,289 s)
mutants, control mutants        29 of 30, 20 of 20           29 of 30, 20 of 20
coverage, lines and branches    99.84%, 99.39% (R2)          99.84%, 99.39%
bench, RTL simulation           51 s (SO7), 66 s (R2)        30 s (SO8), 29 s (SO9)
=============================== ============================ ============================

Global densities from the density deck's table (release 1.1 from its layout
rebuilt from the tag, run F2; the kit's limits in the last column):

============ ================= ================= ==================
layer        release 1.1       release 1.2       kit
============ ================= ================= ==================
Activ        31.89%            36.17%            35% to 55%
GatPoly      23.47%            19.01%            at least 15%
Metal1       25.95%            43.96%            35% to 60%
Metal2       13.52%            37.51%            35% to 60%
Metal3       16.24%            37.54%            35% to 60%
Metal4       16.79%            42.79%            35% to 60%
Metal5       13.40%            49.42%            35% to 60%
TopMetal1    5.62%             45.27%            25% to 70%
TopMetal2    0.00%             37.42%            25% to 70%
============ ================= ================= ==================

The deck reports 800 um windows only as markers. On release 1.1's layout
2, 10, 10, 9 and 12 windows of Metal1 to Metal5 were under 25%; on release
1.2's none is under its minimum or over its maximum on any layer. GatPoly
fell by 4.5 points because the filler cells taken out of the 480 Activ
windows carry poly of their own; it stays above 15%.

Top
---

SIGNOFF PASS, 29 checks passed; not applicable: lock, frozen, rebuilt, faults
and record (15 figures written). The top's timing, power and IR drop rest on
the partition's views and abstract and are estimates, as in every release.

=============================== ============================ ============================
figure                          release 1.1 (SO7)            release 1.2 (SO8)
=============================== ============================ ============================
placed cells                    10,420                       10,826
setup slack, worst corner       +1.784 ns (slow)             +1.309 ns (slow:
                                                             ``u_input.bvec_data[16]`` into
                                                             ``u_stripe3``)
hold slack, worst corner        +0.048 ns (fast)             +0.111 ns (fast)
flat timing, setup and hold     +0.563, +0.043 ns            +0.526, +0.087 ns
workload power                  174.2 mW                     174.3 mW
static IR drop                  0.091%                       0.273% (SO8), 0.105% (SO9)
wire length                     1,376,102 um                 1,405,786 um
net capacitance, flow SPEF      234.3 pF                     256.7 pF
net capacitance, sign-off       257.6 pF at slow             268.2 pF at slow
clock skew                      0.243 ns                     0.199 ns
DRC                             main rules                   main and density rules,
                                                             no marker (1,998 s)
mutants, control mutants        28 of 30, 19 of 20           28 of 30, 19 of 20
coverage, lines and branches    99.70%, 98.96% (R2)          99.70%, 98.96%
=============================== ============================ ============================

The top was rebuilt on the filled partition's views and the new grid, with
43 hold buffers from the ECO (run F2). Its setup fell by 0.475 ns on the
paths into the partitions, whose views now carry the fill's capacitance, and
stays far above zero. The survivors are release 1.1's.

============ ================= ================= ==================
layer        release 1.1 (X1)  release 1.2       kit
============ ================= ================= ==================
Activ        30.76%            36.23%            35% to 55%
GatPoly      23.21%            19.23%            at least 15%
Metal1       24.55%            41.98%            35% to 60%
Metal2       12.32%            37.06%            35% to 60%
Metal3       15.25%            36.52%            35% to 60%
Metal4       14.44%            42.11%            35% to 60%
Metal5       12.63%            47.07%            35% to 60%
TopMetal1    5.58%             43.65%            25% to 70%
TopMetal2    13.00%            49.30%            25% to 70%
============ ================= ================= ==================

Release 1.1's top figures are run X1's, on release 1.0's layout, which has
the same grids and no fill; the top of release 1.1 was not measured again.
Before fill 32, 70, 64, 62 and 75 windows of Metal1 to Metal5 were under 25%
there; in release 1.2 none is. The density table took 1,067 s of the top's
DRC check and 340 s of the partition's.

Project checks
--------------

================================ ===============================================
check                            result
================================ ===============================================
flat timing, both netlists       setup +0.526 ns (func, slow), hold +0.087 ns
                                 (func, fast); shift +18.153 / +0.087 ns
withdrawn 1024x64                none in any hand-off view of either level
scan shift                       19 chains at the top, 4 in the partition
four-state reset                 6 control outputs known after 3 resets, RTL
                                 and netlist
partition clock                  skew 0.154 ns, mean insertion 1.714 ns (slow),
                                 banks 0.631 ns early
================================ ===============================================

Not checked here
----------------

- The lock check in SO8 (its clone had no locked limits beside it); SO9 and
  the release runs passed it.
- The kit's extra DRC rules, which a release leaves out above 10,000 cells
  (run X3).
- Sign-off timing with the fill capacitance (the 'tool:' rows of run F2).
