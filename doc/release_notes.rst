Magdalena-MVU release notes
===========================

Magdalena-MVU is the per-pixel motion vector upsampler of a 1080p frame-rate
converter, delivered as one hard block, ``mvu_top``, on IHP SG13G2 at
118 MHz. It takes 8x8 block vectors and two luma frames and gives one vector
per pixel, at one output beat (a pixel of each of the four stripes) every two
cycles and exactly 9,600 cycles after the input row that completes it. Four
identical partitions (``mvu_stripe``), each with four 512x64 line-store SRAMs
and a 256x32 candidate field, sit in a row under the top's band of logic.

Release 1.3
-----------

Release 1.3 is the commit tagged ``release-1.3``. Its layouts were built from
an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit c4457ca, which gave SIGNOFF PASS at both levels with the
kit's density rules checked and passed every project check after them (run
SO10). The release runs (``signoff run --release``, run R4) judged the same
layouts at commit d664242, which adds only SO10's recorded figures, and gave
SIGNOFF PASS at both levels, with the planted faults caught, every recorded
figure equal to SO10's and one pending row at each level (below).

Release 1.3 mends three faults of the stripe that showed only with frames cut
short inside a line period (run M6), and measures the partition's latency
target, which no check covered before. The function is release 1.1's
wherever frames run whole. The partition changed, so both levels were laid
out again on the released floorplans, power grids and clock structures.

What changed
~~~~~~~~~~~~

- A frame whose ``tuser`` comes after 1 to 926 beats of the previous frame's
  line period t now starts in period t's line slot. It took the next slot,
  which holds the oldest line of the output row still in progress, a row that
  is sent, and overwrote it under that row, so the row had wrong vectors
  wherever its winning candidate read that line. This hit the last row of a
  whole frame cut in its successor's line period 0 or 1, as well as rows of
  the cut frame itself.
- The line schedule's overflow assertion now counts the rows that a cut drops
  in the same cycle. It fired on every legal cut at beats 1 to 926 of line
  periods 9 to R-1 with ten rows waiting, so no simulation with assertions got
  past such a cut. The logic was right.
- ``stat_flags[1]``, the vector underrun, now judges each row by the block
  rows of its own luma frame's vector frame. After a luma frame without
  vectors, cut before its row 0, it was set for the rows of the frame before,
  whose block rows were complete.
- ``make partition-latency`` measures the partition's latency on the bench's
  workload: 11 cycles from the last read of a row's window into a bank to the
  row's first vector at the partition port, against the requirements' 11.
- The four-state reset simulation of ``make signoff`` now runs on the final
  netlists of both levels, with their scan flops, clock trees and repair and
  hold buffers, as the scan shift does. It took the synthesized netlists
  before.
- The interface description and the plan state the rules that these changes
  touch, and also: the tready outputs rise at the third ``clk`` edge after
  ``rst_n`` rises, one cycle later than they said; a commit applies at line
  period 4 of the first frame whose ``tuser`` follows the ``ring_clk`` edge of
  its request, or of the first later frame that reaches it; the output
  register and FIFO hold five beats; a core reset returns the stripes to the
  reset values of ``PENALTY`` and ``FRAME_ROWS`` until the automatic commit;
  bits outside the register fields read 0; and beats past the last block row
  have no ``tlast`` check. The design already did all of these.
- The partition's global route keeps 10% of Metal4's tracks in place of 15%,
  since the new netlist left two edges one track over beside the SRAM column
  (run B2). The partition is one site (0.48 um) wider, since the floorplan
  sizes the core from the synthesized cells, and the top's die grows with it
  by 1.92 um. Both stay under the locked outline goals. The pins of both
  abstracts moved with the outline, so the chip takes them from release
  1.3's LEF.
- The top's hold ECO stage runs as before, on the new layout, and added 93
  hold buffers (43 in release 1.2).

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is the worst over the modes and the slow, typical and fast corners,
from the sign-off command unless the row says otherwise; its extraction leaves
the fill out. Release 1.2's figures are from SO9 and R3, release 1.3's from
SO10 and R4.

