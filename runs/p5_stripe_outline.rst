P5: the partition at 53% with no global-route overflow
=====================================================

The partition's core was sized again from the growth that run B1 measured
between synthesis and routing (727,440 to 834,192 um2 of cells, 1.147 in
place of the 1.20 estimate), with its height rounded down to whole rows, so
that the die stays within the outline goal of 2,875,000 um2. The core became
1,449.60 x 1,931.58 um and the die 1,469.76 x 1,954.26 um (2,872,293 um2).
Each trial below ran from the floorplan to global routing (8 threads), and
the gate before detailed routing now admits no overflow at all.

Why the column's corners overflowed
-----------------------------------

The congestion map of run B1 had its overflow in two bands east of the bank
column, and the placement picture showed why: the read datapath region, held
to the banks' height, carried 636,000 um2 of cells in 659,000 um2 (96%), while
the south 800 um of the core held almost nothing. Once the region was sized
from its members, the remaining overflow sat at the inner corners of the
channels' mouths, one or two tracks at a time, and the congestion report's
capacities and nets gave four causes:

- A TopMetal1 strap ran 18 um east of the column. Each strap takes the rails
  up through via stacks, and its gcell column kept 15 upright tracks against
  22 or 23 beside it, just where the channels' wires turn north and south.
- The column's east edge split a gcell, which kept 13 to 15 tracks.
- Repair put repeaters at the first free site east of the column, and their
  wires ran along its edge.
- Repair after the clock tree and on the global routes put buffers in both
  channels' mouths (pairs such as one at 792, 1183 and one at 782, 627), whose
  wires ran the whole way between the channels along the column.

The fixes, all in the floorplan and the cell moves that keep it:

- The region is sized from its members at 62% and centred on the banks,
  with the column centred in the core's height.
- One TopMetal1 strap runs in the halo east of the column, where no row
  needs a via stack.
- The column starts 4.64 um in from the core's edge, so that its east edge
  lies on a gcell boundary.
- A lane 70 um wide (halo and 60 um) beside the column takes no cells.
- Every repair stage moves the cells in the channels that have no net to a
  macro east of the lane, to the mean place of the pins they reach.

The hold margin of 0.1 ns, given for the SRAM inputs, had been kept at every
endpoint, and run P5c shows what it cost: 939 hold buffers, mostly on the
scan paths between neighbouring flops. Hold repair now keeps 0.03 ns at the
registers and 0.1 ns at the macros (added as hold uncertainty at their clock
pins in the layout SDC), and run P5e needed 229.

Trials
------

Setup is the flow's own at global route. Overflow is summed over the
congestion report.

===== =============================================================== ======== ========
run   change                                                          setup    overflow
===== =============================================================== ======== ========
P5a   region sized from its members, column at the core's top         +0.028   not run
      (placed only; the far rows lay 1.4 mm from the upper bank)      placed
P5b   column and region centred in the core's height                  +0.375   10
\     buffers-only blockage over each channel's mouth                 +0.401   18
\     halo of 20 um                                                   +0.379   18
\     buffers-only lane of 40 um between the channels, halo 10 um     +0.192   9
\     column's east edge on a gcell boundary                          +0.446   5
\     lane 80 um over the whole column                                +0.488   1
\     lane 120 um (overflow moved to the outer corner of bank 3)      +0.477   2
P5c   lane 80 um; routed: DRC 0, setup +0.498, hold +0.120, 53.1%,    +0.409   0
      939 hold buffers
P5d   hold margin at the macros only                                  +0.311   2
\     channels of 110 um                                              +0.465   1
\     channel cells moved to their pins' mean place                   +0.312   3
\     TopMetal1 strap in the halo                                     +0.288   1
\     region at 62%                                                   +0.497   1
\     lane without any cells, 30 um                                   +0.341   2
\     routing adjustment over the lane (it lowered the capacity)      +0.298   44
\     TopMetal1 straps at twice the pitch (reverted)                  +0.012   3
\     lane without any cells, 60 um                                   +0.261   1
\     column at the core's south edge (reverted)                      +0.226   5
P5e   channel cells moved out after every repair                      +0.300   0
===== =============================================================== ======== ========

Run P5e, routed (``make handoff-stripe gds-stripe clock-stripe``, commit
dc96678):

=============== ========= ========= ======== ===== ========== =====
stage           setup WNS setup TNS hold WNS DRC   cell area  util.
=============== ========= ========= ======== ===== ========== =====
global route    +0.300    0         +0.071   not run 826,797  52.7%
routed          +0.491    0         +0.074   0     829,037    52.8%
=============== ========= ========= ======== ===== ========== =====

The sign-off command's slack and electrical checks on this layout
(``--only slack,electrical``) passed: setup +0.430 ns, hold +0.077 ns. Its
clock figures (extracted, a corner a session): insertion delay 1.770 ns mean
at slow and 0.800 ns at fast, skew 0.151 and 0.078 ns, bank lead 0.489 and
0.243 ns.

The first global route of run P5e reached one track of overflow before its
repair and none after it, so the margin at the corners is thin. Every trial
repeats exactly at 8 threads, and the sign-off run rebuilds this layout from
the same files.
