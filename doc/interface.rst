Magdalena-MVU interface
=======================

This page describes what is seen at the ports and registers of ``mvu_top``
and of its partition ``mvu_stripe``. All data ports are on ``clk`` except the
register ring, which is on ``ring_clk``. The function they carry is described
in the implementation plan (doc/plan.rst).

Top ports
---------

=================== ===== ====== =========== =================================================
port                dir   width  clock       meaning
=================== ===== ====== =========== =================================================
``clk``             in    1                  core clock, 118 MHz
``rst_n``           in    1      async       core reset, active low
``ring_clk``        in    1                  ring clock, 25 MHz
``ring_rst_n``      in    1      async       ring reset, active low
``s_luma_tdata``    in    32     clk         frame n+1 pixels 2i, 2i+1 in 7:0, 15:8; frame n
                                             pixels 2i, 2i+1 in 23:16, 31:24
``s_luma_tvalid``   in    1      clk
``s_luma_tready``   out   1      clk         high whenever the core is out of reset
``s_luma_tuser``    in    1      clk         first beat of a frame
``s_luma_tlast``    in    1      clk         last beat of a line period (beat 959)
``s_bvec_tdata``    in    32     clk         dx 7:0, dy 15:8 (signed), block mean 23:16, 31:24
                                             unused
``s_bvec_tvalid``   in    1      clk
``s_bvec_tready``   out   1      clk         registered from the four stripes' ready, see
                                             Block-vector ready
``s_bvec_tuser``    in    1      clk         first block of a vector frame
``s_bvec_tlast``    in    1      clk         last block of a block row (column 239)
``m_vout_tdata``    out   64     clk         stripe k's vector in 16k+15:16k (dx 7:0, dy 15:8
                                             of the lane)
``m_vout_tvalid``   out   1      clk
``m_vout_tready``   in    1      clk         expected high
``m_vout_tuser``    out   1      clk         first beat of an output frame
``m_vout_tlast``    out   1      clk         last beat of an output row (beat 479)
``ring_in_data``    in    16     ring_clk    flit
``ring_in_valid``   in    1      ring_clk
``ring_out_data``   out   16     ring_clk    flit
``ring_out_valid``  out   1      ring_clk
``scan_en``         in    1                  scan shift enable, 0 in func
``test_mode``       in    1                  test mode, 0 in func
``scan_in``         in    19                 chains 0-15: stripe k's chains at 4k to 4k+3;
                                             16, 17 top on clk; 18 top on ring_clk
``scan_out``        out   19                 as ``scan_in``
=================== ===== ====== =========== =================================================

Streams follow AXI4-Stream: a beat transfers on a rising ``clk`` edge with
``tvalid`` and ``tready`` both high.

Luma. A frame is R + 8 line periods of 960 beats, where R is ``FRAME_ROWS``.
Beats within a frame must be back to back. In line period t, the frame n+1
lanes carry row t (t < R) and the frame n lanes row t - 8 (t >= 8); other
lanes are ignored. ``tuser`` is on the first beat of line period 0. A line
period whose ``tlast`` is missing at beat 959, or present at another beat,
sets every stripe's ``stat_flags[2]``. Line periods are counted by beats, not
by ``tlast``. A frame is complete when its last beat (beat 959 of line period
R + 7) has transferred. A ``tuser`` that comes before that cuts the frame
short, and beats after it that come before the next ``tuser`` make the frame
run long; both set ``stat_flags[2]`` and are described under Frames cut short
or running long.

Block vectors. A vector frame is 240 x (R / 8) beats in raster order, one
block per beat. It must start after its luma frame's ``tuser`` and before that
frame's first output row, and its block rows must arrive ahead of the output
rows that use them (block row b is first used by output row 8b - 4). A vector
frame that starts when no luma frame is waiting for vectors is discarded and
sets ``TOP_FLAGS[2]``. A ``tlast`` missing at column 239, or present at
another column, sets every stripe's ``stat_flags[3]``. Beats past the frame's
last block row are dropped, and their ``tlast`` is not checked. A luma
``tuser`` ends the vector frame being accepted: its beats that transfer in the
cycle of that ``tuser`` or later are dropped (see Frames cut short or running
long).