=============================== ======================= ======================= ======================= =======================
figure                          partition 1.2           partition 1.3           top 1.2                 top 1.3
=============================== ======================= ======================= ======================= =======================
logic cells (flops)             24,983 (8,809)          25,218 (8,815)          6,855 (2,419)           6,855 (2,419)
die (um)                        1,470.24 x 1,954.26     1,470.72 x 1,954.26     6,042.24 x 2,139.48     6,044.16 x 2,139.48
setup slack                     +0.462 ns               +0.429 ns               +1.309 ns (estimate)    +1.806 ns (estimate)
hold slack                      +0.092 ns               +0.052 ns               +0.111 ns (estimate)    +0.093 ns (estimate)
flat timing with the fill,      n/a                     n/a                     +0.526, +0.087 ns       +0.464, +0.087 ns
setup and hold
workload power                  41.24 mW                41.25 mW                174.3 mW                174.6 mW
static IR drop                  0.119%                  0.081%                  0.105%                  0.087%
wire length                     3,068,156 um            2,992,810 um            1,405,786 um            1,409,400 um
cells before fill               36,746                  36,565                  10,826                  10,478
Metal2 density                  37.51%                  37.62%                  37.06%                  37.15%
Activ density                   36.17%                  35.95%                  36.23%                  36.11%
partition latency               not measured            11 cycles               n/a                     n/a
mutants, control mutants        29 of 30, 20 of 20      29 of 30, 20 of 20      28 of 30, 19 of 20      28 of 30, 19 of 20
coverage, lines and branches    99.84%, 99.39%          99.84%, 99.40%          99.70%, 98.96%          99.70%, 98.97%
=============================== ======================= ======================= ======================= =======================

The partition's cells are counted after routing, release 1.2's on its layout
rebuilt from the tag, and the top's in its final layout, with the ECO's hold
buffers. The partition's worst hold is an input port's path at the fast corner, whose
budget the top owns, and flat timing across both levels keeps +0.087 ns.
Every layer's density is in run SO10's record.

What is open or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off command's extraction still leaves the fill out (tried again
  with its version 1.6d, run SO10), so the pending 'tool:' row of each level
  stays, and flat timing on the hand-off SPEFs stands in.
- The outline and pins of both abstracts follow the synthesized area and
  moved from release 1.2's (59 of the partition's 148 pins and 157 of the
  top's 220). A chip that placed release 1.2 must take release 1.3's LEF.
- The partition latency is measured on stripe 0's RTL, for the first pixel
  of every row, whose window is read last. It counts the cycles between the
  clock edge that registers the read and the edge that loads the output
  register; counted as register stages with both ends, the same path is 12.
- The bench's runs ``dr3_resets`` and ``dr4_gap`` fail in the four-state
  simulator on both the old and the new RTL, on unknowns that appear to come
  from never-written bank and field words. The sign-off command runs the
  bench in two states, where every run passes. The cause was not looked into
  (run M6).
- The new cases use 24 and 16 frame rows, not 40, to keep within the runs'
  time. The bench's runs took 49 to 74 s together in this release's runs,
  over the 40 s that the sign-off command asks for.
- The kit's extra DRC rules, which the release runs leave out above 10,000
  cells, gave no marker at either level of release 1.3 (run X4, 47 minutes
  for the partition and 52 for the top with four cores).
- Everything listed for release 1.2 below still holds but for its line on the
  fill's unchecked timing, which stands as above.

Rebuilding
~~~~~~~~~~

On a machine with the installed tools that ``tools/README.rst`` names and
the IHP SG13G2 kit under ``$PDK_ROOT``::

    git checkout release-1.3
    make signoff
    signoff run signoff/mvu_stripe.toml --release --out build/release/mvu_stripe
    signoff run signoff/mvu_top.toml --release --out build/release/mvu_top

rebuilds both levels from synthesis to GDS and hand-off views, signs them
off, runs the project's checks, and then runs the release bars on the same
layouts against the figures in ``runs/signoff.csv``. The flow runs at 8
threads, at which every stage repeats exactly. The clean run took 85 minutes
on a shared machine (SO10).

Release 1.2
-----------

