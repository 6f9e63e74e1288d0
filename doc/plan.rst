Magdalena-MVU implementation plan
=================================

Magdalena-MVU is the per-pixel motion vector upsampler of a 1080p frame-rate
converter. It turns the motion estimator's 8x8 block vectors into one vector
per pixel by joint-bilateral upsampling. Every pixel tries the vectors of its
four nearest blocks, and the candidate with the lowest cost wins. The block is
built on IHP SG13G2 at 118 MHz. Its line store was rebanked from the 1024x64
SRAM, which the current memory release withdrew, onto 512x64 macros at the
same latencies.

This document is the specification. The ports and registers seen from
outside are in the interface description (doc/interface.rst), and the review
findings with their tests are in the design review table
(doc/design_review.rst).

Function
--------

Frames are 1920 x R pixels of 8-bit luma, with R set by the ``FRAME_ROWS``
register (1080 after reset). Columns and rows outside the frame read as the
nearest edge column or row. Blocks are 8 x 8 pixels, so a frame has 240 block
columns and B = R / 8 block rows.

For the pixel at column x and row y, let m = floor((x - 4) / 8) and
n = floor((y - 4) / 8). The four candidates are the vectors of these blocks,
each index clamped into the frame's blocks:

========= ============ =========
candidate block column block row
========= ============ =========
0         m            n
1         m + 1        n
2         m            n + 1
3         m + 1        n + 1
========= ============ =========

The eight pixels x = 8m+4 to 8m+11 of one row share their candidates. We call
them a group.

A candidate carries a vector (dx, dy), signed, in pixels and lines, and the
frame-n luma mean of its block. Its cost is::

    sad     = sum over i, j in -1..1 of |N(x+i, y+j) - N1(x+dx+i, y+dy+j)|
    penalty = PENALTY[ |N(x, y) - mean| >> 4 ]
    cost    = min(sad + penalty, 16382)     if |dx| <= 96 and |dy| <= 8
    cost    = 16383                         otherwise (out of range)

N is frame n and N1 is frame n+1, both with clamped coordinates. Because an
in-range cost stops at 16,382, an out-of-range candidate never beats an
in-range one. The lowest cost wins, and on equal cost the lower candidate
index wins. The result of a pixel is the winning vector, its cost and its
candidate index.

The reference model (model/mvu_ref_pkg.sv) computes exactly this, and the
testbench's scoreboard uses it.

Levels and data flow
--------------------

============ ============== =========================================================
level        module         contents
============ ============== =========================================================
partition    ``mvu_stripe`` one 480-pixel stripe: input capture, line store (four
                            512x64 banks), candidate field (one 256x32), read
                            schedule, window alignment, two evaluators,
                            compare-select, line schedule, configuration copy
top          ``mvu_top``    input registers and broadcast, vector ready and frame
                            pairing, gather and output FIFO, histograms, register
                            ring node, reset synchronizers, four stripes
============ ============== =========================================================

Stripe k (``u_stripe0`` to ``u_stripe3``, ``stripe_id`` = k) owns output
columns 480k to 480k+479 and stores columns 480k-100 to 480k+579, 85 words of
eight pixels. Word j holds columns 480k-100+8j to 480k-93+8j, lowest column in
bits 7:0. With this base, the pixels of a group are exactly one word.

Luma enters two pixels per cycle, so a stripe's 680 stored columns arrive in
340 of the 960 cycles of a line period. The top broadcasts every beat to all
four stripes with equal latency, and each stripe keeps the beats inside its
stored columns. Stripe 0 never writes words 0 to 11 (columns below 0) and
stripe 3 never writes words 73 to 84 (columns above 1919), since clamped reads
never reach them.

Line periods and the line store
-------------------------------

The luma stream is a sequence of line periods of 960 beats. A frame starts
with the beat that carries ``tuser`` and has R + 8 line periods. In the frame's
line period t, the beat's frame n+1 lanes carry row t (for t < R) and its
frame n lanes carry row t - 8 (for t >= 8). Lanes outside those ranges carry
nothing and are not written.

