SO4 and SO5: the clean sign-off run
===================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
c8f587a, whose build folder was empty: synthesis, both levels' flows to GDS
and hand-off views, the sign-off command on the partition (SO4) and then on
the top (SO5), flat timing and the project's own checks. The first call in
that checkout also asked for ``--release``, which the sign-off command
refuses together with ``--record`` ("CI and releases compare figures with the
record; write it in a run of your own"), after the partition's flow had run;
the second call went on from the stages that the first had built, since
make reruns a stage only when its inputs' content changes.

SO4, the partition
------------------

The layout is run P5e's, rebuilt exactly. The whole run::

    PASS  bench        14 of 14 items passed, 828 s
    PASS  slack        42 of 42 items passed, 928 s
    PASS  coverage     3 of 3 items passed, 929 s
    PASS  lvs          11 of 11 items passed, 1192 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  mutants      2 of 2 items passed, 1922 s
    PASS  gatesim      22 of 22 items passed, 2204 s
    PASS  ir           2 of 2 items passed, 2362 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mvu_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================== =========================================
figure                               value
==================================== =========================================
setup slack, worst mode and corner   +0.430 ns
hold slack, worst mode and corner    +0.077 ns
mean clock latency (slow, 5% OCV)    1.842 ns; port skew 0.069 ns
static IR drop                       0.047% (0.56 mV), limit 2%
power (workload, typical)            40.07 mW
die area, goal                       2,872,293 um2, at most 2,875,000
utilization (cells and macros)       52.8%
mutants                              29 of 30, control 20 of 20
coverage                             lines 99.83%, branches 99.35%
bench                                2.0 cycles per pixel, 9,600 cycles
==================================== =========================================

The kit's extra DRC rules were left out, as a release does above 10,000
cells, and density was not checked. The one surviving mutant is the lost
reset of ``token_two`` in the sequencer, which the first edge of any reset
reloads; the bank enable held on idle cycles and the clock gate's test pin
were set aside by the command as changing only idle RAM pins or a test pin.
The figures are recorded in ``signoff.csv``.

SO5, the top
------------

The same make call built the top from the partition's views (run T3's
layout, rebuilt exactly) and ran its whole run at the normal bars::

    PASS  bench        15 of 15 items passed, 880 s
    PASS  slack        45 of 45 items passed, 895 s
    PASS  lvs          10 of 10 items passed, 1096 s
    PASS  ir           2 of 2 items passed, 1403 s
    PASS  gatesim      22 of 22 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1527 s
    PASS  mutants      2 of 2 items passed, 1786 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mvu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================== =========================================
figure                               value
==================================== =========================================
setup slack, worst mode and corner   +1.318 ns (partitions by their views)
hold slack, worst mode and corner    +0.052 ns
static IR drop                       0.104% (1.25 mV), limit 1%, estimate
power (workload, with partitions)    170.1 mW, estimate
die area, goal                       12,923,144 um2, at most 12,950,000
logic cells of the top               6,832 (7,155 synthesized)
mutants                              28 of 30, control 20 of 20
coverage                             lines 99.69%, branches 98.92%
==================================== =========================================

Mutants at the top, 28 of 30 caught. Two survive: 27 moves the row-start
field reads (``fetch_cycle <= 1`` inverted) within their window, which only
changes when ``s_bvec_tready`` falls under a source that fills the queue;
as record M2 argues, no input that the interface allows seems to reach it,
since stripe 0 stops the source first; 29 holds one bit of stripe 2's word packing, on a lane
that no beat of the bench reaches. Two more were set aside by the command: the
bank enable's ``scan_en`` term (16), which shows only while ``scan_en`` is
high, and one address bit of a field inverted at every access (20). Each is
a weakness of the bench, not changed in the design.

The top now has over 10,000 cells, so the kit's extra DRC rules were left out
here too ("the kit's extra rules were not run: decks.extra_rules is false in
a design of over 10,000 cells"); they last ran at the top on the earlier
outline (SO2). Density was not checked. Both levels' figures are recorded in
``signoff.csv``. The project's checks that make ran after the top all
passed::

    func slow setup wns_ns 0.491 tns_ns 0.000
    func fast hold wns_ns 0.047 tns_ns 0.000
    shift slow hold wns_ns 0.124 tns_ns 0.000
    withdrawn: PASS, no view names RM_IHPSG13_1P_1024x64 (2 netlist, 3 LEF, 9 Liberty, 2 DEF, 2 GDS, 2 SPEF, 4 SDC read)
    scan shift of mvu_top at final: PASS, 19 chains of 2200 (16 of them) 936 936 547 flops, 20 s
    four-state reset of mvu_top netlist: PASS, 6 control outputs known in 1890 samples over 3 resets, 8 s

The whole make call took 71 minutes. The release runs had not run when this
record was written.
