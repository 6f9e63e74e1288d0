M2: mutants and coverage with the configuration-path cases
==========================================================

The sign-off command's lock, design, bench, mutant and coverage checks were
run again at both levels (``--only lock,design,bench,mutants,coverage``, 4
cores) on the RTL and the eleven-run bench of commit c8f587a. The bench gained
four runs and a check that runs in seven of them:

- ``+test=dr13_commit_states`` resets the ring node in mid-traffic while the
  core's commit unit confirms a copy, waits for line period 4 of the next
  frame, and writes the stripes. Each time the next frame must run on the
  reset values, and the set that firmware writes during their automatic commit
  and commits after it must run from the frame the interface description
  gives, with commit pending falling only after that frame's line period 4.
- ``+test=dr14_half_set`` writes half of a new table, resets the core alone,
  writes the other half while the automatic commit waits for the core, and
  checks that the old table runs until firmware's own ``COMMIT``.
- ``+test=frame_rows`` raises ``FRAME_ROWS`` from 16 to 136 during traffic,
  with the next vector frame held back to line period 4, and checks a whole
  frame of 136 rows. Its block rows run to 16, so every step of the field
  slot's modulo-3 count is taken.
- ``+test=scan_pause`` raises ``scan_en`` and ``test_mode`` in mid-frame with
  both clocks running and both resets asserted, checks the outputs that the
  interface description fixes for that state, and then starts the block as
  from power-up.
- A model of every stripe's vector queue and field slots, written from the
  interface description's block-vector ready section, predicts
  ``s_bvec_tready`` for every cycle of the runs that keep ``FRAME_ROWS`` as
  brought up (all but ``dr3_resets``, the two review runs and ``frame_rows``).

Results
-------

============ ===================== ===================== ====================
level        M1 (seven runs)       M2 (eleven runs)      bar
============ ===================== ===================== ====================
mvu_top      27 of 30, 20 of 20    28 of 30, 20 of 20    26 of 30, 14 of 20
mvu_stripe   27 of 30, 19 of 20    29 of 30, 20 of 20    26 of 30, 14 of 20
============ ===================== ===================== ====================

Coverage, lines and branches with no exclusion: 99.69% (961 of 964) and
98.92% (456 of 461) at the top, 99.83% (588 of 589) and 99.35% (307 of 309)
in the partition (M1: 99.05% and 98.47% at the top, 99.49% and 98.71% in the
partition). The command measured 33.4 s of RTL simulation for the eleven runs
at the top and 29.1 s in the partition, against 13.2 s for M1's seven, on a
machine shared with other jobs. The longest runs are ``dr13_commit_states``
(8.4 s at the top, 4.3 s in the partition's run) and ``frame_rows`` (6.4 s and
6.7 s).

Partition mutant 21 (a constant of the modulo-3 step) is now caught by
``frame_rows``::

    21,all,caught,test=frame_rows,"rtl/mvu_stripe_line_schedule.sv:44: bit 0
    of a constant inverted in '3'b010: remainder = 2'd2;' ..."

Since M1 the sign-off configuration declares the scan chains as inserted in
layout with ``scan_en`` held at 0, so mutants that show only while
``scan_en`` is high (top 16, partition 14) are now set aside by the command.
The interface description now says what the ports show while ``scan_en`` is
high: only the outputs of a domain in reset are fixed, and the stored words
are unused after the resets that must follow. No port can therefore show a
bank written during shift, and ``scan_pause`` does not kill these mutants.

Review cases on the previous ring node
--------------------------------------

Both review runs were also built against the ring node of commit 2dc869a,
before the working registers and the committed set were split. Both fail, as
they must::

    dr13_commit_states: BENCH FAIL: 33325 errors
      write of 0d2f to register 00 answered status 1, expected 0
    dr14_half_set: BENCH FAIL: 4553 errors
      write of 05a8 to register 08 answered status 1, expected 0
      working PENALTY after the core reset: register 08 reads 06cf, expected 05a8

An earlier form of ``dr14_half_set``, without the writes during the
automatic commit, showed the fault itself: the frame after the core reset ran
the half-written table, and it matched the reference model only when the model
was given that table. The
three commit states of ``dr13_commit_states`` were confirmed once with a probe
bound to the commit unit outside the bench, which the bench may not reach
into: the synchronized request fell in the confirmation (step 2 of 4), while
waiting for the next frame, and in the writes (step 7 of 18).

