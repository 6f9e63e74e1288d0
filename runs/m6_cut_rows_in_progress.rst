M6: rows in progress at a cut, the schedule's assertion, the underrun flag, the latency
=======================================================================================

Three faults of the stripe showed only with frames cut short inside a line
period, and the partition's latency target had no measurement. We added a
case to the bench for each fault, ran the bench on the previous RTL and on
the mended one, and added a latency run of our own. The bench runs are the
sign-off command's (``signoff run signoff/mvu_top.toml --only bench``, in two
states), each with its own ``--out`` folder, at commit 4e989af's bench: once
on the RTL of 48b7fda, once on 4e989af's.

Causes and fixes
----------------

A frame that follows a cut inside line period t took line slot t+1, which
holds the line of the period 19 before. Where that line lies in its frame, it
is the oldest line of the output row started with period t (row t-10, or the
previous frame's row R+t-2 for t = 0 and 1), which reads it until about 938
cycles into period t, and that row is sent. The new frame's first beats overwrote it, and the row's vectors went
wrong wherever the winning candidate read it. A cut after 1 to 926 beats now
starts the new frame in the cut period's own slot, which only rows that the
cut drops would read.

The line schedule's ``no_overflow`` compared the count before the rows that a
cut drops in the same cycle, so a cut at beats 1 to 926 of line periods 9 to
R-1, with ten rows waiting, fired it although the queue never overflowed. It
now tests the count after the fire and the drop.

The vector underrun flag judged a row by how far the newest written vector
frame was ahead of the row's own. After a luma frame without vectors, cut
before its row 0, the next vector frame was two frames ahead of the rows
still running, which set ``stat_flags[1]`` for rows whose block rows were all
there. Each stripe now counts the block rows written for each luma frame's
vector frame and judges a row by its own frame's count.

Bench cases
-----------

======================== =========== ======================================================
case                     run         input
======================== =========== ======================================================
run_cut_rows_in_progress dr1_banks   R = 24; cuts at beat 1 of line period 1 after a whole
                                     frame, at beat 1 of line period 28 and at beat 100 of
                                     line period 21, each while a row reads its oldest
                                     line; a picture of its own in every frame, half the
                                     blocks at dy = -8, vector frames 2,500 cycles late
run_cut_mid_frame        dr4_gap     R = 16, a cut at beat 500 of line period 12, then a
                                     whole frame; the run fails without assertions
run_cut_without_vectors  ring        R = 16, a whole frame, a frame without vectors cut at
                                     beat 500, a frame whose vector frame starts in the
                                     cycle after its ``tuser``; ``STRIPE_FLAGS`` = 0x4444
======================== =========== ======================================================

The first case uses 24 rows, the least at which a row in progress in
mid-frame has its oldest line inside the frame, since 40 rows need about
1.45 ms, more than the run's watchdog allows.

========================= ================================================ ==================
run                       previous RTL                                     mended RTL
========================= ================================================ ==================
dr1_banks                 fails: frame 1 row 23 pixel 36 (stripe 0)        passes (8.2 s)
                          expected (-39,1), got (10,-8), and 24 more, then
                          ``no_overflow``
dr4_gap                   fails: ``no_overflow`` in every stripe           passes (10.9 s)
ring                      fails: ``STRIPE_FLAGS`` reads 0x6666, expected   passes (4.3 s)
                          0x4444, twice
the other nine runs       pass                                             pass
bench check               13 of 16 items, 146 s                            16 of 16, 133 s
========================= ================================================ ==================

In the four-state simulator, which goes on past a failed assertion, the
three rows in progress had 125, 254 and 169 wrong pixels on the previous RTL,
and Z's snapshot was wrong. The sign-off command counts 58 s for the twelve
runs together, the same as for the previous bench on the mended RTL; the three
runs that grew took 1.5, 10.2 and 1.7 s before.

Partition latency
-----------------

``make partition-latency`` runs the workload with the probes of stripe 0's
banks and result port (the bench builds them only with ``PARTITION_PROBES``).
It gave 11 cycles on all 64 rows, from the edge that registers the row-start
window's eighth read into a bank to the edge that loads the row's first
vector into the output register. With one more register ahead of the result
(``tests/cases/result_one_cycle_late.patch``) it gave 12 and failed. Counted
as register stages with both ends included, the same path is 12.

Not closed
----------

- The runs ``dr3_resets`` and ``dr4_gap`` fail in the four-state simulator on
  both RTLs, in ``run_gap`` and the resets, with unknown values that appear to
  come from never-written bank and field words. The sign-off command runs the
  bench in two states, where they pass. The cause was not looked into.
- In two states the assertion of the third cut stops ``dr1_banks``, so the
  first two cuts' errors show only as its first 25 messages.
- The latency run watches stripe 0 only, on RTL, and only the first pixel of
  each row, whose window is read last.
