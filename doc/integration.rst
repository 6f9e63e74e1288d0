Magdalena-MVU integration notes
===============================

The chip sees Magdalena-MVU as one hard block, ``mvu_top``. It is a
rectangle of 2.83:1 with the four stripe partitions (``u_stripe0`` to
``u_stripe3``, all of master ``mvu_stripe``) in a row from west to east and a
band of the top's own logic, 34 rows high, along the north edge. Luma and
block vectors enter on the west edge, per-pixel vectors leave on the east
edge, and the register ring, clocks, resets and test ports sit on the north
edge. The block runs on two asynchronous clocks, ``clk`` at 118 MHz and
``ring_clk`` at 25 MHz, and takes its supply on TopMetal2. The outline is
6,044.16 x 2,139.48 um, or 12,931,359 um2 (run SO10). Each partition is
1,470.72 x 1,954.26 um, or 2,874,169 um2, with a core of 1,450.56 x
1,931.58 um at 52.9% routed utilization (run SO10).

The function and the port protocols are specified in the implementation
plan and in the interface description. Every figure here names the run in
runs/ that produced it. These notes go with release 1.3, the commit tagged
``release-1.3``. Its layouts are those of the clean run of ``make signoff``
at commit c4457ca, which gave SIGNOFF PASS at both levels with the kit's
density rules checked (run SO10), and its release runs passed at both levels
on the same layouts (run R4). At the top the sign-off gave +1.806 ns of setup
slack, +0.093 ns of hold slack, a static IR drop of 0.087% (1.04 mV) and a
workload power of 174.6 mW for the block. All four are estimates, because
they rest on the partition's views and abstract.

Release 1.3 mends three faults of the stripe that showed only with frames cut
short inside a line period, and both levels were laid out again on the
released floorplans, grids and clock structures. The outlines grew a little
and the pins of both abstracts moved with them (see Pins and port budgets),
and the top's hold ECO added 93 hold buffers (43 in release 1.2). Release 1.2
filled the block to the kit's density minimums at both levels (see Fill and
density) and made the partition's abstract obstruct TopMetal2 over its fill
bands. Release 1.1 changed the function where frames are cut short or run
long (see Throughput, latency and start-up) and widened the meaning of
``stat_flags[2]`` (see Registers).

Hand-off views
--------------

``make handoff`` builds every view of both levels, and ``make handoff-stripe``
the partition's alone. The top's layout is made on the partition's views and
its GDS merges the partition's GDS, so ``make handoff-top`` builds the
partition first. Every view of a level is in its hand-off folder,
``build/mvu_stripe/handoff`` or ``build/mvu_top/handoff`` in the checkout.

=============== ========================================= =========================================
view            partition ``mvu_stripe`` (run SO10)       top ``mvu_top`` (run SO10)
=============== ========================================= =========================================
GDS             ``mvu_stripe.gds``, filled                ``mvu_top.gds``, filled, with the four
                                                          partitions merged
LEF abstract    ``mvu_stripe.lef``                        ``mvu_top.lef``
Liberty         ``mvu_stripe_slow_1p08V_125C.lib``,       ``mvu_top_slow_1p08V_125C.lib``,
                ``mvu_stripe_typ_1p20V_25C.lib``,         ``mvu_top_typ_1p20V_25C.lib``,
                ``mvu_stripe_fast_1p32V_m40C.lib``        ``mvu_top_fast_1p32V_m40C.lib``
register clock  ``mvu_stripe_<corner>.clock`` beside
latency         each Liberty file
netlist         ``mvu_stripe.v``, fill removed            ``mvu_top.v``, fill removed, partitions as
                                                          instances of ``mvu_stripe``
SPEF            ``mvu_stripe.spef``                       ``mvu_top.spef``
SDC             ``mvu_stripe.func.sdc``,                  ``mvu_top.func.sdc``,
                ``mvu_stripe.shift.sdc``                  ``mvu_top.shift.sdc``