Release 1.2 is the commit tagged ``release-1.2``. Its layouts were built from
an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 34422ea, which gave SIGNOFF PASS at both levels with the
kit's density rules checked and passed every project check after them (run
SO9). The release runs (``signoff run --release``, run R3) judged the same
layouts, the partition's at commit b9185d7 and the top's at c43fd82, neither
of which changes an input of the layout it judged, and gave SIGNOFF PASS at
both levels, with the
planted faults caught, every recorded figure equal to SO9's and one pending
row at each level (below). An earlier clean run at b7e7794 (SO8) also passed,
but its top abstract carried the supply pins only on the straps' pieces in
the band and channels; commit 34422ea made each strap one pin again.

Release 1.2 fills the block. Release 1.1 was handed over unfilled, with every
layer but GatPoly under the kit's minimum density, and the chip's fill could
not make that up, since the block's abstracts obstruct its routing layers. It
is a physical change only: the RTL, the floorplans, pins and clock trees and
the locked goals are release 1.1's.

What changed
~~~~~~~~~~~~

- The partition's flow ends with two fill stages. The filler stage leaves 480
  windows of eight rows by 30.24 um that hold no logic cell without filler
  cells, and the metal fill stage fills Metal1 to TopMetal1 and, in 64 bands
  between the top's straps, TopMetal2. Its GDS step adds 224,978 um2 of Activ
  squares outside every cell outline, most of it in those windows.
- The top's flow has a fill stage after routing on the same rules, outside the
  partitions' outlines, and TopMetal2 rows between its straps; its GDS step
  adds 213,617 um2 of Activ in the channels and margins.
- The partition's abstract now obstructs TopMetal2 over its fill bands. The
  top's TopMetal2 straps across the partitions therefore come from the
  partitions' own grid, at the same pitch and offset as before, with 390 short
  pieces joining them to the channels' straps. The straps lie where release
  1.1 had them, and each is one supply pin from end to end, as before (run
  SO8 shows why that step is needed). Every pin rectangle of both abstracts
  is release 1.1's.
- A scripted hold ECO on the routed and filled top added 43 hold buffers on
  the top's data and scan inputs, where flat timing at the fast corner had
  fallen to -0.031 ns on the top rebuilt on the filled partition's views (run
  F2). It is the only netlist change, and the partition's netlist is release
  1.1's.
- Both sign-off configurations check the kit's density rules, with twice the
  tools' time.
- The bench compiles each of its cases as a function of its own, which cut its
  build from about 15 minutes to about one (run M5). No case, check or seed
  changed.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is the worst over the modes and the slow, typical and fast corners,
from the sign-off command unless the row says otherwise; its extraction leaves
the fill out (run F2). Release 1.1's figures are from SO7 and R2, release
1.2's from SO9 and R3, with densities from the kit's density deck in the
same runs (release 1.1's partition from its layout rebuilt from the tag, run
F2, its top from run X1).

=============================== ======================= ======================= ======================= =======================
figure                          partition 1.1           partition 1.2           top 1.1                 top 1.2
=============================== ======================= ======================= ======================= =======================
setup slack                     +0.462 ns               +0.462 ns               +1.784 ns (estimate)    +1.309 ns (estimate)
hold slack                      +0.092 ns               +0.092 ns               +0.048 ns (estimate)    +0.111 ns (estimate)
flat timing with the fill,      n/a                     n/a                     +0.563, +0.043 ns       +0.526, +0.087 ns
setup and hold                                                                  (no fill)
flow's own setup, with fill     +0.560 ns (no fill)     +0.494 ns               n/a                     n/a
net capacitance, flow SPEF      465.8 pF                497.7 pF                234.3 pF                256.7 pF
workload power                  41.24 mW                41.24 mW                174.2 mW                174.3 mW
static IR drop                  0.119%                  0.119%                  0.091%                  0.105%
wire length                     3,068,156 um            3,068,156 um            1,376,102 um            1,405,786 um
placed cells                    36,741                  36,741                  10,420                  10,826
Metal2 density                  13.52%                  37.51%                  12.32%                  37.06%
Activ density                   31.89%                  36.17%                  30.76%                  36.23%
lowest metal density            5.62% (TopMetal1)       37.42% (TopMetal2)      5.58% (TopMetal1)       36.52% (Metal3)
mutants, control mutants        29 of 30, 20 of 20      29 of 30, 20 of 20      28 of 30, 19 of 20      28 of 30, 19 of 20
coverage, lines and branches    99.84%, 99.39%          99.84%, 99.39%          99.70%, 98.96%          99.70%, 98.96%
bench, RTL simulation           66 s (R2)               23.3 s (R3)             69 s (R2)               23.4 s (R3)
=============================== ======================= ======================= ======================= =======================

