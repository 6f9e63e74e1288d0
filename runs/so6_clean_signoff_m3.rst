SO6: a clean sign-off with the bench of run M3
==============================================

``make signoff`` at commit a367b9d, from an empty build folder on a newly
set-up machine of the same kind, with the sign-off command at version 1.6d.
Commit a367b9d holds the bench of run M3 (the new run ``frame_rows_early``
and the later vector frame of ``frame_rows``); its design, constraints and
flow are those of release 1.0. The run was not recorded (no ``--record``):
its figures were compared with ``signoff.csv`` (SO4 and SO5) by the sign-off
command's record check. The whole target took 76 minutes (11:07 to 12:23
UTC), with the CI run below going on beside it.

Layouts
-------

The partition's stages, as ``make stages-stripe`` printed them (slow corner;
time in seconds)::

    stage             setup WNS  setup TNS  hold WNS  overflow  DRC  cell area  util %  time s
    4_1_cts           -1.306     -124.330   -0.033    n/a       n/a  833548     53.0    14
    4_2_cts_repair    -0.458     -0.543     0.039     n/a       n/a  826577     52.7    10
    5_1_global_route  0.300      0.000      0.071     0         n/a  826797     52.7    13
    5_2_route         0.491      0.000      0.074     n/a       0    829037     52.8    20
    5_3_final         0.491      0.000      0.074     n/a       0    829037     52.8    4

The partition's clock figures (1.770 ns mean insertion and 0.151 ns skew at
the slow corner, 1.638 ns under the view's SDC) and the top's (partitions'
registers -0.167 to -0.133 ns from the top's at the slow corner, +0.006 to
+0.032 ns at the fast) are those of the clean run at c8f587a.

Sign-off
--------

Partition ``mvu_stripe`` (the longest check ended at 2,240 s)::

    PASS  bench        15 of 15 items passed, 1572 s
    PASS  gatesim      24 of 24 items passed, 2146 s
    PASS  mutants      2 of 2 items passed, 2240 s
            note: survivor 2 (all): rtl/mvu_stripe_sequencer.sv:477: u_sequencer.token_two is never reset
    N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_pixel=2 bench_latency_cycles=9600 synth_cells=26497 [...]
      power_mw=40.074 period_ns=8.474 setup_slack_ns=0.4296 hold_slack_ns=0.077434 [...]
    SIGNOFF PASS mvu_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top ``mvu_top`` (the longest check ended at 1,986 s)::

    PASS  bench        16 of 16 items passed, 1101 s
    PASS  gatesim      24 of 24 items passed, 1619 s
    PASS  mutants      2 of 2 items passed, 1986 s
            note: survivor 27 (all): rtl/mvu_stripe_sequencer.sv:327: 'fetch_cycle <= 3'd1' inverted [...]
            note: survivor 29 (all): rtl/mvu_stripe_luma_in.sv:142: u_stripe2.u_luma.beat_data[9] stuck at 1 [...]
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_pixel=2 bench_latency_cycles=9600 synth_cells=7155 [...]
      power_mw=170.1 period_ns=8.474 setup_slack_ns=1.3181 hold_slack_ns=0.052209 [...]
    SIGNOFF PASS mvu_top: 31 passed; not applicable: frozen, rebuilt, faults

Every check of both levels passed; the run lists (partition: 30 checks, top:
31) differ from R1's only by the faults check, which a run without
``--release`` does not apply. The gate-level simulation now runs twelve bench
runs on the synthesized and on the final netlist of each level (24 items, 22
in R1). ``frame_rows_early`` printed ``BENCH PASS`` on the final netlists of
both levels from all four starts (seeds 1 to 3 and all ones), and the
workload run printed, on both final netlists::

    FIGURE cycles_per_pixel 2.0000
    FIGURE latency_cycles 9600
    BENCH PASS

Project checks of the same target, on the final layouts::

    func slow setup wns_ns 0.491 tns_ns 0.000
    func fast hold wns_ns 0.047 tns_ns 0.000
    withdrawn: PASS, no view names RM_IHPSG13_1P_1024x64 (2 netlist, 3 LEF, 9 Liberty, 2 DEF, 2 GDS, 2 SPEF, 4 SDC read)
    scan shift of mvu_top at final: PASS, 19 chains of 2200 [x16] 936 936 547 flops, 12 s
    four-state reset of mvu_top netlist: PASS, 6 control outputs known in 1890 samples over 3 resets, 6 s

Every figure above equals that of the clean run at c8f587a (SO4, SO5 and
its project checks) and of R1.

CI
--

``.ci/run`` in a fresh clone at a367b9d, with an empty ``HOME`` and no other
environment than ``PATH``: 12 steps passed, 0 failed, in 59 minutes
(``function_stripe`` 1,641 s, ``function_top`` 1,710 s), on a machine shared
with the sign-off run above. At b10eeb0, on a machine of its own, it took 46.

Not run
-------

The release runs (``--release``) were not repeated at a367b9d; release 1.0
stays at 5e20f8d and run R1.