=============== ========================================= =========================================

``make check-withdrawn`` scans every netlist, LEF, Liberty, DEF, GDS, SPEF and
SDC of both hand-off folders, the top's copy of the partition views and both
final DEFs for the withdrawn 1024x64 SRAM. It fails if any of them names it,
or if a view of the hand-off is missing. On the views of run SO10 it passed:
2 netlists, 3 LEF, 9 Liberty, 2 DEF, 2 GDS, 2 SPEF and 4 SDC files read, none
naming the withdrawn shape.

A few points matter when the views are read:

- The SPEF is extracted with the kit's one set of extraction rules, so the
  same file serves every corner. It includes the metal fill.
- Each Liberty view was written in a session of its own with only that corner
  loaded, and from the functional constraints without the port driver, so the
  driving cell is not counted twice. The top's view at a corner reads the
  partition's view at the same corner, so the top's Liberty rests on an
  abstract and its figures are estimates. Setup and hold in the top view's
  own session were +1.797 and +0.324 ns at slow, +2.571 and +0.186 ns at
  typical, and +3.025 and +0.086 ns at fast (run SO10).
- The chip can also time the block flat from both netlists and both SPEF
  files, with each partition's SPEF read by its instance path, as the flat
  timing run does (``make flat-timing``, run SO10).
- The ``.clock`` file gives the partition's mean register clock latency at
  that corner. The partition's Liberty view counts insertion delay from the
  banks' early clock to the latest register, so a level above balances
  against this figure instead. Like the Liberty view, it is read from an
  ideal edge at the clock pin: 1.622 ns at slow and 0.758 ns at fast, where
  the functional SDC, which also counts the clock port's driving cell, gives
  1.676 and 0.778 ns from the same SPEF (run SO10). The chip's own driver and
  slew at the pin come on top.
- The SDC files of both levels are written out on the built clock tree, with
  every port delay resolved against a register clock pin, and source nothing.

Kit set-up
----------

``flow/kit_setup.sh DIR`` makes the copy of the IHP SG13G2 views that every
stage of the flow reads, and ``make kit`` runs it into ``build/kit``. The flow
reads no view from the installed kit directly, only the layer map for the
GDS. The copy holds the standard
cells (technology and cell LEF, Liberty at the three corners, GDS, Verilog and
CDL), the SRAM library and the platform's extraction files.

The script does three things to the SRAM views:

- It leaves out every view of ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, the shape
  that the memory release withdrew.
- It takes the SRAM Liberty from the kit's own library rather than the flow
  platform's copy, because the platform's copy quotes the outputs'
  ``max_capacitance`` and reads as zero (run P4).
- It files the SRAM fast view, characterized at 1.32 V and -55 C, under the
  cells' fast corner name ``fast_1p32V_m40C``, so that every corner has one
  suffix.

The copy is built in a temporary folder and checked before it replaces the
old one. The check fails when any file name or file content, GDS included,
names the 1024x64 shape, or when the folder is empty. ``flow/kit_setup.sh
--check DIR`` runs the check alone, and ``make test-checks`` runs it on
``tests/cases/kit_withdrawn``, where it must fail. ``make kit`` reruns only
when the content of the script or of a kit view changes.

Clocks, resets and test
-----------------------

================ ========== ======================== =====================================
clock            func       shift                    registers
================ ========== ======================== =====================================
``clk``          8.474 ns   40 ns, from the tester   everything but the ring node
``ring_clk``     40 ns      40 ns, from the tester   ring node and its configuration sets
================ ========== ======================== =====================================

The two clocks are asynchronous, and every signal between them passes a
two-stage synchronizer or is held data qualified by one. The chip may derive
them from any sources with no phase relation. The ``clk`` pin sits at the
middle of the north edge. Its tree runs along the band to the top's registers
and to each partition's clock pin. A buffer and a few delay stages ahead of
each partition's pin bring the mean latency of the partition's registers,
read from its ``.clock`` file, to the mean of the top's registers at the slow
corner. Repair and routing then lengthened the top's own branches a little,
which costs the paths into the partitions nothing.