The partition's routing is release 1.1's, so the sign-off command, which
does not see the fill, gives release 1.1's figures there. The fill costs the
partition 6.8% more net capacitance and 66 ps of setup in the flow's own
extraction. The top lost 0.475 ns of setup on the paths into the
partitions, whose views now carry the fill. Run SO8's record has every
layer's density at both levels. The clean run took 80 minutes (SO8), with
the partition's density table 340 s and the top's 1,067 s of their DRC
checks.

What is open or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off command's extraction leaves the fill out, so its timing at
  both levels carries no fill capacitance. This is a pending row of each level
  whose reason starts with 'tool:'. Flat timing on the hand-off SPEFs, which
  include the fill, stands in.
- The kit's extra DRC rules were left out at both levels, as a release does
  above 10,000 cells. Run X3 checked them with the density rules on the same
  layouts: the partition gave no marker of
  the extra, main or density rules (21 minutes). The top's run, started with
  one core to keep within the machine's memory beside the clean and release
  runs, had not ended when the release was tagged, so the fill at the top is
  unchecked against the extra rules. Run X2 found no marker on release 1.1's
  unfilled top.
- Release 1.1's top was not measured with the density deck again; run X1's
  figures on release 1.0's top, which has the same grids and no fill, stand
  as the top's density before fill.
- GatPoly fell from 23.47% to 19.01% in the partition, since the filler cells
  taken out of the Activ windows carry poly; it is not filled and stays
  above the kit's 15%.
- A strip of about 9 um between the partitions' north edges and the band
  carries almost no Metal2 fill; the cause was not looked into.
- The hold ECO lowers the top's input delays for its repair alone, by 0.15 ns
  against the 0.13 ns that flat timing read below the top's own timing at its
  worst input. Flat hold at fast is +0.087 ns after it, and its worst paths
  now end in the ring node.
- The clean runs stood outside the project's working folder, so their lock
  check had nothing to compare; the release runs passed it.
- Everything listed for release 1.1 below still holds but for its lines on
  the bench's run time (runs M5, SO9) and on density, which this release
  closes.

Rebuilding
~~~~~~~~~~

On a machine with the installed tools that ``tools/README.rst`` names and
the IHP SG13G2 kit under ``$PDK_ROOT``::

    git checkout release-1.2
    make signoff
    signoff run signoff/mvu_stripe.toml --release --out build/release/mvu_stripe
    signoff run signoff/mvu_top.toml --release --out build/release/mvu_top

rebuilds both levels with their fill from synthesis to GDS and hand-off
views, signs them off with the density rules and runs the project's checks,
and then runs the release bars on the same layouts against the figures in
``runs/signoff.csv``. The flow runs at 8 threads, at which every stage
repeats exactly. The clean run took 41 minutes (SO9) and the release
runs 14 and 30 minutes on 15 cores.

Release 1.1
-----------

Release 1.1 is commit 3b9015d (tag ``release-1.1``). Its layouts were built
from an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 1d52571, which gave SIGNOFF PASS at both levels and
passed every project check after them (run SO7). The release runs (``signoff
run --release`` at both levels, run R2) judged the same layouts, netlists and
views at commit 3b9015d, which changes none of their inputs, only the bench,
the documents and the records, and gave SIGNOFF PASS at both levels, with
nothing open, the three planted faults caught and every recorded figure equal
to SO7's.

Release 1.1 changes the function: the block now recovers by itself, at the
next frame start and without a core reset, from a luma frame cut short by the
next ``tuser``, a frame running long, a vector frame cut short and a luma
frame whose vector frame never comes. A frame reader that stops in mid-frame
or switches input does this, and so does a ring reset under fewer than 1,080
rows, after which the reset value of ``FRAME_ROWS`` cut every frame short
until firmware committed its own set again (run M2). On release 1.0 the next
vector frame then stalled and its frame's first rows ran on the old vectors.
The change moved RTL freeze to commit 550e5f0.

