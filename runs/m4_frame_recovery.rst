M4: recovery from frames cut short
==================================

This run is the functional change of release 1.1. Run M2 had found that the
interface description did not define a frame cut short by the next
``tuser``, and that on the RTL the next vector frame then stalled and its rows
ran on the old vectors. The bench's commit-state run worked round it with a
core reset after each such frame. A frame reader that stops in mid-frame or
switches input does the same without any reset, and the block must recover at
the next frame start by itself.

Definitions and design
----------------------

The interface description now has a section on frames cut short or running
long, rows for each case in its table of where requests meet, and a new row in
the table of field-slot releases. Working the cases through the RTL found
four faults (review rows DR-15 to DR-18):

- A cut frame's rows stayed scheduled, and its vector frame kept the field's
  slots until the next frame's row 0 (DR-15).
- The stripes numbered vector frames by their own count and output frames by
  row 0, so a luma frame without vectors left the two counts one apart for
  good (DR-16).
- The histograms carried a cut frame's counts into the next frame (DR-17).
- Beats of a vector frame after the next luma ``tuser`` were still taken, and
  neither a frame running long nor a cut at a line period's boundary set a
  flag (DR-18).

The partition had to change, since the rows, the schedule and the field slots
that hold the fault are all inside it. Each stripe now counts luma frames in
two bits, numbers each vector frame by the luma frame it is paired with,
removes the cut frame's rows that have not started (the newest entries of the
schedule), and releases the slots of an older frame's vector frame once none of
its rows is left. The top ends a vector frame at the next luma ``tuser`` and
clears the histogram counters as a frame's first beat arrives, in the cycle
that the results' every-other-cycle rate leaves free (an RTL assertion holds
that no step is pending then). A first form cleared them with the first
beat's own step added, which cost 459 cells at the top against 23 now.

================================= ================== ==================
synthesis                         release 1.0        release 1.1
================================= ================== ==================
partition logic cells (flops)     24,788 (8,800)     24,983 (8,809)
partition buffers                 1,707              1,614
top logic cells (flops)           6,832 (2,419)      6,855 (2,419)
================================= ================== ==================

Bench
-----

Five new groups of cases, written from the interface description, each with
16-row frames under a configured ``FRAME_ROWS``, every next ``tuser`` in the
cycle after the last beat sent, and a whole frame checked exactly (every row
at 9,600 cycles, every vector, the snapshot and the flags) after the cases.
They were first written and judged as five runs of their own:

================== ====================================================== ===========
run                cases                                                  wall time
================== ====================================================== ===========
dr15_frame_cut     cuts in line period 2 (beat 300, with the vector frame 3.2 s
                   held at block row 1 so that its late beats come after
                   the cut), at line period 12 beat 927 (row 3 starts at
                   T+4 and is sent; its stripe-3 lane is not compared) and
                   at line period 23 beat 926 (row 14 would start at T+5
                   and is dropped); a snapshot held through two cuts
dr15_frame_long    frames running 300 beats and one line long            3.2 s
dr16_vector_cut    a vector frame cut by the next vector ``tuser``, one   4.0 s
                   cut by the next luma ``tuser`` with its beats still
                   coming, and a luma frame without vectors
dr17_ring_reset    run M2's case: a ring reset at line period 6 under 16  3.6 s
                   rows, two frames cut at 1,080 rows, firmware's set
                   written during the automatic commit and applied
dr17_ring_commit   a ring reset while a confirmed commit waits for the    3.9 s
                   next frame, then the cut frame and firmware's set
================== ====================================================== ===========

Wall times are for a Verilator build of the bench with the RTL's assertions
on. The bench's ready model follows the two changed rules (a luma ``tuser``
ends the vector frame being accepted, and the new slot release); switching
either off in the model fails ``dr16_vector_cut`` or ``dr15_frame_cut``.

Results of the five runs on both RTLs, seed 1 (seeds 2, 3, 5, 7, 9, 11, 42 and
1234 also pass on the new RTL):

================== ========== ===========================================================
run                release    release 1.0 RTL, first error
                   1.1 RTL
================== ========== ===========================================================
dr15_frame_cut     pass       cycle 25933: s_bvec_tready is 0, the model expects 1, about
                              220 cycles after the cut in line period 2; then the line
                              schedule's no_overflow assertion, as the cut frames' rows
                              stay scheduled
