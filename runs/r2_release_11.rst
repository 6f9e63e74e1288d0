R2: the release runs of release 1.1
===================================

``signoff run signoff/mvu_stripe.toml --release -j 8`` and then ``signoff run
signoff/mvu_top.toml --release -j 8``, each with its own ``--out`` folder, in
the checkout of the clean sign-off run SO7, brought to commit 3b9015d. That
commit changes no input of the layouts from SO7's commit 1d52571, only the
bench (a case for the schedule's branch, commit f87d3e8), the documents and
the records, so both runs judged the layouts, netlists and views that SO7 had
built from an empty build folder. ``make handoff check-withdrawn`` at 3b9015d
afterwards (12 s) reran no layout stage, only the copy of the partition's
views into the top's folder, whose files equal the hand-off's, and the
withdrawn-shape scan passed: "no view names RM_IHPSG13_1P_1024x64 (2 netlist,
3 LEF, 9 Liberty, 2 DEF, 2 GDS, 2 SPEF, 4 SDC read)". ``make pictures`` drew
``runs/mvu_stripe_routed.png`` and ``runs/mvu_top_routed.png`` from the same
final DEFs.

A release run applies the release bars, leaves nothing open, runs the faults
marked for release, and compares the recorded figures with ``signoff.csv``
(SO7's). Both runs gave SIGNOFF PASS.

Partition ``mvu_stripe`` (131 min)
---------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 1539 s
    PASS  crossings    2 of 2 items passed, 1609 s
    PASS  drc          3 of 3 items passed, 3840 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  bench        15 of 15 items passed, 3925 s
            note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  routing      6 of 6 items passed, 5670 s
    PASS  slack        42 of 42 items passed, 5709 s
    PASS  coverage     3 of 3 items passed, 5821 s
    PASS  lvs          11 of 11 items passed, 5953 s
    PASS  ir           2 of 2 items passed, 6140 s
    PASS  gatesim      24 of 24 items passed, 6162 s
    PASS  mutants      2 of 2 items passed, 6332 s
            note: survivor 2 (all): rtl/mvu_stripe_sequencer.sv:481: u_sequencer.token_two is never reset
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1524 s
    PASS  record       16 of 16 items passed, 0 s
    [size, structure, placement, antenna, electrical, parasitics, corners, grid,
     exceptions, constrained, clocks, sdc, rtl, power and macros also PASS]
    SIGNOFF PASS mvu_stripe: 31 passed; not applicable: frozen, rebuilt, levels

Both planted faults were caught: ``vector_ready_at_eleven`` by the workload
run ("s_bvec_tready is 1, the model expects 0 (queues 11 0 0 0)", 42 errors)
and ``frame_rows_early_bad`` by the run ``frame_rows_early`` ("the early
vector frame ran from cycle 1 to 21339 of its luma frame, not within line
periods 0 to 3", 3 errors). The ``record`` check (16 items) found its 14
recorded figures equal to SO7's. Coverage: 617 of 618 lines (99.838%) and 328 of 330
branches (99.394%); mutants 29 of 30, control 20 of 20. The run took 131
minutes, longer than SO7's part at the partition, since run X2 shared the
machine and the two faults each build the bench again.

Top ``mvu_top`` (122 min)
-------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 1516 s
    PASS  slack        45 of 45 items passed, 1618 s
            note: timed by the project's Liberty views as given, not flat: mvu_stripe
    PASS  lvs          10 of 10 items passed, 1764 s
            note: black boxes, not checked inside: mvu_stripe (passed in .../signoff/mvu_stripe/report.json)
    PASS  bench        16 of 16 items passed, 3372 s
            note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 4663 s
    PASS  drc          3 of 3 items passed, 4765 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  power        4 of 4 items passed, 4880 s
            note: each mvu_stripe counts with the 41.24 mW of its own run
    PASS  gatesim      24 of 24 items passed, 4897 s
    PASS  ir           2 of 2 items passed, 4916 s
    PASS  mutants      2 of 2 items passed, 5251 s
            note: survivor 27 (all): rtl/mvu_stripe_sequencer.sv:331: 'fetch_cycle <= 3'd1' inverted, [...] u_stripe2 [...]
            note: survivor 29 (all): rtl/mvu_stripe_luma_in.sv:166: u_stripe2.u_luma.beat_data[9] stuck at 1 [...]
            note: survivor 103 (control): rtl/mvu_stripe_line_schedule.sv:145: u_stripe1.u_schedule.fire
              inverted in 'fire && older != 4'd0', in the logic of u_stripe1.u_schedule.older
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2072 s
    PASS  record       17 of 17 items passed, 0 s
    [size, structure, crossings, grid, parasitics, electrical, corners, antenna,
     placement, macros, constrained, clocks, exceptions, sdc, routing and rtl also PASS]
    SIGNOFF PASS mvu_top: 32 passed; not applicable: frozen, rebuilt

The planted fault ``ring_data_in_reset`` was caught by the scan pause run
("ring_out is not idle in reset under scan_en", 120 errors). The ``record``
check (17 items) found its 15 recorded figures equal to SO7's. Coverage: 990 of 993
lines (99.698%) and 477 of 482 branches (98.963%, the same figures as a
``--only coverage`` run at the same commit before it); mutants 28 of 30,
control 19 of 20, with the survivors below. Power counts each partition with
the 41.24 mW of its own run, and the lvs and drc checks take the partitions as
black boxes judged by their own run, as in every top run.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of SO4, SO5 and R1 at commits c8f587a and
5e20f8d; release 1.1's are those of SO7 and R2, which agree (the ``record``
check). Timing is the worst over the modes and the slow, typical and fast
corners; the top's rests on the partition's views and is an estimate, and
flat timing across both netlists stands beside it.

Partition ``mvu_stripe``:

=============================== ============================== ==============================
figure                          release 1.0                    release 1.1
=============================== ============================== ==============================
logic cells (flops)             24,788 (8,800)                 24,983 (8,809)
synthesized cells, placed cells 26,497, 36,443                 26,599, 36,741
setup slack                     +0.430 ns                      +0.462 ns
worst setup path                bank 0 read (``A_DOUT[32]``)   ``rst_n`` to the sequencer's
                                to ``g_stream[0]``'s           tokens (reset recovery, slow);
                                ``next_second`` (func, slow)   in func, bank 0 read to
                                                               ``g_stream[2]``'s
                                                               ``next_second`` (+0.493 ns)
hold slack                      +0.077 ns                      +0.092 ns
worst hold path                 ``luma_data[2]`` to            ``g_stream[0]``'s
                                ``luma_data_q[2]`` (fast)      ``current_positions`` to the
                                                               scan input of
                                                               ``next_positions`` (fast)
workload power                  40.07 mW                       41.24 mW
static IR drop                  0.047% (0.56 mV)               0.119% (1.43 mV), at a buffer
                                                               near the south-east corner
die                             1,469.76 x 1,954.26 um         1,470.24 x 1,954.26 um
utilization (cells and macros)  52.8%                          52.9%
wire length                     2,903,962 um                   3,068,156 um
clock skew                      0.154 ns                       0.164 ns
mutants, control mutants        29 of 30, 20 of 20             29 of 30, 20 of 20
coverage, lines and branches    99.83%, 99.35%                 99.84%, 99.39%
=============================== ============================== ==============================

Top ``mvu_top``:

=============================== ============================== ==============================
figure                          release 1.0                    release 1.1
=============================== ============================== ==============================
logic cells (flops)             6,832 (2,419)                  6,855 (2,419)
placed cells                    11,189                         10,420
setup slack                     +1.318 ns                      +1.784 ns
worst setup path                ``u_input``'s ``luma_data`` to ``u_output.gather_valid`` to
                                ``u_stripe3`` (func, slow)     the histogram's ``step``
                                                               register (func, slow)
hold slack                      +0.052 ns                      +0.048 ns
worst hold path                 ``scan_in[17]`` to a           ``ring_in_data[0]`` to the
                                histogram count's scan input   ring node's ``address[0]``
                                (fast)                         (fast)
flat timing, setup and hold     +0.491 ns, +0.047 ns           +0.563 ns, +0.043 ns
workload power                  170.1 mW                       174.2 mW
static IR drop                  0.104% (1.25 mV)               0.091% (1.09 mV)
die                             6,040.32 x 2,139.48 um         6,042.24 x 2,139.48 um
utilization (cells and          93.4%                          93.3%
partitions)
wire length                     1,427,778 um                   1,376,102 um
clock skew, port skew           0.125 ns, 0.054 ns             0.243 ns, 0.124 ns
mutants, control mutants        28 of 30, 20 of 20             28 of 30, 19 of 20
coverage, lines and branches    99.69%, 98.92%                 99.70%, 98.96%
=============================== ============================== ==============================

The partition's die is one site wider, since the floorplan sizes the core
from the synthesized cell area, and both dies stay under the locked goals.
The partition's worst setup figure is now a reset recovery path from the
``rst_n`` port into the sequencer's token registers, with the functional
bank-read path 31 ps behind it. Its worst IR point moved from an
evaluator register inside the grid to an ``sg13g2_buf_4`` repair buffer at
(1,452, 26) um, east of the last TopMetal1 strap (x = 1,446.8 um) and of the
Metal5 straps' ends (x = 1,447.9 um), which only the Metal1 rails feed
(read from the final DEF); the drop stays at a sixteenth of the partition's
2.0% share.
At the top, the port skew is that of ``m_vout_tdata``'s output registers,
clocked 0.124 ns before the port registers' mean at slow (limit 0.5 ns).

Coverage and mutants
--------------------

Branch coverage is back to release 1.0's or above at both levels: the case
of commit f87d3e8 (cuts in line periods 0 and 1 right after a complete frame,
whose last row is still to start at the first and in progress at the second)
takes the schedule's branch that keeps an earlier frame's rows at a cut
(``rtl/mvu_stripe_line_schedule.sv:94``), which SO7 had not reached. The top's
figures were first read by ``signoff run signoff/mvu_top.toml --only
coverage`` at the same commit (98.963% of branches, 99.698% of lines),
before its release run.

The top's control mutants stay at 19 of 20. The survivor inverts ``fire`` in
the schedule's count of older rows (``rtl/mvu_stripe_line_schedule.sv:145``:
``fire && older != 0`` becomes ``!fire && older != 0``) in stripe 1 alone.
The count then runs out within a few cycles of a frame start, so stripe 1
frees its older frames' field slots early. The argument that no input at the
top's ports shows it, which is reasoning and not a proof:

- The count feeds only ``older_live``, and ``older_live`` only frees field
  slots (``rtl/mvu_stripe_vector_in.sv``, the last term of ``free``). A
  slot's held bit only holds back the write of a block row's first beat into
  that slot; reads do not look at it. So the mutant changes the outputs only
  if stripe 1 writes the first beat of a block row into a slot that the
  unchanged stripe 1 would still hold.
- Stripe 1 keeps columns 47 to 131 of the block vector stream, so its first
  beat of a block row is column 47. Stripe 0 keeps columns 0 to 71, puts the
  same block row into the same slot, and its first beat of the row waits at
  the head of its queue until its slot is free. ``s_bvec_tready`` is the AND
  of the four stripes' ready, and a stripe's ready falls at ten queued
  entries (with room for six more in flight), so the stream stops within
  sixteen beats of the row's start, long before column 47.
- Stripe 0 follows the same schedule as stripe 1 (the same luma stream and
  configuration reach every stripe), so its slot frees in the same cycle as
  the unchanged stripe 1's. When column 47 reaches stripe 1, the unchanged
  stripe 1's slot is therefore free as well, and the two agree from then on.

The partition's own run, whose vector stream is its ports, kills the mutant
(20 of 20), and the same change in every stripe fails 7 of the 12 runs at the
top (run SO7). No better test was found at the top, and the figure stays one
below release 1.0's.

Not run again here
------------------

The project's own checks that ``make signoff`` runs after the top (flat
timing, the withdrawn-shape scan, scan shift and four-state reset) passed in
SO7 on the same layouts and views; only the withdrawn-shape scan ran again
here, after ``make handoff``. The kit's extra DRC rules were left out at both
levels, as a release does above 10,000 cells, and density was checked at
neither. Run X2 then ran the extra rules on the same layouts and found no
marker at either level.

