M3: the early vector frame under a raised FRAME_ROWS
====================================================

This run follows release 1.0 and is not part of it. The interface
description's table "Where requests meet" gives the outcome of a commit that
raises ``FRAME_ROWS`` while the next frame's vector frame starts early: the
stripes judge vector beats by the old R until the set is applied at line
period 4, so block rows at or above the old R / 8 that arrive earlier are
dropped, and the output rows that need them set ``stat_flags[1]`` and read
stale field words. Run M2 listed this outcome as untested.

The bench's new run ``frame_rows_early`` brings the block up at 24 rows, and
during the first frame commits 32 rows. The next frame's vector frame starts
in the cycle after its luma ``tuser`` and ends before line period 4, so block
row 3 arrives while R is still 24 and is dropped. The run checks from the
ports and registers alone:

- ``TOP_FLAGS`` and ``STRIPE_FLAGS`` read 0 after the first frame and with
  rows 0 to 18 of the raised frame out, and ``STRIPE_FLAGS`` reads 0x2222
  (``stat_flags[1]`` in every stripe) once row 20, the first that needs block
  row 3, has started, and again after the frame;
- rows 0 to 19 match the reference model, and rows 20 to 31 have their beats,
  ``tuser``, ``tlast`` and timing checked but not their vectors, which the
  specification leaves as stale words;
- a ``COMMIT`` with ``CLEAR_FLAGS`` made during the raised frame is applied at
  line period 4 of the next frame, whose vector frame is sent in the allowed
  order, and that frame and its histogram snapshot then match exactly, with
  the flags clear.

The first frame has 24 rows so that every field slot holds a written block
row before the case (see the weakness below).

The run ``frame_rows`` held its vector frame back to ``4 * LINE_BEATS`` luma
beats, but the bench's luma count already holds the beat driven in the same
cycle, so its vector ``tuser`` could come with the last beat of line period 3,
one cycle earlier than the interface allows. Both runs now wait one beat more.

Results
-------

``signoff run --only lock,design,bench,mutants,coverage -j 5`` at both levels
on the working tree that became the commit of this record:

================================ ================================ ================================
figure                           before (R1, release 1.0)         this run
================================ ================================ ================================
bench runs                       11, all pass                     12, all pass
top mutants                      28 of 30, control 20 of 20       28 of 30, control 20 of 20
partition mutants                29 of 30, control 20 of 20       29 of 30, control 20 of 20
top coverage, lines and branches 99.69%, 98.92%                   99.69%, 98.92%
partition coverage               99.83%, 99.35%                   99.83%, 99.35%
================================ ================================ ================================

The new run reaches no line or branch that the others miss, and kills no
survivor. At the top the sign-off command notes that the runs took 40 s in
all, and that over 40 s makes the gate-level and mutant runs slow. The gate-level
runs and the other checks of the sign-off command were not part of this run;
run SO6 later made them with this bench, and all passed.

The bad input ``tests/cases/frame_rows_early_bad.patch`` makes every stripe
keep block rows below 135 whatever ``FRAME_ROWS`` holds. In the simulator the
run then failed with three errors, among them "once row 20 has started
without block row 3, STRIPE_FLAGS: register 14 reads 0000, expected 2222".
It is now a release fault of the partition's sign-off configuration, and a
faults-only sign-off run with the release mark taken off (in a scratch copy of
the configuration) saw the bench catch it: "caught by
bench:run/test=frame_rows_early: BENCH FAIL: 3 errors", with the other fault
of the partition caught as before (1206 s for both).

A field slot never written since reset
--------------------------------------

A first form of the run raised 16 rows to 24, so the stale rows read field
slot 2, which no block row had written since reset. In the four-state
simulator that set ``STRIPE_FLAGS`` to 0x3333 (luma underrun as well),
fired the write queues' underflow assertion in every stripe and broke the
next frame from its row 0 (10,439 errors). A probe then asked whether that
is the design or the simulator's unknown SRAM words. It is a copy of the
bench with that 16-to-24 run, a fill of slot 2, queue monitors and the
flags at each step (``tests/cases/stale_slot_probe.patch``, not part of the
bench):

- Two-state with Verilator, ``--x-initial unique`` and
  ``+verilator+rand+reset+2``, eight seeds, with the slot's power-up content,
  with a random word in every slot entry from the bench, and with zeros: all
  24 runs passed. ``STRIPE_FLAGS`` read 0x2222 only from row 12 of the
  raised frame to the clearing commit, the queue monitors counted no
  underflow or overflow, and the next frame matched exactly. Verilator gives
  all 256 words of an SRAM one random value, hence the fill from the bench.
- 18 single words chosen against the limits (dy beyond +-8 with the
  out-of-range bit clear, spare bits set, dx beyond +-96) passed the same way.
- The simulator's two-state mode, eight seeds, passed too. In four-state
  simulation the old failure came back only while the slot was unknown: an
  unknown dy makes the store's read mask unknown, the write queues' pointers
  take it and keep it, since nothing resets them between frames, and every
  later luma write is unknown.

So a power-up word reaches only the flagged rows' vectors and that frame's
histogram. From the RTL, the stream clamps every window line to 9 lines
about the row and to the frame's edges, so no word reads a line that is not
yet written. Neither the interface description nor the plan stated that, and
the interface's row now does.

Weaknesses
----------

- The probe covered one slot and stale rows at the bottom of the frame.
- With ``+verilator+rand+reset+2`` and no other change, two of eight seeds
  failed on frame 0's histogram snapshot, with or without the case. The core
  reset synchronizer can start at 0, so the synchronized reset never falls,
  and the histogram counters behind a clock gate that is off in reset never
  see the edge that the simulator's asynchronous reset needs. In silicon the
  reset level clears them, so the probe set the synchronizer to 1 at time 0.
  The bench itself starts from the simulator's default values and does not
  meet this.
- The bench's run time is at the sign-off command's 40 s mark at the top.