Vectors out. Output row y of a frame begins with the beat that transfers
exactly 9,600 cycles after the transfer of the first beat of frame n+1 row y,
and its 480 beats follow one every two cycles. ``tuser`` marks beat 0 of row
0, ``tlast`` beat 479 of every row. While ``m_vout_tready`` is low, beats wait
in a four-entry FIFO behind the output register, so five beats are held, and a
beat that leaves the FIFO frees its entry for one that arrives in the same
cycle. A beat that finds the FIFO full is lost and sets ``TOP_FLAGS[0]``. The
timing of later beats does not slip.

Port budgets in func: luma ports 3.8 ns, block-vector ports 4.2 ns, vector
output ports 3.4 ns (inputs and ``tready`` alike), ring ports 20 ns on
``ring_clk``. The reset inputs are asynchronous. Every port is driven by a
``sg13g2_buf_4`` and loaded with 20 fF.

Block-vector ready
------------------

Here cycle c+1 is the cycle after cycle c, and a beat transfers in the cycle
in which ``tvalid`` and ``tready`` are both high. ``s_bvec_tready`` is a
register and is high in cycle c+1 in either of two cases:

* every stripe's ``bvec_ready`` is high in cycle c;
* no vector frame is being accepted in cycle c, and no vector ``tuser`` beat
  transfers in cycle c. A vector frame is being accepted in cycle c when the
  latest vector ``tuser`` beat that transferred before cycle c started a frame
  that was accepted, and no luma ``tuser`` transferred after the cycle of that
  beat and before cycle c.

So a discarded vector frame drains at full rate, and the first beat of a
vector frame can transfer while a stripe's ready is low. The source's
``tvalid`` has no other effect on ``tready``.

A stripe keeps the beats of an accepted vector frame whose block row is below
R / 8 and whose block column lies in 60k-13 to 60k+71 (within 0 to 239). Its
``bvec_ready`` is low during a core reset and in the first cycle after it.
From then on it is high in a cycle exactly when the stripe's vector queue
holds fewer than ten entries in that cycle. A kept beat that transferred at
the top in cycle c is counted in the queue from cycle c+4. An entry leaves the
queue at the end of a cycle in which the queue is not empty and the stripe
does not read its field, unless it is the first entry of a block row and that
row's field slot is still held. It is no longer counted from the next cycle.

It follows that a kept beat that transfers in cycle c and brings a queue to
ten entries makes ``s_bvec_tready`` low from cycle c+5, so at most four more
beats transfer behind it. An entry that leaves at the end of cycle d and
brings the last full queue to nine entries makes ``s_bvec_tready`` high in
cycle d+2.

The field reads and slot releases follow the output rows. Let S be the cycle
that lies 9,571 cycles after the transfer of the first luma beat of line
period y. Output row y then starts in cycle S, and its first beat transfers in
cycle S+29 when ``m_vout_tready`` is high. All four stripes act in the same
cycles:

==================================== ==========================================
event                                cycles
==================================== ==========================================
field reads for output row y         S to S+3, S+8, S+9, and S+29+16i and
                                     S+30+16i for i = 0 to 58 (124 in all)
block row b takes slot b mod 3       when its first entry leaves the queue
slot of block row b released         S of output row 8b+12, if 8b+12 < R
slots of older vector frames         S of output row 0 of a frame, for every
released                             slot held by another vector frame than
                                     that frame's own
slots of the frame released          S+960 of output row R-1
slots of older luma frames' vector   every cycle d in which no row of an older
frames released                      luma frame is still to start or in
                                     progress
==================================== ==========================================