Each stripe counts line periods with a free-running index p, which does not
restart at a frame. Each period also takes a line slot q (0 to 19), the one
after the previous period's, and its data is stored as follows:

========= ============= ===================== ========================
frame     bank          address               slots
========= ============= ===================== ========================
n+1       q mod 4       (q div 4) * 85 + j    five per bank, 20 lines
n         (q + 2) mod 4 425 + j               one per bank, 4 lines
========= ============= ===================== ========================

Each bank holds six slots, 510 of its 512 words. The two lines written in one
period go to different banks, and any three consecutive lines of either frame
sit in three different banks. Because the slots run on across frames, a new
frame never overwrites a line that the previous frame's last output rows still
read.

A frame cut short inside a line period is the exception. When the next
``tuser`` comes after 1 to 926 beats of line period t, the new frame's period
0 takes period t's own slot, not the next one. The next slot holds the line of
the period 19 before, which the output row that started with period t (row
t-10, or the previous frame's row R+t-2 for t = 0 and 1) reads as its oldest
line when that line lies in its frame, until about 938 cycles into period t.
Period t's own line is read only by rows that the cut drops. A ``tuser`` at
beat 0 or after 927 or more beats takes the next slot.

Output row y of a frame is computed during the line period ten periods after
the one that carried its frame n+1 row. It reads frame n+1 rows y-9 to y+9 and
frame n rows y-1 to y+1 (each clamped to 0..R-1). Those are the 19 newest
complete frame n+1 lines and the three newest complete frame n lines, while
the period's own lines are written into the slots of rows y-10 and y-2.

Latency and the line schedule
-----------------------------

Output row y starts exactly 9,600 cycles (ten line periods) after frame n+1
row y enters, whatever the data. The interpolator's line buffers rely on it.
Each stripe keeps a queue of ten row start times: the cycle at which the first
beat of each line period reached its input register, with the period's index
and frame row. When the entry at the head is 9,595 cycles old, the stripe's
first result of that row leaves its output register. The five remaining
cycles are registers of the top.

=============================================== ======
stage                                           cycles
=============================================== ======
top input register to broadcast register        1
broadcast register to stripe input register     1
stripe input register to first result of row y  9,595
stripe result to top gather register            1
gather register to ``m_vout`` output register    1
output register to transfer (``tready`` high)   1
total, input transfer to output transfer        9,600
=============================================== ======

A row whose period carried no frame n+1 row (t >= R) produces no output.
Back-to-back beats within a frame are an interface rule. A gap delays the
later rows, whose outputs follow their own start times, but rows already
scheduled read lines that are late. A read of a word that has not been written
yet sets the stripe's sticky underrun flag (``stat_flags[0]``) and uses what
the bank holds.

For stripe 3's first pixel the newest line it reads (frame n+1 row y+9 up to
column 1538) is complete about 190 cycles before the read.

Group schedule
--------------

A pixel is retired every two cycles. The two evaluators take candidates 0
and 1 in the pixel's first cycle and candidates 2 and 3 in its second.
Evaluator e always works on the streams of block-column parity e (see below),
so which evaluator holds the left candidate alternates from group to group,
and the pre-compare orders each cycle's pair by candidate index.

A stripe row has 480 pixels, which we process as 120 half groups of four
pixels and eight cycles. Half group h (0 to 119) holds pixels 480k+4h to
480k+4h+3. Because the stripe starts at column 480k = 8(60k-1)+8, half group 0
is the second half of group 60k-1, half group 119 is the first half of group
60k+59, and the other 118 half groups pair up into 59 full groups.