====================================== ===================== =====================
figure                                 slow                  fast
====================================== ===================== =====================
partition registers, mean latency at   1.676 ns (run SO10)   0.778 ns (run SO10)
the partition's clock pin
the same in sign-off, with 5% OCV      1.674 ns (run SO10)   0.728 ns (run SO10)
derates, without the fill
partition register skew                0.158 ns (run SO10)   0.084 ns (run SO10)
partition port register skew in        0.087 ns (run SO10)   0.045 ns (run SO10)
sign-off
partition registers less the top's,    -0.146 to -0.060 ns   -0.010 to +0.019 ns
mean latency                           (run SO10)            (run SO10)
====================================== ===================== =====================

The sign-off command gives its own clock figures at the top, with its 5%
derates (run SO10). The clock of ``clk`` arrives at 2.840 ns at slow and
1.217 ns at fast, and that of ``ring_clk`` at 1.227 ns and 0.534 ns. The clock
skew is 0.162 ns and the clock slew 65.7 ps. The port skew of ``clk``, the
spread of the port registers' clock about their mean, is 0.058 ns at slow
(0.068 ns at typical, the largest), and the budgets below count from that
mean. The project's clock figures of the same layout, without derates, put
the top's registers at 2.677 to 2.787 ns (mean 2.718 ns) at slow and 1.161
to 1.232 ns (mean 1.207 ns) at fast (run SO10).

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``). A reset
is asserted asynchronously and released through a two-stage synchronizer of
its own domain, so the reset of a domain ends at the second rising edge of its
clock after the input rises. The inputs need no timing relation to either
clock. The block bounds only the route from each input to its synchronizer, to
one period of its clock. The partitions take the synchronized core reset from
the top. Either reset may be asserted alone, and the other domain keeps
running. No order of release is required, because after the reset of either
domain the ring node sends its committed set to the core on its own. The
testbench releases the core reset just before the ring reset.

The test protocol has one mode of its own, scan shift. The tester holds
``scan_en`` and ``test_mode`` at 1, runs both clocks at 25 MHz and holds both
resets high. In ``test_mode`` the reset synchronizers are bypassed, so a reset
input that falls during shift resets the chains. While ``scan_en`` is high
every bank and field enable is forced off, so shifting never writes a macro.
In functional use both test inputs must be tied or driven to 0.

============= ============= ============ =========== ===================================
chains        clock         flops each   ends        contents
============= ============= ============ =========== ===================================
0 to 15       ``clk``       2,203 or     north edge  stripe k on chains 4k to 4k+3
                            2,204
16            ``clk``       936          north edge  top, west half of the band
17            ``clk``       936          north edge  top, east half of the band
18            ``ring_clk``  547          north edge  ring node
============= ============= ============ =========== ===================================

The chain lengths are the lists that stitching wrote in run SO10. Each
partition's chains hold 2,203, 2,204, 2,204 and 2,204 flops (2,200 each in
release 1.0, before the nine flops of release 1.1 and the six of release
1.3). The ring chain grew from 314 flops when the committed set was added.
The scan shift simulation described in "Scan shift and reset simulations"
passed on all 19 chains of the final netlists in run SO10 at commit c4457ca.
A full load takes 2,204 shift cycles, 88.2 us at 25 MHz. No chain mixes the
clocks, and no chain ends on a synchronizer's first stage.

Pins and port budgets
---------------------

The west and east pins are on Metal3 and lie within the band's height at the
top of each edge. The north pins are on Metal4. The ring, clock, reset and
test-mode pins sit within 150 um of the middle of the north edge. The scan
pins of chains 0 to 15 sit within 30 um of the partition pins that they feed.
Chain 16 starts at the west end of the band and chain 17 ends at its east
end.