A slot released in cycle d is free from cycle d+1. Each vector frame belongs
to the luma frame that it was paired with. In the last row of the table, the
newest luma frame in cycle d is the one whose ``tuser`` was the latest to
transfer in cycle d-4 or earlier, an older luma frame is any frame that
started before it, and a row is in progress from cycle S-1 to S+967. Where
every frame is complete and has its vector frame, the earlier rows of the
table have released those slots by then, so this row acts only after a frame
cut short or a luma frame without vectors. Where an older frame's queued
block row takes a slot in the cycle in which this row would release it, the
block row takes it, and the slot is released in the next such cycle.

For example, take a 1,080-row frame after a core reset whose vector frame
starts in the cycle after the luma ``tuser`` and whose source always has the
next beat. Block rows 0 to 2 take stripe 0's three slots, so the first block
of row 3 (beat 720) waits in that stripe's queue. Beat 729 brings the queue to
ten entries, so ``s_bvec_tready`` is low from 735 cycles after the luma
``tuser`` and beat 733 is the last to transfer. Output row 12 starts (S)
21,091 cycles after the luma ``tuser`` and releases slot 0. The queue loses
an entry at the end of S+4 to S+7 and S+10, has nine entries in S+11, and
``s_bvec_tready`` is high again in S+12, 21,103 cycles after the luma
``tuser``.

Frames cut short or running long
--------------------------------

Here T is the cycle in which a luma ``tuser`` transfers, A the frame that it
ends and B the frame that it starts. R is ``FRAME_ROWS`` as the stripes
apply it. The block recovers by itself at B's ``tuser``, with no core reset
and no port held back: ``s_luma_tready`` stays high throughout.

A frame cut short. When B's ``tuser`` transfers before A is complete, at any
line period of A (the first eight, mid-frame or the last), then:

* Output rows of A whose S would lie after T+4 are dropped: none of their
  beats is sent, and A's output frame ends without its last rows (its last
  row has ``tlast`` as every row does). Rows of A whose S is T+4 or earlier
  are sent in full, as are all rows of the frames before A. Their vectors are
  the model's, with one exception: when B's ``tuser`` transfers after 927 or
  more beats of A's line period t (t >= 9), row t-9 has started while the
  beats of line period t from the ``tuser`` on, which its window reads in
  stripe 3, never arrive, so the vectors of stripe 3's lane in that row are
  not specified, and that stripe's ``stat_flags[0]`` may be set.
* The line store is not cleared. When B's ``tuser`` transfers after 1 to
  926 beats of A's line period t, B's line period 0 is written into the line
  slot of period t, whose line no row that is sent reads. Otherwise it goes
  into the next slot, as after a complete frame. B's later periods follow in
  the next slots, and A's words are not read again once its last row that was
  sent has finished.
* A's vector frame, whether not started, partly received or complete, ends at
  T: its beats that transfer in cycle T or later are dropped, and the next
  vector frame to start is paired with B. The block rows of it that the stripes kept stay in
  their field slots while a row of A or of an earlier frame is still to start
  or in progress, and are then released (last row of the table under
  Block-vector ready), so B's vector frame can fill the slots long before
  B's first output row. Until then ``s_bvec_tready`` follows the queue as
  always, and may be low for up to about 2,000 cycles after T (when A is cut
  in its first line periods, the frame before A still has its last row to
  run).
* The histograms drop the counts of A's rows that were sent when B's first
  output beat is counted. No snapshot is taken of A, and a snapshot that is
  held stays as it is.
* Every stripe sets ``stat_flags[2]``.
* B then runs as after a complete frame: each of its output rows starts
  exactly 9,600 cycles after its first luma beat, its vectors are the
  model's, and its snapshot is taken at its last row, provided that B itself
  is complete and its vector frame conforms.

A frame running long. Luma beats that transfer after A is complete and
before the next ``tuser`` are dropped and set every stripe's
``stat_flags[2]``. The next ``tuser`` starts a frame as after any complete
frame.