What changed
~~~~~~~~~~~~

- The interface description defines every case, in a new section on frames
  cut short or running long, in new rows of the table of where requests meet
  and in a new row of the table of field-slot releases. It also gives the
  missing row for a ring reset while a confirmed commit waits.
- Each stripe counts luma frames, numbers each vector frame by the luma frame
  it belongs to, drops a cut frame's rows that have not started, and releases
  an older frame's field slots once none of its rows is left. The top ends a
  vector frame at the next luma ``tuser`` and clears its histogram counters at
  each frame's first beat.
- ``stat_flags[2]`` (``STRIPE_FLAGS`` bits 2, 6, 10 and 14) is now the luma
  length error: a line period of the wrong length, as before, and also a frame
  cut short and beats after a complete frame. No port, pin or register address
  changed.
- The partition changed, since the schedule and the field that hold the fault
  are inside it. Both levels were laid out again on the released floorplans,
  pins, power grids and clock structures. The partition's global route leaves
  Metal2 a 25% reserve in place of 30%, one track more a gcell, since the new
  netlist overflowed by one track at two channel mouths (run M4). The
  partition is one site (0.48 um) wider, since the floorplan sizes the core
  from the synthesized cells, and the top's die grows with it; both stay
  under the locked outline goals.
- Review rows DR-15 to DR-18 give each fault with the bench run that covers
  it. The new cases follow four of the bench's runs, since the sign-off
  command takes twelve runs at most; each fails on release 1.0's RTL.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing is the worst over the modes and the slow, typical and fast corners.
Release 1.0's figures are from SO4, SO5 and R1, release 1.1's from SO7 and
R2, which agree; run R2 has the full table with the worst paths.

=============================== ======================= ======================= ======================= =======================
figure                          partition 1.0           partition 1.1           top 1.0                 top 1.1
=============================== ======================= ======================= ======================= =======================
logic cells (flops)             24,788 (8,800)          24,983 (8,809)          6,832 (2,419)           6,855 (2,419)
setup slack                     +0.430 ns               +0.462 ns               +1.318 ns (estimate)    +1.784 ns (estimate)
hold slack                      +0.077 ns               +0.092 ns               +0.052 ns (estimate)    +0.048 ns (estimate)
flat timing, setup and hold     n/a                     n/a                     +0.491, +0.047 ns       +0.563, +0.043 ns
workload power                  40.07 mW                41.24 mW                170.1 mW                174.2 mW
static IR drop                  0.047%                  0.119%                  0.104%                  0.091%
die (um)                        1,469.76 x 1,954.26     1,470.24 x 1,954.26     6,040.32 x 2,139.48     6,042.24 x 2,139.48
utilization                     52.8%                   52.9%                   93.4%                   93.3%
wire length                     2,903,962 um            3,068,156 um            1,427,778 um            1,376,102 um
mutants, control mutants        29 of 30, 20 of 20      29 of 30, 20 of 20      28 of 30, 20 of 20      28 of 30, 19 of 20
coverage, lines and branches    99.83%, 99.35%          99.84%, 99.39%          99.69%, 98.92%          99.70%, 98.96%
=============================== ======================= ======================= ======================= =======================

The top's utilization counts the partitions as macros. The partition's worst
IR drop moved to a buffer near its south-east corner (1.43 mV); it stays far
under the 2.0% share. Branch coverage is at or above release 1.0's at both
levels with the bench case of commit f87d3e8, which cuts a frame in line
periods 0 and 1 right after a complete frame.

What is open or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is on a pending list, and no locked limit was found to misstate the
requirements. Everything listed for release 1.0 below still holds, with
these changes and additions:

- The top's control mutants are 19 of 20, one below release 1.0. The new
  survivor inverts ``fire`` in the schedule's count of older rows
  (``rtl/mvu_stripe_line_schedule.sv:145``) in stripe 1 alone. It is argued
  equivalent at the top's ports, not proven: the count only frees field
  slots early, a freed slot only matters once a block row's first beat is
  written into it, and stripe 1's first beat of a block row is column 47,
  which the shared vector stream cannot bring before stripe 0, whose schedule
  is the same, has freed the same slot (run R2 gives the argument). The
  partition's own run kills the same mutant, and the change put into every
  stripe fails 7 of the 12 runs at the top (run SO7). No better test was
  found.
