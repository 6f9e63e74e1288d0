Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each finding below has a failing case, a fix in the
plan and a test or run that covers it. Findings DR-1 to DR-10 come from the
review of the first architecture, DR-11 and DR-12 from a second review of the
plan, and DR-13 and DR-14 from a review of the configuration path. DR-15 to
DR-18 come from working frames cut short, and the other streams' cases around
them, through the same way after run M2 had found the first. Bench runs are
named by their plusargs (the bench is tb/mvu_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Banks were budgeted together, but each single-port bank does one
       access a cycle. Frame n+1 row y+10 and frame n row y+2 landed in one
       bank, and four candidates at dy = +1 asked it for 12 reads and 8
       writes in 16 cycles.
     - serious
     - Frame n row r in bank (r+2) mod 4. Reads per half group at fixed
       cycles, one stream's three lines (three banks) per cycle; streams keep
       their words. Write queues of eight words use every cycle in which
       their bank is not read.
     - ``+test=dr1_banks`` (all candidates at (0, +1) during the input window);
       RTL assertions that no write queue overflows and no bank gets two
       accesses in a cycle
   * - DR-2
     - ``bvec_ready`` fell only when the field was full, after beats of the
       next block row were already in flight, so block 0 of row r+2 was lost.
       The AND of four readies let one stripe stop the others.
     - serious
     - A 16-entry queue per stripe keeps only its own beats, writes the field
       in free cycles, and lowers ``bvec_ready`` at ten entries, which covers
       the six beats in flight. It never falls for dropped beats.
     - ``+test=dr2_vectors`` (source always ahead, and random ``tvalid`` gaps);
       RTL assertion that no vector queue overflows
   * - DR-3
     - Reset of one domain alone: a ring reset during the copy left the
       tables half old; a core reset alone returned the shadows to defaults
       while the ring read back the committed set; a core reset during a
       snapshot read gave zeros.
     - serious
     - One-cycle copy kept only if the request is still high four cycles
       later; configuration writes refused while a commit is pending;
       automatic commit after either reset; a core reset clears
       ``SNAP_VALID``, which firmware reads again after a snapshot.
     - ``+test=dr3_resets`` (each domain alone in mid-traffic,
       during a commit and during a snapshot read, with an access in the
       first cycle after the reset ends)
   * - DR-4
     - A 200-cycle ``tvalid`` gap in row 99 moved every later row, so output
       row 100 started 9,400 cycles after its input row and stripe 3 read a
       stale slot silently.
     - serious
     - Each output row is anchored to its own input row through a queue of
       ten start times. A read of a word not yet written sets the sticky
       underrun flag.
     - ``+test=dr4_gap`` (flag set, every row at exactly 9,600 cycles from its
       own input row)
   * - DR-5
     - The rule "every partition input is registered at its pin" also
       covered ``rst_n``, ``scan_en`` and ``test_mode``, so in shift the
       partition's reset followed the shifted bits.
     - serious
     - ``clk``, ``rst_n`` and the test ports are exempt. The partition uses
       the reset as it arrives.
     - the scan shift simulation through every chain, at both levels
       (``make scan-shift``), run on the placed netlists
   * - DR-6
     - At the first and last rows the clamped lines fell in one bank, two
       reads in a cycle.
     - minor
     - Each distinct line is read once and copied into both line registers.
     - ``+test=edges`` (first and last rows and columns, dy = -8 and +8)
   * - DR-7
     - The read-cycle budget left out the scan flop's setup and the derate,
       so about 1.0 ns remained against 0.92 ns for buffer, route and mux.
     - minor
     - The banks are clocked about 0.5 ns ahead of the logic; mux selects
       registered a cycle early; trunks on Metal5.
     - placed timing of the read path at the slow corner (runs P1 to P4),
       and the bank lead on the routed partition (0.462 ns, run B1)
   * - DR-8
     - The outline sized from synthesized area lands near 56% after the
       clock tree and repair add about 20%.
     - minor
     - Utilization is measured on the routed partition, and the outline is
       set at RTL freeze.
     - the floorplan check script on the stitched partition, and the
       utilization of the routed partition (51.6%, run B1)
   * - DR-9
     - In-range costs saturated at 16,383, the out-of-range cost, so on a tie
       an out-of-range candidate with a lower index won.
     - minor
     - In-range costs saturate at 16,382.
     - ``+test=edges`` (a large penalty entry beside an out-of-range
       candidate)
   * - DR-10
     - ``EVALUATORS`` = 3 does not raise throughput and had no schedule.
     - minor
     - The schedule is defined for the value chosen after the first
       synthesis, 2.
     - every bench run, at the chosen value
   * - DR-11
     - A stripe starts at column 480k, so its first half group has four
       pixels and eight cycles and carries no candidate over. With all
       vectors zero, one bank needed ten reads in eight cycles while stripe
       3 was still writing into it.
     - serious
     - Windows are planned per half group, which needs at most two words per
       line for a new candidate. The row-start window holds exactly the four
       new pairs, and frame n's two words are prefetched into a pair of
       registers a window earlier. 27 of the 32 cycles around a row change
       are reads; the write queues absorb the rest.
     - ``+test=dr1_banks`` (row starts with all vectors zero while stripe 3
       writes); the RTL assertions of DR-1
   * - DR-12
     - Only ``tuser`` marks a frame in each stream. After a core reset in
       mid-frame, the lost luma frame's vector frame could fill the field and
       pair every later luma frame with the previous frame's vectors.
     - serious
     - A vector frame must start after its luma frame's ``tuser``. One that
       starts while no luma frame waits for vectors is discarded with
       ``TOP_FLAGS[2]``.
     - ``+test=dr3_resets`` (an unpaired vector frame offered in the first
       cycle after a core reset) and ``+test=ring`` (a vector frame ahead of
       its luma frame)
   * - DR-13
     - A ring reset can meet the core's commit unit in three states: confirming
       its copy, waiting for line period 4 of the next frame, and writing the
       stripes. Only the first and last had an outcome, none was tested in
       traffic, and nothing showed that the acknowledge firmware sees after
       the ring's automatic commit belongs to its own next commit.
     - minor
     - A copy that is confirming or waiting is dropped and the old set runs
       on. Writes that have begun finish and that set stays. The reset values
       follow at line period 4 of the next frame, commit pending stays set
       until their acknowledge, and configuration writes are accepted
       meanwhile.
     - ``+test=dr13_commit_states`` (one ring reset in each state in
       mid-traffic, then a new set whose frame and acknowledge are checked)
   * - DR-14
     - Firmware writes half of a new table and the core alone is reset. The
       automatic commit sent the ring's registers as they stood, so the
       stripes ran the half-written table.
     - serious
     - Firmware writes working registers, and only ``COMMIT`` copies them
       into the committed set, which is all the core takes. Configuration
       writes are accepted during an automatic commit and wait for
       firmware's own ``COMMIT``.
     - ``+test=dr14_half_set`` (half a table before the core reset, the rest
       during its automatic commit, the old table until firmware commits)
   * - DR-15
     - A frame cut short by the next ``tuser`` (a ring reset's 1,080 rows
       against a source of 16-row frames, or a frame reader that stops in
       mid-frame). The cut frame's last rows stayed scheduled and its vector
       frame kept the field's slots until the next frame's row 0, so the next
       vector frame stalled and that frame's first rows ran on the old
       vectors.
     - serious
     - A ``tuser`` before the frame is complete drops the cut frame's rows
       that have not started. Once no row of an older frame is left, its
       vector frame's slots are released. The next frame runs exactly, and
       ``stat_flags[2]`` tells firmware.
     - ``+test=dr4_gap`` (after its gap case, cuts in line periods 0, 1
       and 2, in mid-frame and in the last line period, then a whole frame,
       and a cut at beat 500 of line period 12 with ten rows waiting);
       ``+test=dr1_banks`` (after its case, three cuts inside a line period
       while a row that is sent still reads its oldest line, run M6);
       ``+test=dr14_half_set`` (after its case, run M2's ring reset under 16
       rows, the cut frames that follow and firmware's set again);
       ``+test=dr3_resets`` (after its resets, a ring reset while a
       confirmed commit waits, as DR-13)
   * - DR-16
     - A luma frame whose vector frame never comes. The stripes numbered
       vector frames by their own count, so the next vector frame took the
       number of the frame before, every later row 0 released its own
       frame's slots and each vector frame after was one frame out.
     - serious
     - Each vector frame takes the number of the luma frame it is paired
       with.
     - ``+test=dr2_vectors`` (after its vector cases, a luma frame without
       vectors, then a whole frame); ``+test=ring`` (after its case, a frame
       without vectors cut before its row 0, with no underrun flag for the
       rows around it, run M6)
   * - DR-17
     - The histograms of a frame cut short before its last row were carried
       into the next frame's counts and snapshot.
     - minor
     - The counters clear as each frame's first beat arrives.
     - ``+test=dr4_gap`` (the snapshot held through two cuts, and that of
       the whole frame after them)
   * - DR-18
     - Beats of a vector frame that come after the next luma ``tuser`` were
       kept as the old frame's, and could take a slot that the new frame's
       vectors needed. A frame running long, and a cut at a line period's
       boundary, set no flag.
     - minor
     - A luma ``tuser`` ends the vector frame being accepted, and the rest of
       it is dropped. Both cases set ``stat_flags[2]``.
     - ``+test=dr2_vectors`` (a vector frame cut short by the next luma
       ``tuser``); ``+test=dr4_gap`` (frames running long by part of a line
       and by one line)