In release 1.3 the partition came out one site (0.48 um) wider, since the
floorplan sizes its core from the synthesized cells, and the top 1.92 um
wider with it. The pin names are release 1.2's, but the pins moved with the
outlines. Against release 1.2's views rebuilt from its tag, 59 of the
partition's 148 pins and 157 of the top's 220 pins have other rectangles.
For example, the top's ``clk`` pin moved by 0.96 um along the north edge, and
the east edge's pins moved by 1.92 um in x and some also in y. The chip must
therefore take the outline and pins from release 1.3's LEF.

=================== ====================================== ======= ========= ==================
interface           ports                                  edge    func (ns) neighbour
=================== ====================================== ======= ========= ==================
luma in             ``s_luma_*``                           west    3.8       frame reader,
                                                                             abutting
block vectors in    ``s_bvec_*``                           west    4.2       post-processor,
                                                                             further off
vectors out         ``m_vout_*``                           east    3.4       interpolator,
                                                                             abutting
register ring       ``ring_in_*``, ``ring_out_*``          north   20.0 on   the ring's
                                                                   ring_clk  previous and next
                                                                             nodes
test                ``scan_en``, ``test_mode``,            north   4.237     tester
                    ``scan_in``/``scan_out`` 0 to 17
test, ring chain    ``scan_in[18]``, ``scan_out[18]``      north   20.0 on   tester
                                                                   ring_clk
=================== ====================================== ======= ========= ==================

A budget is the time that the outside takes, as an input delay on the
interface's inputs and an output delay on its outputs, so ``s_luma_tready``
has a 3.8 ns output delay and ``m_vout_tready`` a 3.4 ns input delay. Minimum
delays are 0 ns. Every delay is counted from the clock's mean arrival at the
block's registers, so the chip must clock the neighbours' registers at that
latency for the budgets to hold. With 0.25 ns of setup uncertainty the block
keeps 4.424 ns for luma, 4.024 ns for block vectors and 4.824 ns for vectors
out. In shift every port has 10 ns on the clock of the logic behind it. The
block was timed with every input driven by ``sg13g2_buf_4`` and every output
loaded with 20 fF (``constraints/mvu_top.func.sdc`` and
``constraints/mvu_top.shift.sdc``), and a neighbour that drives weaker or
loads harder must be checked.

The budgets assume the frame reader and the interpolator abut the west and
east edges. The post-processor may sit further off on the west, with 0.4 ns
more of routing than the frame reader. The ring's neighbour nodes connect to
the north pins and have 20 ns of the 40 ns ring cycle.

Power
-----

=========== =============================== =============================== ======= =================
level       grid                            supply pins                     share   static drop
=========== =============================== =============================== ======= =================
partition   Metal1 rails, Metal5 straps     ``VDD``, ``VSS`` on TopMetal1,  2.0%    0.081%, 0.97 mV
            over cells and macros,          vertical straps 2.2 um wide,            (run SO10)
            TopMetal1 straps                each net at 75.6 um pitch
top         Metal1 rails in the band,       ``VDD``, ``VSS`` on TopMetal2,  1.0%    0.087%, 1.04 mV
            TopMetal1 and TopMetal2 mesh,   horizontal straps 4.0 um wide,          (run SO10, an
            TopMetal2 across the            each net at 60 um pitch                 estimate)
            partitions' TopMetal1 pins
=========== =============================== =============================== ======= =================

The top's supply pins are horizontal TopMetal2 straps that run across the
whole width, 20 um inside the outline at each end, with ``VDD`` and ``VSS``
alternating every 30 um. TopMetal2 is the kit's top metal, so the chip's grid
must meet them on that layer. It either continues its own horizontal TopMetal2
straps on the block's pitch and offset, or brings a TopMetal2 stub to the west
and east end of every strap. The top's IR figure takes every strap as fed at
its pins, so each one must be connected.