- The stripes tell luma frames apart by a count of two bits. Four luma
  ``tuser`` beats within the ten line periods in which an older frame's rows
  still run leave what follows unspecified until the next complete frame, and
  no run covers it.
- When a frame is cut after 927 or more beats of a line period, stripe 3's
  lane of the row that has just started is unspecified, and the bench leaves
  it unchecked. A cut inside a vector frame's block row is not run.
- The bench's runs take 66 to 69 s together in the sign-off runs (R2), over
  the 40 s that the sign-off command asks for, since the twelve-run limit put the new
  cases behind four earlier runs. This lengthens the gate-level and mutant
  checks.
- The bench weaknesses of run M2 about frames cut short and the missing row
  for a ring reset while a commit waits are closed by run M4.
- The kit's extra DRC rules were left out at both levels, as a release does
  above 10,000 cells. A later run on the same layouts (run X2) checked
  them and gave no marker at either level. Density was not measured again;
  run X1's figures on release 1.0's layouts, every layer but GatPoly under
  the kit's minimum since the block carries no fill, stand as the estimate.
- The project's own checks after the top's sign-off (flat timing, the
  withdrawn-shape scan, scan shift through the 19 chains and the four-state
  reset simulation) ran in SO7 at commit 1d52571 and passed; the release
  runs did not run them again. ``make handoff`` at commit 3b9015d reran no
  layout stage.

Rebuilding
~~~~~~~~~~

::

    git checkout release-1.1
    make signoff
    signoff run signoff/mvu_stripe.toml --release --out build/release/mvu_stripe
    signoff run signoff/mvu_top.toml --release --out build/release/mvu_top

rebuilds both levels from synthesis to GDS and hand-off views, signs them off
and runs the project's checks, and then runs the release bars on the same
layouts against the figures in ``runs/signoff.csv``. The flow runs at 8
threads, at which every stage repeats exactly; the clean run took 146
minutes and the release runs 131 and 122 minutes on 15 cores, beside run X2
for part of the time.

Release 1.0
-----------

Release 1.0 is commit 5e20f8d. Its layouts were built from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit c8f587a, which gave SIGNOFF PASS on the partition (run SO4) and on the
top (run SO5) and passed the project's own checks after them. The release runs
(``signoff run --release`` at both levels, run R1) judged the same layouts,
netlists and views at commit 5e20f8d, which changes none of their inputs, and
gave SIGNOFF PASS at both levels, with nothing open, both planted faults
caught and every main figure equal to the recorded one. The RTL is frozen at
commit 3119522.

Targets and results
~~~~~~~~~~~~~~~~~~~

Timing is the worst over the modes and the slow, typical and fast corners.
SO4, SO5 and the clean run's project checks are at commit c8f587a, R1 at
5e20f8d.

================================ ========================= ============================================== ===============
target                           required                  release 1.0                                    run
================================ ========================= ============================================== ===============
core clock 118 MHz, setup        slack >= 0                partition +0.430 ns; top +1.318 ns (the        SO4, SO5, R1
                                                           partitions by their views, an estimate)
setup, flat across both levels   slack >= 0                +0.491 ns (func, slow)                         clean run
hold                             slack >= 0                partition +0.077 ns; top +0.052 ns             SO4, SO5, R1
                                                           (estimate); flat +0.047 ns (func, fast)        and clean run
throughput                       <= 2.0 cycles per pixel   2.0, on RTL and on the final netlists of       G1
                                                           both levels