A vector frame cut short. A vector frame whose ``tuser`` transfers while the
vector frame before it is still being accepted is discarded with
``TOP_FLAGS[2]``, since A already has its vector frame. A vector frame cut
short by the next luma ``tuser`` ends there, as above. Either way, the block
rows that never came are missing from A's output rows that need them: those
rows set ``stat_flags[1]`` and read field words that are not specified, as
under Where requests meet. The next luma frame's vector frame is paired with
it as usual. A vector frame cut short inside a block row sets no row length
error, since the stripes see no further beat of it.

A luma frame whose vector frame never comes. Its output rows are sent on
time, read field words that are not specified, and set ``stat_flags[1]``
from its row 0 on. The stripes number each vector frame by the luma frame it
belongs to, so the next luma frame's vector frame is paired with that frame,
and it runs exactly.

The stripes tell luma frames apart by a count of two bits. Four luma
``tuser`` beats within the ten line periods in which the rows of an older
frame still run can make that frame's slots look like the newest frame's;
what follows is then not specified until the next complete frame.

Register ring
-------------

The ring carries 16-bit flits. A packet is two flits on consecutive cycles
with ``ring_in_valid`` high. The node's address is 0x01.

====== ============== ===========================================================
flit   bits           meaning
====== ============== ===========================================================
header 15             0 request, 1 response
header 14             1 write, 0 read
header 13:8           node address
header 7:0            register address
data   15:0           write data; in a read request, ignored; in a response, the
                      read data or the write status
====== ============== ===========================================================

A packet that is a response, or that is addressed to another node, leaves on
``ring_out`` unchanged one cycle after it arrived. A request to node 0x01 is
replaced, in the same two cycles, by the node's response: the header with bit
15 set, then the read data, or for a write the status (0 done, 1 refused
because a commit is pending, 2 read-only or unmapped address). A read of an
unmapped address returns 0. So a packet always takes exactly one cycle
through the node.

Registers
---------

This is the memory map of the node.

=========== ================ ====== ======== ==============================================
address     name             access reset    meaning
=========== ================ ====== ======== ==============================================
0x00-0x0F   ``PENALTY[i]``   RW     4 x i    13:0 penalty added for
                                             ``|luma - mean| >> 4 = i``
0x10        ``FRAME_ROWS``   RW     1080     10:3 rows per frame, a multiple of 8
                                             (16 to 1080)
0x11        ``CONTROL``      RW     0        write: 0 ``COMMIT`` (1 requests a commit),
                                             1 ``CLEAR_FLAGS`` (counts only with ``COMMIT``,
                                             and the commit then also clears the sticky
                                             flags); read: 0 commit pending, 1 clear
                                             requested
0x12        ``STATUS``       RO              0 commit pending, 1 ``SNAP_VALID``,
                                             2 ``NEED_COMMIT``
0x13        ``TOP_FLAGS``    RO     0        sticky: 0 output FIFO overflow, 1 histogram
                                             overrun, 2 vector frame discarded
0x14        ``STRIPE_FLAGS`` RO     0        sticky: stripe k's ``stat_flags`` in 4k+3:4k
0x15        ``SNAP_ACK``     RW     0        write 1: the snapshot has been read; reads 1
                                             until the core has released it
0x20+2i     ``HIST_LO[i]``   RO     0        bin i, bits 15:0
0x21+2i     ``HIST_HI[i]``   RO     0        bin i, bits 21:16 in 5:0
=========== ================ ====== ======== ==============================================

Bits outside the fields read 0, and writes to them are ignored.

Bins i = 0 to 3 count winning candidate indices 0 to 3, and bins i = 4 to 19
count cost bins 0 to 15.