The two shares add to the 3% per rail that the block may drop, measured from
its TopMetal2 pins with the supply taken as ideal there. The chip's own drop
from its pads to those pins therefore comes on top, and the chip must budget
it outside the block's 3%. The partition's static drop is 0.081% of the rail
(0.97 mV on ``VSS``, run SO10), at a buffer near its south-east corner, so it
uses little of its share (release 1.2: 0.119%). The top's static drop is
0.087% (1.04 mV on ``VSS``, run SO10, against 0.105% in release 1.2). It is an
estimate, because it rests on the partitions' abstracts. The straps over the
partitions are drawn by the partitions' own grid and joined to the rest in
the channels, and each strap is one pin from end to end. The workload draws
41.25 mW in one partition and 174.6 mW in the whole block, with each
partition counted by its own run (run SO10).

Keep-outs and routing
---------------------

The top's abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline. Nothing of the chip may route over the block, and the chip
connects to it only at its signal pins and its TopMetal2 straps.

============= ================================= ======================================
level         signal layers                     grid layers
============= ================================= ======================================
partition     Metal2 to Metal5                  Metal1, Metal5, TopMetal1
top           Metal2 to TopMetal1               Metal1, TopMetal1, TopMetal2
============= ================================= ======================================

Inside the block the partitions are separated by channels of 40 um, which
hold only repeaters. A strip of at least 10 um between the partitions and the
band holds no cells, so that the top's routes can drop to the partitions'
north-edge pins. No signal of the top crosses a partition, since each
partition's abstract obstructs Metal1 to TopMetal1, and TopMetal2 over its fill
bands. The core sits 20 um inside
the outline on every side and no cell stands in that margin, so neighbours may
abut the outline. A channel that the chip leaves between the block and the
frame reader or the interpolator comes out of their budgets, since those
assume abutment.

Fill and density
----------------

Release 1.3 is filled at both levels as release 1.2 was, and every global
density and every 800 um window of the kit's density rules passes in the
sign-off runs of both levels (runs SO10 and R4). The chip's fill therefore
has nothing to add over the block. Each partition fills Metal1 to TopMetal1
in its own layout, TopMetal2 in the bands between the top's straps, and Activ
outside every cell outline in its GDS. The top fills the band, the channels
and the margins the same way, and TopMetal2 between its straps outside the
partitions. GatPoly is not filled, since it meets the kit's 15% without fill.

========== ================ ================ ================ ================ ============
layer      partition, 1.2   partition, 1.3   top, 1.2         top, 1.3         kit
========== ================ ================ ================ ================ ============
Activ      36.17%           35.95%           36.23%           36.11%           35 to 55%
GatPoly    19.01%           19.02%           19.23%           19.25%           at least 15%
Metal1     43.96%           43.98%           41.98%           42.00%           35 to 60%
Metal2     37.51%           37.62%           37.06%           37.15%           35 to 60%
Metal3     37.54%           37.48%           36.52%           36.51%           35 to 60%
Metal4     42.79%           43.16%           42.11%           42.43%           35 to 60%
Metal5     49.42%           49.62%           47.07%           47.31%           35 to 60%
TopMetal1  45.27%           45.25%           43.65%           43.63%           25 to 70%
TopMetal2  37.42%           37.41%           49.30%           49.29%           25 to 70%
========== ================ ================ ================ ================ ============

The figures are the global densities of the kit's density deck in the
sign-off command's DRC check, release 1.2's from run SO9 and release 1.3's
from run SO10. Release 1.1 was handed over without fill, with every layer
but GatPoly under the kit's minimum (runs F2 and X1). The deck gives the
800 um windows only as markers, and in release 1.3 none of them is under its
minimum or over its maximum at either level.

