R4: the release runs of release 1.3
===================================

``signoff run signoff/mvu_stripe.toml --release -j 12`` and then ``signoff
run signoff/mvu_top.toml --release -j 12``, each with its own ``--out``
folder, in SO10's clone beside the locked limits, at commit d664242. That
commit adds only the recorded figures of SO10 to SO10's commit c4457ca, so
the runs judged SO10's layouts, netlists and views. The partition's run
took 20 minutes, the top's 54, beside run X4.

A release run applies the release bars, leaves nothing open but the pending
rows, runs the faults marked for release, and compares the recorded figures
with ``signoff.csv``. Both runs check the kit's density rules.

Partition ``mvu_stripe``
------------------------

::

    PASS  bench        15 of 15 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 500 s
            note: nothing fails under the pending row mvu_stripe:parasitics:fill in signoff 1.6d:
              remove the row if its fault is mended
    PASS  slack        42 of 42 items passed, 504 s
    PASS  drc          3 of 3 items passed, 1270 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1404 s
    PASS  faults       2 of 2 items passed, 119 s
    PASS  record       16 of 16 items passed, 0 s
    [lock, design, size, structure, equiv, grid, antenna, placement,
     crossings, coverage, macros, electrical, corners, routing, lvs, rtl,
     exceptions, constrained, clocks, sdc, power, gatesim, ir and goals also
     PASS]
    SIGNOFF PASS mvu_stripe: 31 passed; not applicable: frozen, rebuilt, levels

Both planted faults were caught: ``vector_ready_at_eleven`` by the workload
run ("s_bvec_tready is 1, the model expects 0 (queues 11 0 0 0)", 42 errors)
and ``frame_rows_early_bad`` by the run ``frame_rows_early`` ("the early
vector frame ran from cycle 1 to 21339 of its luma frame, not within line
periods 0 to 3", 3 errors). Every recorded figure equals SO10's. The bench's
runs took 49 s together.

Top ``mvu_top``
---------------

::

    PASS  bench        16 of 16 items passed, 191 s
    PASS  slack        45 of 45 items passed, 186 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 3112 s
    PASS  faults       1 of 1 items passed, 152 s
    PASS  record       17 of 17 items passed, 0 s
    [lock, size, design, structure, placement, crossings, antenna, grid,
     equiv, parasitics, electrical, corners, macros, clocks, constrained,
     exceptions, sdc, coverage, routing, power, gatesim, rtl, lvs, levels
     and goals also PASS]
    SIGNOFF PASS mvu_top: 32 passed; not applicable: frozen, rebuilt

The planted fault ``ring_data_in_reset`` was caught by the run
``scan_pause`` ("ring_out is not idle in reset under scan_en", 120 errors),
and every recorded figure equals SO10's. The survivors are release 1.1's
three. The bench's runs took 69 s together, over the 40 s that the command
asks for, with X4's DRC on the machine.

Not checked here
----------------

- The kit's extra DRC rules (run X4).
- Sign-off timing with the fill capacitance (the pending 'tool:' rows).