Firmware writes ``PENALTY`` and ``FRAME_ROWS`` into working registers, and
reads of them return the working values. A write to ``CONTROL`` with
``COMMIT`` set copies all seventeen working registers, and its own
``CLEAR_FLAGS`` bit, into the committed set and raises a commit toward the
core. The core only ever takes the committed set, so a value written to the
working registers takes effect only with firmware's next ``COMMIT``. A commit
that raises ``FRAME_ROWS`` while frames run is applied at line period 4 of the
next frame, so that frame's vector frame must not start before its line period
4 (see Where requests meet). An automatic commit (after either reset, see
Resets) sends the committed set as it stands. That is the set of firmware's
last accepted ``COMMIT``, or the reset values after a ring reset. The clear
bit of the committed set is cleared when the core acknowledges the commit that
carried it, so an automatic commit never clears the flags. Reading ``CONTROL``
bit 1 returns that clear bit.

Writes are refused (status 1) by these rules. A configuration write (to
``PENALTY`` or ``FRAME_ROWS``) is refused from an accepted ``COMMIT`` until
commit pending (``STATUS`` bit 0) falls, but is accepted while only an
automatic commit is pending. A write to ``CONTROL`` is refused while any
commit is pending, whatever its value, and is otherwise accepted. Without
``COMMIT`` it changes nothing. Commit pending is high from an accepted
``COMMIT``, from the end of a ring reset, or from the start of an automatic
commit, until the ring node has seen the core's acknowledge fall.

Flags, status and snapshot are synchronized to ``ring_clk``, so a flag set in
the core reads as set two to three ring cycles later.

Stripe flags (``stat_flags``): 0 luma underrun (a read reached a word not yet
written), 1 vector underrun (an output row started before its block rows were
complete), 2 luma length error (a line period of the wrong length, a frame cut
short by the next ``tuser`` or a beat after a complete frame), 3 vector row
length error.

Where requests meet
-------------------

===================================================== =====================================================
case                                                  outcome
===================================================== =====================================================
a read and a write of one bank in a cycle             the read wins; the write waits in its queue
two lines of a window in one bank (clamped rows)      one read, copied to both lines
a field read and a queue write in one cycle           the read wins; the queue writes in a free cycle
field write to a slot still in use                    waits until the slot is released
config write while firmware's commit is pending       refused (status 1), the register keeps its value
config write during an automatic commit               accepted (status 0) into the working register; the
                                                      automatic commit still sends the committed set, and
                                                      the value waits for firmware's own ``COMMIT``
``CONTROL`` write while any commit is pending         refused (status 1), nothing is committed
``COMMIT`` as ``NEED_COMMIT`` is first seen           accepted if no commit is pending; one request then
                                                      carries the newly committed set and also answers
                                                      ``NEED_COMMIT``
core reset with a set written but not committed       the stripes keep the last committed set: the
                                                      automatic commit after the reset sends the
                                                      committed set, never the working registers, and
                                                      the written values wait for firmware's ``COMMIT``
``COMMIT`` and a luma ``tuser``                       the set applies at line period 4 of the first frame
                                                      whose ``tuser`` transfers after the ``ring_clk`` edge
                                                      that samples ``COMMIT``'s data flit (a ``tuser``
                                                      within one ``clk`` cycle of that edge may fall on
                                                      either side), or of the first later frame that
                                                      reaches line period 4
commit raising ``FRAME_ROWS``, vector frame early     the stripes judge vector beats by the old R until
                                                      the set is applied at line period 4, so block rows
                                                      at or above the old R / 8 that arrive earlier are
                                                      dropped, and the output rows that need them set
                                                      ``stat_flags[1]`` and read stale field words (in a
                                                      slot not written since reset, its power-up
                                                      content). Any word reads only lines within 9 of
                                                      the row and inside the frame, so only those rows'
                                                      vectors and the frame's histogram are affected
ring reset during a commit's copy                     the core drops the copy and keeps the old set
                                                      until the ring's automatic commit of its reset
                                                      values
ring reset while the core writes the stripes          the writes finish and the set stays in force,
                                                      with no acknowledge (the request is low); the
                                                      ring's automatic commit then applies its reset
                                                      values