Bad inputs in tests/cases show that the new checks can fail:
``vector_ready_at_eleven.patch`` (a stripe's ready falls at eleven queued
entries instead of ten) fails ``workload``, ``dr2_vectors`` and ``ring`` on
the ready model, and ``ring_data_in_reset.patch`` (the ring output data
follows its input during the ring reset) fails ``scan_pause``. Both were
applied by hand in this run. Since commit 5e20f8d each is a release fault of
the sign-off configuration, the first at the partition and the second at the
top, and the release runs caught both (run R1).

Survivors
---------

- Top 27 inverts ``fetch_cycle <= 1`` in stripe 2's field-read decode, which
  moves the reads of the row-start window from its cycles 0 and 1 to cycles 2
  to 7. The same vectors are read, so only the cycles in which stripe 2's
  vector queue can drain change. That shows at a port only if stripe 2's queue
  holds ten entries, and it never can: stripe 0 keeps the first columns of
  every block row, so when a block row must wait for its field slot, stripe 0
  stops the source before stripe 2 receives any beat of that row, and without
  a slot wait the queue gains at most one entry a cycle for at most six
  blocked cycles. No input the interface allows reaches it.
- Top 29 holds one bit of the other arm of stripe 2's word packing, which only
  stripe 3 uses, at the last beat of its burst. Stripe 2 never writes that
  arm.
- Partition 2 (``token_two`` loses its reset) is reloaded at the first edge of
  any reset, and all it feeds is held in reset.
- Set aside by the command: top 16 and partition 14 (``scan_en`` terms),
  top 20 (one field address bit inverted at every access) and partition
  control 93 (a bank enabled on idle cycles).

Uncovered
---------

The 40-row and 48-row modulo-3 cases and the commit unit's ring reset during
the writes are now covered. Left in both levels: the modulo-3 ``default`` arm
(a remainder never reaches 3) and the block-row counter's hold at 255 (a frame
has at most 135 block rows). Left at the top: the commit unit's ``default``
arm (no unused state code is reached) and the hold arms of the ring node's
working and committed registers (``rtl/mvu_top_ring_node.sv`` lines 154 and
186). Their clock gates pass the clock without an enable only while
``scan_en`` is high with the ring reset released. An earlier form of
``scan_pause`` did that and reached both arms (458 of 461 branches), but
registers that shift with their reset released hold values that the
interface description leaves open, and the gate-level run failed on them
(run SO3), so the resets now fall with ``scan_en``.

Not checked
-----------

Under the reset values the design counts 1,080 rows, so the frame that runs
on them in ``dr13_commit_states`` is ended by a core reset after its first
row, and firmware's next set is applied at once after that reset, as the
interface description gives for a core reset during a commit. The interface
description names the ring reset's outcome during the copy and during the
writes, and the run takes a commit that waits for the next frame as a copy. The
outcome of a ``FRAME_ROWS`` raise whose vector frame starts early (block rows
dropped, ``stat_flags[1]``) is not run, for time. Gate-level runs of the new
cases were not part of this run.

Weaknesses found while writing these runs
-----------------------------------------

- The interface description's table of where requests meet has no row for a
  ring reset while a confirmed commit waits for the next frame. The run
  treats it as a ring reset during the commit's copy, as DR-13 does.
- After a ring reset in mid-traffic the reset value of ``FRAME_ROWS`` (1,080)
  is applied at the next line period 4, and firmware cannot commit its own set
  before then, so a source that sends fewer rows cuts that frame with its next
  ``tuser``. The interface does not define a frame cut short; on the RTL the
  next vector frame stalled and its rows ran on the old vectors. The
  commit-state run therefore ends each such frame with a core reset.
- The specified outcome of a ``FRAME_ROWS`` raise that meets an early vector
  frame (block rows dropped, ``stat_flags[1]``) is not tested, to keep the
  bench short.
- Two branches of the ring node (the gated working and committed registers
  clocked with no enable while ``scan_en`` is high and the ring reset is
  released) are not covered since the scan pause asserts both resets.
