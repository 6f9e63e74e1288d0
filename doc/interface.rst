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
``s_bvec_tready``   out   1      clk         registered AND of the four stripes' ready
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
by ``tlast``.

Block vectors. A vector frame is 240 x (R / 8) beats in raster order, one
block per beat. It must start after its luma frame's ``tuser`` and before that
frame's first output row, and its block rows must arrive ahead of the output
rows that use them (block row b is first used by output row 8b - 4). A vector
frame that starts when no luma frame is waiting for vectors is discarded and
sets ``TOP_FLAGS[2]``. A ``tlast`` missing at column 239, or present at
another column, sets every stripe's ``stat_flags[3]``. Beats past the frame's
last block row are dropped.

Vectors out. Output row y of a frame begins with the beat that transfers
exactly 9,600 cycles after the transfer of the first beat of frame n+1 row y,
and its 480 beats follow one every two cycles. ``tuser`` marks beat 0 of row
0, ``tlast`` beat 479 of every row. While ``m_vout_tready`` is low, beats wait
in a four-entry FIFO. A beat that finds the FIFO full is lost and sets
``TOP_FLAGS[0]``. The timing of later beats does not slip.

Port budgets in func: luma ports 3.8 ns, block-vector ports 4.2 ns, vector
output ports 3.4 ns (inputs and ``tready`` alike), ring ports 20 ns on
``ring_clk``. The reset inputs are asynchronous. Every port is driven by a
``sg13g2_buf_4`` and loaded with 20 fF.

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
                                             (16 to 1080); 2:0 read 0
0x11        ``CONTROL``      RW     0        write: 0 ``COMMIT`` (1 requests a commit),
                                             1 ``CLEAR_FLAGS`` (with ``COMMIT``: the commit
                                             also clears the sticky flags); read: 0 commit
                                             pending, 1 clear requested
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

Bins i = 0 to 3 count winning candidate indices 0 to 3, and bins i = 4 to 19
count cost bins 0 to 15.

Configuration writes (0x00 to 0x11) are refused while a commit is pending.
Values written to ``PENALTY`` and ``FRAME_ROWS`` take effect in the core only
through a commit. Flags, status and snapshot are synchronized to
``ring_clk``, so a flag set in the core reads as set two to three ring cycles
later.

Stripe flags (``stat_flags``): 0 luma underrun (a read reached a word not yet
written), 1 vector underrun (an output row started before its block rows were
complete), 2 luma line length error, 3 vector row length error.

Where requests meet
-------------------

===================================================== =====================================================
case                                                  outcome
===================================================== =====================================================
a read and a write of one bank in a cycle             the read wins; the write waits in its queue
two lines of a window in one bank (clamped rows)      one read, copied to both lines
a field read and a queue write in one cycle           the read wins; the queue writes in a free cycle
field write to a slot still in use                    waits until the slot is released
config write while a commit is pending                refused (status 1), the register keeps its value
``COMMIT`` while a commit is pending                  refused (status 1)
commit confirmed during a frame                       applied at line period 4 of the next frame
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
snapshot read while a frame ends                      the snapshot is not overwritten while
                                                      ``SNAP_VALID`` is set; that frame's counts are
                                                      dropped with ``TOP_FLAGS[1]``
``SNAP_ACK`` and a frame end in one cycle             the frame end sees the old snapshot as held
core reset during a snapshot read                     ``SNAP_VALID`` falls; firmware sees it on its
                                                      confirming read and discards the values
luma ``tuser`` and vector ``tuser`` in one cycle      the luma frame is marked first, so the vector
                                                      frame is accepted
a flag set and cleared by a commit in one cycle       the flag stays set
===================================================== =====================================================

Resets
------

A core reset (``rst_n``) returns the core to its reset state: line store
contents are kept but unused, the schedule queue, vector queues, field state,
write queues, FIFO, histograms, snapshot flag, stripe configuration and all
sticky core flags are cleared, and ``NEED_COMMIT`` rises. While it lasts,
``s_luma_tready``, ``s_bvec_tready`` and ``m_vout_tvalid`` are low. After the
release, luma beats are dropped up to the next ``tuser``, a vector frame is
accepted only after a luma ``tuser``, and the ring node commits its set. The
ring node keeps running through a core reset, and reads of status and flags
show the reset values once they have crossed.

A ring reset (``ring_rst_n``) returns the ring node's registers to their reset
values and drops a pending commit. While it lasts, flits are neither accepted
nor forwarded and ``ring_out_valid`` is low. The release passes the node's
two-stage reset synchronizer, so the reset ends for the node at the second
rising ``ring_clk`` edge after ``ring_rst_n`` rises. A flit sampled at that
edge or earlier is dropped, and one sampled at the next edge, the first cycle
after the reset ends, is handled. The node then commits its reset values. The
core keeps running through a ring reset.

Likewise the core's reset ends at the second rising ``clk`` edge after
``rst_n`` rises. ``s_luma_tready`` and ``s_bvec_tready`` rise in the first
cycle after that, so no beat transfers while the core is in reset.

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