core reset during a commit                            the core copies the still-raised request again
                                                      after its reset and applies it, which also
                                                      clears ``NEED_COMMIT``
core reset after a commit's acknowledge               the automatic commit sends the same committed set
                                                      again, without a flag clear
ring reset with a set written but not committed       working registers and committed set return to
                                                      their reset values, and the automatic commit
                                                      applies them
snapshot read while a frame ends                      the snapshot is not overwritten while
                                                      ``SNAP_VALID`` is set; that frame's counts are
                                                      dropped with ``TOP_FLAGS[1]``
``SNAP_ACK`` and a frame end in one cycle             the frame end sees the old snapshot as held
core reset during a snapshot read                     ``SNAP_VALID`` falls; firmware sees it on its
                                                      confirming read and discards the values
luma ``tuser`` and vector ``tuser`` in one cycle      the luma frame is marked first, so the vector
                                                      frame is accepted
luma ``tuser`` before the frame is complete           the frame is cut short: its rows whose S would lie
                                                      after T+4 are dropped, its vector frame ends, its
                                                      histogram counts are dropped and ``stat_flags[2]``
                                                      is set; the new frame runs exactly (Frames cut short
                                                      or running long)
luma beats after a complete frame, before ``tuser``   dropped, ``stat_flags[2]``
luma ``tuser`` while a vector frame is accepted       the vector frame ends; its later beats, and a vector
                                                      beat without ``tuser`` in that cycle, are dropped
vector ``tuser`` while a vector frame is accepted     the new vector frame is discarded (``TOP_FLAGS[2]``);
                                                      rows that need the missing block rows set
                                                      ``stat_flags[1]``
luma frame whose vector frame never comes             its rows read field words that are not specified and
                                                      set ``stat_flags[1]``; the next frame's vector frame
                                                      pairs with it as usual
ring reset while a confirmed commit waits for the     the request falls, so the core drops the waiting set
next frame                                            and keeps the set in force; the ring's automatic
                                                      commit of its reset values is then applied at line
                                                      period 4 of the next frame that starts after the core
                                                      sees it, and with ``FRAME_ROWS`` at 1,080 a source
                                                      of shorter frames cuts each frame short until
                                                      firmware's ``COMMIT`` of its own set is applied
a flag set and cleared by a commit in one cycle       the flag stays set
===================================================== =====================================================

Resets
------

A core reset (``rst_n``) returns the core to its reset state: line store
contents are kept but unused, the schedule queue, vector queues, field state,
write queues, FIFO, histograms, snapshot flag and all sticky core flags are
cleared, the stripes return to the reset values of ``PENALTY`` and
``FRAME_ROWS`` until the automatic commit is applied, and ``NEED_COMMIT``
rises. While it lasts, ``s_luma_tready``, ``s_bvec_tready`` and
``m_vout_tvalid`` are low. After the release, luma beats are dropped up to the
next ``tuser``, a vector frame is accepted only after a luma ``tuser``, and
the ring node makes an automatic commit of its committed set, so the stripes
return to the last set that firmware committed. Values written since that
``COMMIT`` stay in the working registers. The ring node keeps running through
a core reset, and reads of status and flags show the reset values once they
have crossed.

A ring reset (``ring_rst_n``) returns the ring node's registers, the working
registers and the committed set alike, to their reset values and drops a
pending commit. While it lasts, flits are neither accepted
nor forwarded and ``ring_out_valid`` is low. The release passes the node's
two-stage reset synchronizer, so the reset ends for the node at the second
rising ``ring_clk`` edge after ``ring_rst_n`` rises. A flit sampled at that
edge or earlier is dropped, and one sampled at the next edge, the first cycle
after the reset ends, is handled. The node then commits its reset values. The
core keeps running through a ring reset.

Likewise the core's reset ends at the second rising ``clk`` edge after
``rst_n`` rises. ``s_luma_tready`` and ``s_bvec_tready`` are high from the
third rising ``clk`` edge after ``rst_n`` rises, so the first beat transfers at
the fourth, and no beat transfers while the core is in reset.

