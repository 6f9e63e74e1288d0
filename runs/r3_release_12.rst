R3: the release runs of release 1.2
===================================

``signoff run signoff/mvu_stripe.toml --release -j 8`` and then ``signoff run
signoff/mvu_top.toml --release -j 8``, each with its own ``--out`` folder, in
the project's working checkout beside the locked limits. The partition's run
was at commit b9185d7 and the top's at c43fd82. Neither commit changes an
input of the partition's layout from SO8's commit b7e7794: they add the
bench's build change (run M5), the recorded figures, the documents and, at
34422ea, the top's supply pins. The build folder's partition DEF is byte for
byte SO8's and SO9's, and its top DEF is SO9's, so the runs judged the
layouts of the clean runs.

A release run applies the release bars, leaves nothing open but the pending
rows, runs the faults marked for release, and compares the recorded figures
with ``signoff.csv`` (SO8's for the partition, SO9's for the top). Both runs
check the kit's density rules.

Partition ``mvu_stripe`` (14 min)
---------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 222 s
            note: nothing fails under the pending row mvu_stripe:parasitics:fill in signoff 1.6d:
              remove the row if its fault is mended
    PASS  slack        42 of 42 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 368 s
    PASS  lvs          11 of 11 items passed, 539 s
    PASS  drc          3 of 3 items passed, 657 s
            deck: ran 590 KLayout rules, density
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 928 s
            note: survivor 2 (all): rtl/mvu_stripe_sequencer.sv:481: u_sequencer.token_two is never reset
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 71 s
    PASS  record       16 of 16 items passed, 0 s
    [size, structure, equiv, placement, grid, antenna, electrical, corners,
     crossings, routing, exceptions, constrained, clocks, sdc, rtl, macros and
     power also PASS]
    SIGNOFF PASS mvu_stripe: 31 passed; not applicable: frozen, rebuilt, levels

Both planted faults were caught: ``vector_ready_at_eleven`` by the workload
run ("s_bvec_tready is 1, the model expects 0 (queues 11 0 0 0)", 42 errors)
and ``frame_rows_early_bad`` by the run ``frame_rows_early`` ("the early
vector frame ran from cycle 1 to 21339 of its luma frame, not within line
periods 0 to 3", 3 errors). The record check found its 14 figures equal to
the recorded ones. Coverage 99.838% of lines and 99.394% of branches; mutants
29 of 30, control 20 of 20. The bench's runs took 23.3 s together, under the
40 s, and the whole run 14 minutes against R2's 131, since the bench now
builds in about a minute (run M5).

Top ``mvu_top`` (30 min)
------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 146 s
            note: nothing fails under the pending row mvu_top:parasitics:fill in signoff 1.6d:
              remove the row if its fault is mended
    PASS  slack        45 of 45 items passed, 147 s
            note: timed by the project's Liberty views as given, not flat: mvu_stripe
    PASS  lvs          10 of 10 items passed, 552 s
            note: black boxes, not checked inside: mvu_stripe (passed in
              build/release/mvu_stripe/report.json)
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  mutants      2 of 2 items passed, 865 s
            note: survivor 27 (all): rtl/mvu_stripe_sequencer.sv:331: 'fetch_cycle <= 3'd1' inverted
            note: survivor 29 (all): rtl/mvu_stripe_luma_in.sv:166: u_stripe2.u_luma.beat_data[9] stuck at 1
            note: survivor 103 (control): rtl/mvu_stripe_line_schedule.sv:145: u_stripe1.u_schedule.fire inverted
    PASS  drc          3 of 3 items passed, 1703 s
            deck: ran 590 KLayout rules, density
            note: black boxes, not checked inside: mvu_stripe (passed in
              build/release/mvu_stripe/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 67 s
    PASS  record       17 of 17 items passed, 0 s
    [size, structure, placement, antenna, crossings, grid, equiv, macros,
     electrical, corners, clocks, constrained, sdc, exceptions, coverage,
     routing, power, ir and rtl also PASS]
    SIGNOFF PASS mvu_top: 32 passed; not applicable: frozen, rebuilt

The planted fault ``ring_data_in_reset`` was caught by the run ``scan_pause``
("ring_out is not idle in reset under scan_en", 120 errors). The record
check found its 15 figures equal to SO9's. Setup +1.309 ns and hold +0.111
ns, as in SO9; the survivors are release 1.1's. The bench's runs took 23.4 s
together. ``make check-withdrawn`` afterwards found the withdrawn SRAM in no
view of either level.

Both runs passed with nothing open but the two 'tool:' rows, whose checks
pass and which the command notes. The kit's extra rules, which a release
leaves out above 10,000 cells, are run X3's.
