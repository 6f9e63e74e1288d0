SO10: the clean run of release 1.3
==================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit
c4457ca, beside the locked limits and with an empty build folder, rebuilt
both levels from synthesis to GDS and hand-off views, with the fill stages and
the top's hold ECO, ran the sign-off command on the partition and then on the
top with ``--record``, and then the project's own checks. It gave SIGNOFF PASS
at both levels (the partition 29 checks, the top 30, lock and the density
rules included) and every project check passed. It took 85 minutes, beside a
CI run in another clone for its first 26 minutes and with the partition's
release-1.2 views being rebuilt for a pin comparison near its end. The
top's DRC check took 53 of them.

The partition's layouts are those of run B2: its RTL changed in run M6, so
both levels were laid out again. Every stage repeats exactly at 8 threads,
and the working build gave the same figures before this run.

Partition
---------

SIGNOFF PASS; not applicable: frozen, rebuilt, levels, faults and record (14
figures written to ``runs/signoff.csv``).

=============================== ============================ ============================
figure                          release 1.2 (SO9)            release 1.3 (SO10)
=============================== ============================ ============================
logic cells (flops)             24,983 (8,809)               25,218 (8,815)
synthesized cells               26,599                       26,773
die                             1,470.24 x 1,954.26 um       1,470.72 x 1,954.26 um
setup slack, worst corner       +0.462 ns (slow)             +0.429 ns (slow, bank 2 read
                                                             data into stream 2)
hold slack, worst corner        +0.092 ns (fast)             +0.052 ns (fast, ``luma_data[7]``
                                                             into its input register)
flow's setup and hold, with     +0.494, +0.093 ns            +0.464, +0.086 ns
its own extraction and the fill
workload power                  41.24 mW                     41.25 mW
static IR drop                  0.119%                       0.081% (0.97 mV, ``VSS``)
wire length                     3,068,156 um                 2,992,810 um
port register skew (slow)       0.066 ns                     0.087 ns
DRC                             main and density rules,      main and density rules,
                                no marker                    no marker (1,305 s)
mutants, control mutants        29 of 30, 20 of 20           29 of 30, 20 of 20
coverage, lines and branches    99.84%, 99.39%               99.84%, 99.40%
=============================== ============================ ============================

============ ================= ================= ==================
layer        release 1.2       release 1.3       kit
============ ================= ================= ==================
Activ        36.17%            35.95%            35% to 55%
GatPoly      19.01%            19.02%            at least 15%
Metal1       43.96%            43.98%            35% to 60%
Metal2       37.51%            37.62%            35% to 60%
Metal3       37.54%            37.48%            35% to 60%
Metal4       42.79%            43.16%            35% to 60%
Metal5       49.42%            49.62%            35% to 60%
TopMetal1    45.27%            45.25%            25% to 70%
TopMetal2    37.42%            37.41%            25% to 70%
============ ================= ================= ==================

The partition's worst hold is now an input port's path at the fast corner,
whose budget the top owns; flat timing across both levels reads +0.087 ns of
hold (below). The survivor is release 1.1's (``token_two`` never reset).

Top
---

SIGNOFF PASS; not applicable: frozen, rebuilt, faults and record (15 figures
written). The top's timing, power and IR drop rest on the partition's views
and abstract and are estimates, as in every release.

=============================== ============================ ============================
figure                          release 1.2 (SO9)            release 1.3 (SO10)
=============================== ============================ ============================
die                             6,042.24 x 2,139.48 um       6,044.16 x 2,139.48 um
placed cells                    10,826                       10,478, with the ECO's 93
                                                             hold buffers
setup slack, worst corner       +1.309 ns (slow)             +1.806 ns (slow,
                                                             ``s_bvec_tvalid`` into the ready
                                                             register)
hold slack, worst corner        +0.111 ns (fast)             +0.093 ns (fast, in the
                                                             histograms)
flat timing, setup and hold     +0.526, +0.087 ns            +0.464, +0.087 ns
workload power                  174.3 mW                     174.6 mW
static IR drop                  0.105%                       0.087% (1.04 mV, ``VSS``)
wire length                     1,405,786 um                 1,409,400 um
DRC                             main and density rules,      main and density rules,
                                no marker                    no marker (3,165 s)
mutants, control mutants        28 of 30, 19 of 20           28 of 30, 19 of 20
coverage, lines and branches    99.70%, 98.96%               99.70%, 98.97%
=============================== ============================ ============================

============ ================= ================= ==================
layer        release 1.2       release 1.3       kit
============ ================= ================= ==================
Activ        36.23%            36.11%            35% to 55%
GatPoly      19.23%            19.25%            at least 15%
Metal1       41.98%            42.00%            35% to 60%
Metal2       37.06%            37.15%            35% to 60%
Metal3       36.52%            36.51%            35% to 60%
Metal4       42.11%            42.43%            35% to 60%
Metal5       47.07%            47.31%            35% to 60%
TopMetal1    43.65%            43.63%            25% to 70%
TopMetal2    49.30%            49.29%            25% to 70%
============ ================= ================= ==================

The hold ECO stage ran as in release 1.2: the top's own timing read +0.073 ns
at fast before it, and it added 93 hold buffers (43 in release 1.2). The
survivors are release 1.1's three.

The abstracts' outlines are wider, and their pins moved with them. Against
the views of release 1.2, rebuilt from its tag, 59 of the partition's 148
pins and 157 of the top's 220 pins have other rectangles (``clk`` on the
top's north edge by 0.96 um, the east edge's pins by 1.92 um in x and some in
y).

Project checks
--------------

================================ ===============================================
check                            result
================================ ===============================================
flat timing, both netlists       setup +0.464 ns (func, slow), hold +0.087 ns
                                 (func, fast); shift +17.959 / +0.087 ns
withdrawn 1024x64                none in any hand-off view of either level
scan shift, final netlists       19 chains at the top, 4 in the partition
four-state reset                 6 control outputs known after 3 resets, RTL
                                 and, for the first time, the final netlists
partition latency                11 cycles, worst of 64 rows
partition clock                  skew 0.158 ns, mean insertion 1.676 ns (slow),
                                 banks 0.523 ns early
================================ ===============================================

Not checked here
----------------

- The kit's extra DRC rules, which a release leaves out above 10,000 cells.
- Sign-off timing with the fill capacitance. We tried the 'tool:' rows again
  with the sign-off command 1.6d: its parasitics check, run on the filled and
  on the unfilled partition (the DEF of the stage before metal fill), wrote
  SPEF files that differ only in their date line (449.979 pF in all at slow),
  so the rows stay.