Test inputs
-----------

``scan_en`` and ``test_mode`` are 0 in operation. Raised alone,
``test_mode`` bypasses both reset synchronizers and changes nothing else.
Each domain then leaves its reset at the rising edge of its reset input. The
ring node handles a flit sampled at the first rising ``ring_clk`` edge after
``ring_rst_n`` rises, and ``s_luma_tready`` and ``s_bvec_tready`` are high
from the first rising ``clk`` edge after ``rst_n`` rises, so a beat can
transfer at the second.

While ``scan_en`` is high, every clock gate passes the clock and every bank
and field enable is held low, in either state of ``test_mode``. No macro is
read or written, so the words stored in the banks and fields are kept. The
registers are not kept. In the netlist every flop shifts its chain, and in
RTL simulation every gated register (the queues, the FIFO, the staging copy
and the row state) loads on every edge while the control logic runs on
without its memory accesses. What is specified while ``scan_en`` is high is
this:

============================= ==============================================
condition                     ports
============================= ==============================================
``rst_n`` low                 ``s_luma_tready``, ``s_bvec_tready``,
                              ``m_vout_tvalid``, ``m_vout_tuser`` and
                              ``m_vout_tlast`` low, ``m_vout_tdata`` 0
``ring_rst_n`` low            ``ring_out_valid`` low, ``ring_out_data`` 0
a reset input high            that domain's outputs are not specified
============================= ==============================================

After ``scan_en`` has been high, the block is used again only after both
resets, with ``scan_en`` low before either reset input rises. Each domain then
starts exactly as after power-up: the ring node holds its reset values and
commits them, and the core drops luma beats up to the next ``tuser``. The
words kept in the banks and fields are then unused, as after any core reset.

Partition ports
---------------

Every partition input other than ``clk``, ``rst_n`` and the test ports is
registered at its pin, and every output leaves from a register.

==================== ===== ====== ==================================================
port                 dir   width  meaning
==================== ===== ====== ==================================================
``clk``              in    1
``rst_n``            in    1      synchronized core reset from the top
``stripe_id``        in    2      k, tied at the top
``luma_data``        in    32     as ``s_luma_tdata``
``luma_valid``       in    1      a luma beat
``luma_sof``         in    1      first beat of a frame
``luma_eol``         in    1      ``tlast`` of the beat
``bvec_data``        in    32     as ``s_bvec_tdata``
``bvec_valid``       in    1      a block-vector beat of an accepted vector frame
``bvec_sof``         in    1      first beat of a vector frame
``bvec_eol``         in    1      ``tlast`` of the beat
``bvec_ready``       out   1      low while the vector queue holds ten or more entries
``cfg_wr``           in    1      configuration write
``cfg_addr``         in    5      0-15 ``PENALTY``, 16 ``FRAME_ROWS`` (value 10:3), 17
                                  flag clear (bits 3:0 clear ``stat_flags``)
``cfg_data``         in    16
``res_data``         out   32     vector 15:0, cost 29:16, candidate 31:30
``res_valid``        out   1      one pixel result, every other cycle during a row
``res_sof``          out   1      first pixel of output row 0
``res_eol``          out   1      last pixel of an output row (480k+479)
``stat_flags``       out   4      sticky stripe flags
``scan_en``          in    1
``test_mode``        in    1
``scan_in``          in    4
``scan_out``         out   4
==================== ===== ====== ==================================================

The top drives the broadcasts to all four partitions from one broadcast
register stage, so a beat reaches every partition's input register two cycles
after it transferred at the top. A stripe's first result of output row y
leaves its output register 9,595 cycles after the first beat of frame n+1 row
y reached its input register, and the four stripes' results of one pixel
position leave in the same cycle. The top's budget on each boundary path is
5.0 ns and the partition's 3.2 ns.