Candidate streams. Each stripe has four candidate streams, one for each
(block row, block column parity): S[r][c] holds the candidate of block row n+r
whose block column has parity c. In group m the left candidates (0, 2) sit in
the streams of parity m mod 2 and the right ones (1, 3) in parity (m+1) mod 2.
When a group ends, the right candidates become the next group's left ones in
the same streams, and the streams of the old left candidates take the new
right ones. For every line of its window (rows clamped) a stream holds two
pairs of words. The current pair covers the six columns that the current half
group's windows span (x+dx-1 to x+dx+4 for the half group's first pixel x,
clamped), which always lie in two consecutive words. The other pair is loaded
for the next half group, copying a word that the current pair already holds
and reading the others. A continuing candidate's window moves four columns, so
it needs at most one new word per line. A new candidate needs two.

Frame n has its own window, with no displacement. Its words for a group
(j - 1, j, j + 1 around the group's word j) slide by one word per group, so it
reads one word per line, for the group's second half. A prefetch pair holds
the first two words of the next row.

Reads. A read cycle addresses one stream (or the frame n window) on all three
of its lines at once. Three consecutive distinct lines always lie in three
banks. Where clamping makes two lines equal, the line is read once and the
word is copied into both line registers, so no bank is ever asked for two
words in one cycle. The reads for a half group are made in the eight cycles
before it (its window), at fixed cycles:

=================================== ===================================================== ===========
window for                          reads (cycle: stream, words)                          free cycles
=================================== ===================================================== ===========
first half of a group (and h = 119) 0-1: S[0][right] new pair; 2-3: S[1][right] new        6, 7
                                    pair; 4: S[0][left] next word; 5: S[1][left]
                                    next word
second half of a group              0-3: S[0][left], S[0][right], S[1][left],             5, 6, 7
                                    S[1][right] next word; 4: frame n next word
h = 0 (row start)                   0-7: the four streams' new pairs, in the order         none
                                    S[0][left], S[0][right], S[1][left], S[1][right]
=================================== ===================================================== ===========

The frame n prefetch pair for a row is read in cycles 6 and 7 of the window
eight cycles before its row-start window. When rows follow back to back, that
is the window for the previous row's half group 119, whose cycles 6 and 7 are
free. The candidate field is read in the cycles that a stream's vector is
needed ahead: the four vectors of a new row in cycles 0 to 3 of that same
window, the two right vectors of group 60k in cycles 0 and 1 of the row-start
window, and the two right vectors of the next group in cycles 5 and 6 of each
second-half window.

This is the row-start case: the first half group has only eight cycles and
carries no candidate over. Its four new pairs fill its window, and frame n's
two new words go in the window before. Normal groups use 11 of 16 read cycles.
Over the 32 cycles around a row change 27 are read cycles.

Reads of an out-of-range candidate are made at its displacement clamped to
±96 and ±8, so that it follows the same schedule and never reads a line that
is not yet written. Its cost is then replaced by 16,383.

Writes. Input words go to the banks through two write queues of eight words,
one for each frame. A queue writes its head word in any cycle in which its
bank is not read. During a stripe's input burst each queue receives a word
every four cycles, four a group, against at least five free cycles a group,
so the queues drain within a few groups of a row change. An assertion in the
testbench checks that no queue overflows and that no bank gets two accesses
in a cycle.

Evaluation pipeline
-------------------

============ ===========================================================
cycle        stage
============ ===========================================================
0            address and enables registered into the banks
1            bank data through the bank mux into the stream registers
2            window alignment: the 3x3 windows of frame n and of frame n+1
3 to 5       absolute differences, adder tree, penalty lookup
6            cost, saturated at 16,382, or 16,383 out of range
7            pre-compare of the cycle's two costs
8 to 9       running minimum over the pixel's two pairs
10           partition output register
============ ===========================================================

Every pixel passes these eleven register stages from the bank read to the
partition port. A pixel whose window words were all read earlier takes them
from the stream registers at stage 2. The first pixel of a row is read last
before its evaluation: its vector is at the partition port 11 cycles after the
last read of the row-start window, which is the most the partition may take.
The running minimum is the one single-cycle loop (a 14-bit compare and a
select of cost, vector and candidate index) and shares its cycle with nothing
else. The pair of the pixel's first cycle (candidates 0 and 1) enters the
minimum first, so on equal cost it keeps the lower index.

Candidate field and block vectors
---------------------------------

A block-vector beat carries one block in raster order: dx in bits 7:0, dy in
15:8 (both signed) and the block's mean in 23:16. A vector frame has 240 x B
beats, starts with ``tuser`` and ends each block row with ``tlast``. Each
stripe keeps the blocks of columns 60k-13 to 60k+71 (those that overlap its
stored words) and drops the rest. Block row b goes to field slot b mod 3 at
address 85 x slot + (column - 60k + 13).

Kept beats enter a 16-entry queue, which writes the field only in cycles that
the read schedule leaves free. A slot is written only after the block row it
held has been released, which happens when the output row being evaluated no
longer needs it (its n is beyond that row) or the output frame has ended. The
stripe's ``bvec_ready`` is low whenever its queue holds ten or more entries.
At most six kept beats are in flight between that decision and the queue (the
stripe's ready register, the top's ready register, the top's input and
broadcast registers and the stripe's input register), so the queue never
overflows. ``bvec_ready`` never falls for beats that the stripe drops.

When an output row starts and the block rows it needs are not complete in the
field, the stripe sets its sticky vector underrun flag (``stat_flags[1]``) and
uses what the field holds. Each stripe counts the block rows written of each
luma frame's vector frame, from zero at that luma frame's ``tuser``, and judges
a row by its own frame's count.

Frame pairing. Luma and vectors are separate streams, and only ``tuser``
marks a frame in each. Each vector frame must start after its luma frame's
``tuser`` and before that frame's output row 0. The top pairs them: a luma
``tuser`` marks a luma frame as waiting for vectors, and a vector frame that
starts while one is waiting is accepted and clears the mark. A vector frame
that starts while no luma frame waits is discarded whole (its beats are
accepted and dropped) and sets the sticky flag ``TOP_FLAGS[2]``. So after a
core reset in mid-frame, a vector frame whose luma frame was lost is dropped
and the next pair lines up. A luma ``tuser`` also ends the vector frame being
accepted, since its luma frame is over, and the rest of it is dropped.

Frames cut short. A frame reader that stops in mid-frame or switches input
sends the next ``tuser`` early, and the block must recover at that frame
without a core reset. Each stripe counts luma frames in two bits and numbers
each vector frame with the luma frame it belongs to, the newest when it
starts, so a luma frame without vectors leaves no offset between the two
streams. A ``tuser`` that arrives before the frame's R + 8 line periods are
complete cuts the frame short. The stripe then removes that frame's rows that
have not started from the schedule (the newest entries, as many as the frame
has pushed), so nothing of the old frame is read after its last started row.
The schedule also counts the rows of older frames still to start, and once
none is left and the row in progress is not one of them, the field releases
every slot held by an older frame's vector frame. The next vector frame can
then fill the field at once, long before its frame's first output row. The
top's histograms restart at every output frame's first beat, which drops the
counts of a frame cut short. The stripes flag the cut, and luma beats after a
complete frame, as a luma length error (``stat_flags[2]``).

Configuration
-------------

The penalty table (16 entries of 14 bits) and ``FRAME_ROWS`` are written over
the register ring into working registers of the ring node, which lives on
``ring_clk``. Writing ``CONTROL.COMMIT`` copies them into the node's committed
set, which is all the core ever sees, and raises a request level toward the
core. The core synchronizes it, copies the whole set into a staging copy in
one cycle, and keeps the copy only if the synchronized request is still high
four cycles later. It then applies the set at line period 4 of the first luma
frame whose ``tuser`` transfers after the ``ring_clk`` edge that raised the
request, or of the first later frame that reaches line period 4 if that one is
cut short before it (line period 4 lies between the previous frame's last
output row and the frame's first). When no luma frame has started since the
core's reset by the time the copy is kept, it applies the set at once.
Applying means writing every stripe's table and rows over ``cfg_wr``,
``cfg_addr`` and ``cfg_data``, clearing the sticky flags if
``CONTROL.CLEAR_FLAGS`` was set with the commit, and raising the acknowledge.
The ring node drops the request when it sees the acknowledge, and the core
drops the acknowledge when it sees the request low. The committed set changes
only while no commit is pending, so it is stable whenever the request is high.
The ring node refuses configuration writes while a commit that firmware
requested is pending, and refuses ``COMMIT`` while any commit is pending.

After the reset of either domain alone, the committed set is sent again
automatically, so the core always runs on the ring's committed set.
After a core reset the core raises a level (``STATUS.NEED_COMMIT``) that makes
the ring node commit. That commit sends the set that firmware last committed,
never a set that firmware has only partly written, and it clears no flags.
Configuration writes are accepted during it and wait for firmware's own
``COMMIT``. After a ring reset the working registers and the committed set
return to their reset values and the ring node commits them.

Histograms
----------

The top counts, over each output frame, the winning candidate index (4 bins)
and the cost (16 bins) of every pixel of the four stripes, in 22-bit counters.
Cost bin 0 is cost 0, bin b (1 to 14) holds costs whose leading one is bit
b-1, and bin 15 holds the maximum cost 16,383 only. At the last beat of the
frame's last row the counters are copied to a snapshot and cleared. The
snapshot is held until firmware acknowledges it (``SNAP_ACK``). If it is still
held at the next frame end, that frame's counts are dropped and the sticky
overrun flag ``TOP_FLAGS[1]`` is set. The snapshot crosses to the ring as
stable data qualified by the synchronized ``STATUS.SNAP_VALID``. A core reset
clears the snapshot flag, so firmware reads it again after reading a snapshot
to confirm it.

Clocks, resets and modes
------------------------

============ ============ ========== ========== ==============================
clock        port         func       shift      domain
============ ============ ========== ========== ==============================
``clk``      ``clk``      8.474 ns   40 ns      everything but the ring node
``ring_clk`` ``ring_clk`` 40 ns      40 ns      ring node, top only
============ ============ ========== ========== ==============================

The clocks are asynchronous. Each reset (``rst_n``, ``ring_rst_n``) is
asserted asynchronously and released through a two-stage synchronizer of its
own domain, bypassed in ``test_mode``. The partitions get the synchronized
core reset and use it as it arrives. A reset of one domain leaves the other
running.

While the core is in reset, ``s_luma_tready`` and ``s_bvec_tready`` are low
and ``m_vout_tvalid`` is low. After the release, luma beats are dropped up to
the next ``tuser``, and the ring node is asked to commit. While the ring node
is in reset it accepts and forwards no flit. A reset ends for its domain at
the second rising edge after the reset input rises. The ring node handles a
flit in the first cycle after that, and the core's tready outputs rise one
cycle later (the interface description gives the exact edges).

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 25 MHz from the tester. While ``scan_en`` is high, every
bank and field enable is forced off, so shifting never writes a macro. Every
flop is a scan flop (``sg13g2_sdfrbpq_1``), and every register group with an
enable has a clock gate (``sg13g2_slgcp_1``, test enable on ``scan_en``).
Each partition has four chains, and the top has two on ``clk`` and one on
``ring_clk``, so no chain mixes clocks. No chain ends on a synchronizer's
first stage.

Sizes
-----

======================= ================================================
item                    size
======================= ================================================
line store              4 x 512 x 64 per stripe, 16 in all
candidate field         1 x 256 x 32 per stripe, 4 in all
stream registers        4 streams x 3 lines x 4 words of 64 bits
frame n window          3 lines x 5 words of 64 bits (with the prefetch)
write queues            2 x 8 words
vector queue            16 entries
line schedule queue     10 entries
EVALUATORS              2, the only value the schedule supports
======================= ================================================

``EVALUATORS`` was to be set after the first synthesis to bring the partition
nearest 15,000 cells. A third evaluator would only shorten each pixel's
evaluation, since the line rate fixes the output rate. The value chosen and
the cell counts behind it are in the run records.
