M5: bench build and run time
============================

Release 1.1's release runs (R2) noted that the bench's runs took 66 s
(partition) and 69 s (top) together, over the 40 s that the sign-off command
asks for, since the gate-level and mutant checks repeat them. We timed every
run, looked for the cost, and ran the function checks (``signoff run CONFIG
--only function -j 6``, each run with its own ``--out`` folder under
``build/``) at the partition before and after the one change below, and at
the top after it. At the top before the change we ran the bench and coverage
checks alone, in a copy of the checkout with the old bench. The bench check
alone then ran again at both levels after the change, at a load closer to
that of the first runs. The checkout has no layout, only the synthesized
netlists of ``make synth-stripe synth-top``, so the gate-level check ran on
the partition's synthesized netlist alone.

Where the time goes
-------------------

A run's time is the simulation of the frames that its cases need. Every run
keeps the same clock cycles before and after (table below), and on a quiet
machine the runs simulate 48,000 to 60,000 core cycles per second. A sampled
profile of ``dr13_commit_states`` puts about 88% of the time in the
evaluation of the design and the simulator's scheduling of it, 6% in the
reference model and 6% in the simulator's handling of the bench's processes. The bench's own
per-cycle work is small, so there is little to gain there.

The cases already use the fewest frame rows they need. Most frames have 16
rows, the least that ``FRAME_ROWS`` allows, and each frame is R + 8 line
periods of 960 beats with its last row leaving 10 line periods after it
enters, so a 16-row frame takes about 25,000 cycles. Larger frames are there
for a reason given in the case: 24 rows for three block rows, 32 rows for the
workload's 64 measured rows and for the block row that shares slot 0, and 136
rows for block rows up to 16 in ``frame_rows``. Frames go back to back, and
the waits between them are commits that apply at line period 4, output drain
and snapshot reads, which the cases check. Bring-up and the snapshot reads
take about 1,000 cycles a case, under 2% of the total. The long idle of
``dr3_resets`` (17,000 cycles) is part of what that case checks. We cut no
cycles.

The 66 and 69 s of R2 were measured on a shared machine, beside run X2 and
the release runs' own drc, lvs and equivalence checks. The same bench took
24.8 s on an idle machine, and 24 to 35 s with the layout's fill and DRC
runs on the machine (load average 4 to 19 on 15 cores), with the same cycles.

The build was the real cost. Every task of the bench was inlined into the one
``initial`` block that picks the run, so the simulator emitted that block as
one C++ function of 201,661 lines (13.8 MB), which took 15.5 minutes to
compile at the command's ``-O1``. The bench, coverage and mutant checks each
build the bench, and the gate-level check builds it once for each netlist, so
the partition's function run spent most of its 42 minutes compiling. Each case
now runs in a fork of its own, which the simulator compiles as a separate
function. The build takes about 70 s, and the function runs took 7 minutes
(partition) and 9 minutes (top). The probe of run M3
(``tests/cases/stale_slot_probe.patch``) now has the forked cases in its
context, so it still applies; its run ``frame_rows_early_16`` builds and
passes.

Results
-------

Bench runs, from each run's log (the simulator's wall time), in the bench
check alone at the partition and in the bench and coverage checks (before) or
the bench check alone (after) at the top. Cycles are the core clock edges
that the command counts, the same in every run at both levels before and
after.

==================== ======= ============ ============ ============ ============
run                  cycles  partition    partition    top          top
                             before       after        before       after
==================== ======= ============ ============ ============ ============
workload              79,818 1.55 s       1.57 s       1.49 s       1.84 s
dr1_banks             33,738 0.70 s       0.72 s       0.64 s       1.15 s
dr2_vectors          144,312 2.67 s       2.53 s       2.55 s       2.48 s
dr3_resets           178,190 2.96 s       5.06 s       2.90 s       3.40 s
dr4_gap              234,380 4.36 s       6.48 s       4.20 s       4.95 s
edges                 33,738 0.64 s       0.62 s       0.61 s       0.72 s
ring                  38,457 0.68 s       0.63 s       0.71 s       0.66 s
dr13_commit_states   157,845 2.64 s       3.11 s       2.67 s       2.78 s
dr14_half_set        159,039 2.76 s       3.30 s       2.73 s       3.12 s
frame_rows           164,298 3.16 s       2.96 s       2.90 s       2.78 s
scan_pause            39,700 0.76 s       0.66 s       0.73 s       0.66 s
frame_rows_early     110,538 1.93 s       2.51 s       2.01 s       1.87 s
total (the command)          24.8 s       29.9 s       24.1 s       26.4 s
bench check                  953 s        61 s         933 s        64 s
load average                 under 1      7 to 13      4 to 6       4 to 7
==================== ======= ============ ============ ============ ============

The function runs gave 23.8 s (partition, before), 34.8 s (partition, after,
load average about 19) and 31.1 s (top, after, about 10). The differences
between columns follow the load on the machine, not the change. We also built
the old and the new bench by hand with the command's build line. Run in turn
under the same load, all twelve runs took 38.1 and 39.1 s together with the
old build against 34.7 and 28.7 s with the new one, and a count of executed
instructions (callgrind) for ``edges`` gave 4.14 and 4.03 billion.

Function checks::

    before, partition: PASS  bench     15 of 15 items passed, 2233 s
                       PASS  mutants   2 of 2 items passed, 2498 s
    after, partition:  PASS  bench     15 of 15 items passed, 167 s
                       PASS  mutants   2 of 2 items passed, 417 s
    after, top:        PASS  bench     16 of 16 items passed, 135 s
                       PASS  mutants   2 of 2 items passed, 508 s
    before, top:       PASS  bench     16 of 16 items passed, 933 s
    (bench, coverage)  PASS  coverage  3 of 3 items passed, 1424 s

============================ ====================== ====================== ====================== ======================
figure                       partition before       partition after        top before             top after
============================ ====================== ====================== ====================== ======================
bench runs together          23.8 s                 34.8 s                 24.1 s                 31.1 s
mutants                      29 of 30               29 of 30               28 of 30 (R2)          28 of 30
control mutants              20 of 20               20 of 20               19 of 20 (R2)          19 of 20
lines                        99.838% (617 of 618)   99.838%                99.698%                99.698%
branches                     99.394% (328 of 330)   99.394%                98.963%                98.963%
throughput, latency          2.0 cycles/pixel,      2.0, 9,600             2.0, 9,600             2.0, 9,600
                             9,600 cycles
run time                     42 min                 7 min                  24 min (two checks)    9 min
============================ ====================== ====================== ====================== ======================

The survivors are R2's: ``token_two`` never reset in the partition, and at
the top the two in stripe 2 and the control survivor in stripe 1's schedule
that run R2 discusses.

Failed and not run
------------------

The gate-level check failed at both levels for want of a layout: the
partition has no ``build/mvu_stripe/final.def``, and the top has no
partition views (``build/mvu_top/views/mvu_stripe.lef`` and its Liberty). On
the partition's synthesized netlist all twelve runs passed from the three
random starts and from all ones, before and after. The top's "before" figures
for mutants come from R2, since no function run of the old bench was made at
the top. The bench's total stays close to 40 s when the machine is heavily
shared, because no cycles were cut.