dr15_frame_long    pass       frame 0 running 300 beats long: STRIPE_FLAGS reads 0000,
                              expected 4444
dr16_vector_cut    pass       cycle 46629: s_bvec_tready is 0, the model expects 1 (the
                              beats after the luma tuser are still taken); then, after the
                              frame without vectors, STRIPE_FLAGS reads 2222 where the
                              next frame should set nothing
dr17_ring_reset    pass       frame 2 row 0 beat 0 has no tuser and leaves 960 cycles after
                              its input row: the cut frame's later rows are still sent
dr17_ring_commit   pass       the same fault, at frame 3 row 0
================== ========== ===========================================================

On the release-1.0 RTL only ``dr15_frame_cut`` exits non-zero (from the
assertion); the others end with ``BENCH FAIL``, as every bench run does, and
the sign-off command reads that line. The twelve earlier runs pass on the new
RTL unchanged, with the RTL's assertions on.

The sign-off command takes twelve runs at most, and its design check failed
on seventeen. The five groups therefore run after the earlier runs of the same
stream or path, each from a reset of its own, and no case was dropped:
``dr2_vectors`` continues with the vector cuts and the frame without vectors,
``dr3_resets`` with the ring reset during a waiting commit, ``dr4_gap`` with
the cuts and the frames running long, and ``dr14_half_set`` with run M2's
ring reset. The bench's runs now take about 58 s together, over the 40 s that
the sign-off command asks for, which lengthens its gate-level and mutant
checks.

Layout
------

The partition's global route on the released floorplan overflowed by 2
tracks on two gcell edges at the channels' mouths beside the column
("capacity:20 usage:21", Metal2 and Metal4), where release 1.0 had a margin of
one track. The router noted that both edges have free tracks, so the reserve,
not the tracks, ran out. A gcell holds 15 Metal2 tracks: the 30% reserve left
10 and 25% leaves 11, the smallest step that adds one. With it the overflow is
0 and detailed routing has no violation. A first attempt cut the reserve only
in the lane beside the column by a region adjustment, which in this router
takes capacity away rather than giving it back, and made the overflow 8; it
was dropped.

========================== ================= =================
partition, routed          release 1.0       this layout
========================== ================= =================
global route overflow      0                 0
setup WNS, slow (routed)   +0.491 ns         +0.560 ns
hold WNS (routed)          +0.074 ns         +0.095 ns
cell area                  829,037 um2       832,674 um2
utilization                52.8%             52.9%
========================== ================= =================

The top rebuilt on the new partition views without change: no overflow,
setup +1.624 ns slow, hold +0.075 ns fast in its final report. A slack and
electrical sign-off run on these layouts passed at both levels (partition
+0.462 / +0.092 ns, top +1.784 / +0.048 ns), and flat timing across both
netlists gave +0.563 ns setup (func, slow) and +0.043 ns hold (func, fast).
The clean run SO7 rebuilt and judged them in full.

Weaknesses
----------

- The stripes tell luma frames apart by a two-bit count, so four ``tuser``
  beats within the ten line periods in which an older frame's rows still run
  leave what follows unspecified until the next complete frame. No run
  covers it.
- When a cut comes after 927 or more beats of a line period, the row that has
  just started reads the lost beats in stripe 3; that lane of that row is
  unspecified, and the run leaves it unchecked.
- A cut inside a vector frame's block row is not run; every vector cut falls
  on a block-row boundary.
- Added after run SO7, whose coverage showed the schedule's branch that keeps
  an earlier frame's rows unreached: two cuts in line periods 0 (beat 300)
  and 1 (beat 500) of frames that follow a complete frame back to back. At
  the first the complete frame's last row is still to start and must be sent
  in full; at the second it is in progress. ``dr4_gap`` then takes 10.4 to
  10.7 s (seeds 1 to 3, all pass) and about 2.0 ms of simulated time. A
  scratch RTL that drops every scheduled row at a cut fails it at cycle 24406
  on ``s_bvec_tready``.
- The histogram fault (DR-17) is masked on the release-1.0 RTL by the earlier
  failures of the same runs. A probe on the new RTL with the counters' clear
  at a frame's first beat taken out (a scratch copy, not committed) failed
  the cut cases on the snapshot of the whole frame after the cuts: "snapshot
  of frame 4: histogram bin 0 (candidate 0) holds 29451, expected 13624".