The block's fill stays inside its outline: 2 um inside it on Activ and
Metal1 to Metal5, and 3 um on TopMetal1 and TopMetal2. The chip's fill must
stay outside the outline, which the top's abstract obstructs on every layer,
and keep the kit's fill spacing from it: 0.42 um on Activ and Metal1 to
Metal5, and 3 um on TopMetal1 and TopMetal2. Fill on the two sides is then
at least 2.4 um apart (6 um on the top metals). The signal pins lie on the
outline, and the chip's fill keeps the same spacing from the wires that meet
them.

Inside the block the top's fill keeps 2 um from each partition's outline
(3 um on the top metals), outside the partition's own fill, which also
starts 2 um (3 um) inside that outline. Every fill shape keeps 0.6 um from
every wire, pin and obstruction, and 3.5 um on TopMetal1, against the kit's
0.42 um and 3 um. The partition's abstract obstructs TopMetal2 over its 64
fill bands alone, so the top's TopMetal2 straps still cross each partition
in the lanes between the bands, where release 1.1 had them.

The fill is in the layout database and in the DEF, so the hand-off SPEF of
each level includes it: 6.8% more net capacitance in the partition and 5.2%
at the top than without it (run F2). The sign-off command's own extraction
still leaves the fill out (tried again with its version 1.6d in run SO10), so
its timing figures carry no fill capacitance. Flat timing on the hand-off
SPEFs, which include it, passed with +0.464 ns of setup and +0.087 ns of hold
(run SO10).

Registers
---------

The block has one node on the register ring, at node address 0x01. The
address is fixed in the RTL, so no other node on the chip's ring may use it.
A packet for another node leaves on ``ring_out`` one cycle after it arrived.
The register map, the packet format and the write status codes are in the
interface description, sections Register ring and Registers. That map is the
hand-off's memory map. Release 1.1 keeps every address and field, and widens
one flag: ``stat_flags[2]`` of each stripe (``STRIPE_FLAGS`` bits 2, 6, 10
and 14) is the luma length error, set by a line period of the wrong length
as before, and now also by a frame cut short by the next ``tuser`` and by
luma beats after a complete frame. Firmware that read it as a line-length
error alone will also see it when the frame reader stops in mid-frame or
switches input. Release 1.3 keeps the map and mends ``stat_flags[1]`` (the
vector underrun, ``STRIPE_FLAGS`` bits 1, 5, 9 and 13). In earlier releases
a luma frame without vectors that was cut before its row 0 also set it for
the rows of the frame before, whose block rows were complete.

Throughput, latency and start-up
--------------------------------

At the ports the block takes one luma beat (two pixels of each frame) every
cycle and gives one output beat (one pixel of each stripe) every two cycles.
At 1,080 rows a frame is 1,088 line periods of 960 cycles, about 8.85 ms at
118 MHz. Luma beats within a frame must be back to back, and ``s_luma_tready``
stays high whenever the core is out of reset. ``s_bvec_tready`` can fall while
a stripe's vector queue is full. ``m_vout_tready`` is expected high. A stall
longer than the five beats held (the output register and four FIFO entries)
loses beats, because the output timing never slips.

Output row y starts exactly 9,600 cycles after the first beat of frame n+1 row
y transferred, and its 480 beats follow one every two cycles. The sustained
workload of the bench measured 2.0 cycles per pixel and a latency of exactly
9,600 cycles on every row (runs SO10 and R4, at both levels). Inside a
partition, ``make partition-latency`` measured 11 cycles from the last read
of a row's window into a bank to the row's first vector at the partition
port, which is the most that the specification allows (run SO10).

After power-up the chip brings the block up in this order:

1. Assert both resets with both clocks running, then release them in either
   order. The core raises ``s_luma_tready`` and ``s_bvec_tready`` from the
   third rising ``clk`` edge after ``rst_n`` rises.
2. The ring node sends its committed set to the core on its own, and after a
   ring reset that set holds the reset values. Firmware may write the penalty
   table and ``FRAME_ROWS`` meanwhile, since configuration writes are accepted
   while only this automatic commit is pending. The values wait in the working
   registers.
