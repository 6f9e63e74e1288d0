R1: the release runs of release 1.0
===================================

``signoff run signoff/mvu_stripe.toml --release`` and then ``signoff run
signoff/mvu_top.toml --release``, each with its own ``--out`` folder, in the
checkout of the clean sign-off run (runs SO4 and SO5), brought to commit
5e20f8d. That commit changes no input of the layouts: ``make handoff`` in the
checkout reran no layout stage, only the copy of the partition's views into
the top's folder (9 s), so both runs judged the layouts, netlists and views
that the clean run had built from an empty build folder at commit c8f587a.
The partition's run lists the same inputs with the same SHA-256 sums as run
SO4, apart from the planted fault's patch, which SO4 did not read.

A release run applies the release bars, leaves nothing open, runs the faults
marked for release, and compares the main figures with ``signoff.csv`` (the
record of SO4 and SO5). Both runs gave SIGNOFF PASS.

Partition ``mvu_stripe`` (35 min 47 s)
--------------------------------------

::

    PASS  slack        42 of 42 items passed, 712 s
    PASS  bench        14 of 14 items passed, 973 s
    PASS  rtl          6 of 6 items passed, 1056 s
    PASS  coverage     3 of 3 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1152 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 1246 s
    PASS  mutants      2 of 2 items passed, 1369 s
            note: survivor 2 (all): rtl/mvu_stripe_sequencer.sv:477: u_sequencer.token_two is never reset
    PASS  ir           2 of 2 items passed, 1481 s
    PASS  gatesim      22 of 22 items passed, 1582 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 555 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvu_stripe: 31 passed; not applicable: frozen, rebuilt, levels

The fault ``vector_ready_at_eleven`` (a stripe's vector ready falls at eleven
queued entries instead of ten) was caught by the workload run: "s_bvec_tready
is 1, the model expects 0 (queues 11 0 0 0)", 42 errors.

Top ``mvu_top`` (32 min 53 s)
-----------------------------

::

    PASS  slack        45 of 45 items passed, 174 s
            note: timed by the project's Liberty views as given, not flat: mvu_stripe
    PASS  bench        15 of 15 items passed, 762 s
    PASS  coverage     3 of 3 items passed, 786 s
    PASS  power        4 of 4 items passed, 799 s
            note: each mvu_stripe counts with the 40.07 mW of its own run
    PASS  ir           2 of 2 items passed, 829 s
    PASS  lvs          10 of 10 items passed, 935 s
            note: black boxes, not checked inside: mvu_stripe (passed in build/signoff/mvu_stripe/report.json)
    PASS  drc          3 of 3 items passed, 942 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      22 of 22 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1453 s
            note: survivor 27 (all): rtl/mvu_stripe_sequencer.sv:327: 'fetch_cycle <= 3'd1' inverted, in the logic of u_stripe2.u_sequencer.fetch_field
            note: survivor 29 (all): rtl/mvu_stripe_luma_in.sv:142: u_stripe2.u_luma.beat_data[9] stuck at 1 [...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 514 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mvu_top: 32 passed; not applicable: frozen, rebuilt

The fault ``ring_data_in_reset`` (the ring output data follows its input
during the ring reset) was caught by the scan pause run: "ring_out is not
idle in reset under scan_en", 120 errors. Every figure of the run equals run
SO5's, apart from the RTL simulation time, and its inputs equal SO5's, apart
from the fault's patch.

Figures
-------

Both runs' figures are those of SO4 and SO5, compared within 2% by the
``record`` check:

=================================== ======================== ========================
figure                              partition ``mvu_stripe`` top ``mvu_top``
=================================== ======================== ========================
setup slack, worst mode and corner  +0.430 ns                +1.318 ns (partitions by
                                                             their views, an estimate)
hold slack, worst mode and corner   +0.077 ns                +0.052 ns (estimate, as
                                                             above)
static IR drop                      0.047% (0.56 mV)         0.104% (1.25 mV, on the
                                                             partitions' abstracts)
power on the workload, typical      40.07 mW                 170.1 mW (the partitions
                                                             by their own runs)
die area                            2,872,293 um2            12,923,144 um2
logic cells                         24,788                   6,832 of its own
mutants                             29 of 30, control 20/20  28 of 30, control 20/20
coverage, lines and branches        99.83%, 99.35%           99.69%, 98.92%
bench                               2.0 cycles per pixel,    2.0 cycles per pixel,
                                    9,600 cycles             9,600 cycles
=================================== ======================== ========================

The kit's extra DRC rules were left out at both levels, as a release does
above 10,000 cells, and density was checked at neither. The project's own
checks that ``make signoff`` runs after the top (flat timing, the
withdrawn-shape scan, scan shift and four-state reset) passed in the clean
run on the same layouts and views; they were not run again here.

The partition view's clock figure
---------------------------------

``make clock-stripe`` now also reads the partition registers' mean clock
arrival under the timing view's SDC, from the same final SPEF (commit
44c4d92, on the clean run's layout in a copy of its build folder): 1.638 ns
at slow and 0.754 ns at fast, equal to the ``.clock`` figures of the views,
against 1.770 and 0.800 ns under the functional SDC. The view's SDC leaves out
the ports' driving cells, and the clock port's ``sg13g2_buf_4`` adds 0.07 ns
at the port and a slower edge into the first tree buffer at slow. The gap
between the view's figure and the SPEF's is that driver alone, not a
difference of extraction.