latency                          exactly 9,600 cycles      9,600 on every row, RTL and final netlists     G1
static IR drop                   2.0% partition, 1.0% top  0.047% partition; 0.104% top (on the           SO4, SO5, R1
                                                           partitions' abstracts, an estimate)
partition outline                <= 2,875,000 um2, 53%     1,469.76 x 1,954.26 um, 2,872,293 um2, 52.8%   SO4, R1
top outline                      <= 12,950,000 um2, ~3:1   6,040.32 x 2,139.48 um, 12,923,144 um2, 2.82:1 SO5, R1
partition cells                  ceiling 30,000            24,788 logic cells                             SO4, R1
top's own cells                  ceiling 20,000            6,832 logic cells                              SO5, R1
DRC, LVS, antennas               clean                     clean at both levels (the kit's extra rules    SO4, SO5, R1
                                                           left out, see below)
mutants, coverage                26 of 30, 14 of 20, 90%   partition 29 of 30, control 20 of 20, lines    SO4, SO5, R1
                                                           99.83%, branches 99.35%; top 28 of 30,
                                                           control 20 of 20, lines 99.69%, branches
                                                           98.92%
workload power                   measured                  40.07 mW a partition; 170.1 mW the block       SO4, SO5, R1
                                                           (the partitions by their own runs)
withdrawn 1024x64 SRAM           in no hand-off view       in none, at either level                       clean run
scan shift, four-state reset     pass                      19 chains; no unknown control output           clean run
================================ ========================= ============================================== ===============

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds every view of both levels from the final layouts
into ``build/mvu_stripe/handoff`` and ``build/mvu_top/handoff``: GDS, LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session of its own, from the functional SDC without the port drivers),
netlist, SPEF and the SDC of each mode, and for the partition a ``.clock``
file with its registers' mean clock latency at each corner. ``make
check-withdrawn`` finds the withdrawn 1024x64 SRAM in none of them. The
integration notes describe the views, the pins, clocks, resets, scan
protocol, power connection and start-up sequence.

What is open or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is on a pending list, and no locked limit was found to misstate the
requirements. Left unchecked or weak:

- The kit's extra DRC rules were left out at both levels, as a release does
  above 10,000 cells (the top has 105,984 cells with its partitions). They last
  ran, and passed, at the top on its first outline (run SO2). Density was
  checked at neither level. A run after the release on the same layouts
  (run X1) found no marker of the extra rules at either level, and every
  layer but GatPoly under the kit's minimum density, since the block carries
  no fill.
- The top's sign-off timing, IR drop and power rest on the partition's
  Liberty views and abstract, and are estimates. Flat timing across both
  netlists and both SPEF files is the project's own run, and passed in both
  modes at slow and fast.
- The SRAM fast view is characterized at -55 C and stands in for -40 C, so
  fast-corner hold on bank paths is an estimate.
- The partition's ``.clock`` figure (1.638 ns at slow) is the registers' mean
  latency from an ideal edge at the clock pin; the functional SDC's figure
  (1.770 ns) also counts the clock port's driving cell (run R1). At the top the
  partitions' registers come 0.13 to 0.17 ns before the top's at slow and
  0.006 to 0.032 ns after them at fast (clean run); flat timing covers both.
- The global route's margin at the partition column's corners is one track
  (run P5e).
- Mutants: one survives at the partition (a lost reset of ``token_two``,
  reloaded by the first edge of any reset) and two at the top (stripe 2's
  field-read cycles, which no allowed input makes visible, and an arm of
  stripe 2's word packing that only stripe 3 uses), with the reasons in run
  M2.
- Bench weaknesses (run M2): the interface description has no row for a ring
  reset while a confirmed commit waits; a frame cut short after a ring reset
  is undefined; raising FRAME_ROWS against a vector frame that has started
  early is not tested; two branches of the ring node are not covered.
- IR drop is static only; dynamic drop and electromigration were not
  checked. Only scan shift is constrained and simulated; capture timing,
  test patterns and fault coverage are left to the chip's test flow.

Rebuilding
~~~~~~~~~~

On a machine with the installed tools that ``tools/README.rst`` names and
the IHP SG13G2 kit under ``$PDK_ROOT``::

    git checkout 5e20f8d
    make signoff
    signoff run signoff/mvu_stripe.toml --release --out build/release/mvu_stripe
    signoff run signoff/mvu_top.toml --release --out build/release/mvu_top

rebuilds both levels from synthesis to GDS and hand-off views, signs them off
and runs the project's checks, and then runs the release bars on the same
layouts against the figures in ``runs/signoff.csv``. The flow runs at 8
threads, at which every stage repeats exactly; the clean run took 71 minutes
and the release runs 36 and 33 minutes on 15 cores.