3. Firmware polls ``STATUS`` until the pending bit reads 0 and then writes
   ``CONTROL.COMMIT``, with ``CLEAR_FLAGS`` if the sticky flags should be
   cleared. A ``CONTROL`` write that meets a pending commit is refused with
   status 1 and must be repeated. Firmware then polls ``STATUS`` until the
   pending bit falls. Before the first luma frame since the core's reset, a
   commit is applied at once.
4. The frame reader starts a frame with ``s_luma_tuser``. Luma beats before
   the first ``tuser`` after a core reset are dropped. The vector frame must
   start after that ``tuser`` and before the frame's output row 0, and block
   row b must be in before output row 8b - 4 starts.

The frame reader may stop in mid-frame or switch its input. A ``tuser`` that
comes before the frame's last line period has ended cuts that frame short:
the block drops the frame's output rows that have not started, ends its vector
frame, drops its histogram counts, sets ``stat_flags[2]`` in every stripe
(``STRIPE_FLAGS`` bits 2, 6, 10 and 14) and runs the next frame exactly, with
no reset. The interpolator then sees an output frame that ends early and the
next frame's ``tuser`` at its usual time. Luma beats after a frame's last line
period are dropped with the same flag. A luma frame that gets no vector frame
is output on time with unspecified vectors and ``stat_flags[1]``, and the next
frame pairs as usual. The interface description, section Frames cut short or
running long, gives the exact rows. Before release 1.3, a cut after 1 to 926
beats of a line period wrote the new frame's first line into a slot that a
row still being sent was reading, so that row could have wrong vectors.

A later commit is applied at line period 4 of the next luma frame, which lies
between the previous frame's last output row and the next frame's first.
Configuration writes are refused from firmware's ``COMMIT`` until the pending
bit falls, so firmware polls it before writing the next set. After a core
reset alone the automatic commit restores the set that firmware last
committed, so firmware need not write it again. The time from ``COMMIT`` to
the pending bit's fall has not been measured.

What was not checked
--------------------

- The kit's extra DRC rules were left out at both levels, as a release does
  above 10,000 cells (runs SO10 and R4). Run X4 checked them on release 1.3's
  layouts and found no marker at either level.
- The sign-off command's extraction leaves the metal fill out, so its timing
  figures at both levels carry no fill capacitance. Run SO10 tried again with
  the command's version 1.6d, with the same result. The hand-off SPEF files
  include the fill, and flat timing on them stands in (run F2).
- The project's own checks after the top's sign-off (flat timing, the
  withdrawn-shape scan, scan shift through the 19 chains, the four-state
  reset simulation and the partition latency) ran in run SO10 at commit
  c4457ca and passed there. The release runs did not run them again. The
  four-state reset simulation now runs on the final netlists of both levels.
- The partition latency was measured on stripe 0's RTL, for the first pixel
  of each row, whose window is read last.
- Only scan shift is constrained and simulated. Capture timing, test patterns
  and fault coverage are left to the chip's test flow.
- The top's sign-off timing uses the partition's Liberty views, so its
  figures are estimates: +1.806 ns of setup and +0.093 ns of hold (run SO10).
  Flat timing across both netlists and both SPEF files, with the fill, passed
  in both modes at the slow and fast corners, with +0.464 ns of setup and
  +0.087 ns of hold, both in func (run SO10). The worst setup paths end at
  ``g_stream[2].u_stream.next_second[0][56]`` in all four stripes, and the
  worst hold path runs from the commit's ``staging[70]`` into its
  ``cfg_data[0]`` register.
- The SRAM fast view is characterized at -55 C and stands in for -40 C, so
  hold figures at the fast corner on bank paths are estimates.
- IR drop is static only. Dynamic drop and electromigration were not
  checked.
- The block was timed against the assumed drivers, loads and budgets above,
  not against the chip's real neighbours.
