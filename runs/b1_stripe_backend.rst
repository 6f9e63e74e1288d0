B1: the partition from placement to GDS
=======================================

The partition's first pass through the clock tree, global and detailed
routing, fill, GDS and hand-off views (``make handoff-stripe gds-stripe``,
8 threads). The first global route overflowed by 150,338 tracks on a quarter
of the die, and layer adjustments changed little. The congestion map showed
two causes, each fixed in the floorplan before the run recorded here:

- The read datapath region holds its members, but its patterns caught only
  named registers, so the gates between them were pushed to the region's edge
  and every one of their wires crossed it. The floorplan now adds members by
  connection (the gates on the macros' outputs, those feeding their inputs, and
  the gates behind a member register), plus the input packing and the line
  schedule, whose head-pointer loop had wrapped round the bank column.
- Each bank channel carries 282 signals out on Metal3 and Metal5, and the
  channel mouths were full. The channels widened from 80 to 96 um.

The first routed run also showed 1,836 Metal5 spacing markers, all in the
grid: the Metal5 strap offset placed a strap's edge, not its centre, midway
between rails. The offset is now 1.89 um.

============== ========== ========== ======== ======== ===== ========== =====
stage          setup WNS  setup TNS  hold WNS overflow DRC   cell area  util.
============== ========== ========== ======== ======== ===== ========== =====
placed         +0.256     0          not run  not run  no    not run    50%
tree           -0.193     -0.193     0.076    no       no    828,851    51.4%
tree repair    +0.277     0          0.088    no       no    822,288    51.2%
global route   +0.335     0          0.100    45       no    827,620    51.4%
routed         +0.251     0          0.096    no       0     834,192    51.6%
final, fill    +0.251     0          0.096    no       0     834,192    51.6%
============== ========== ========== ======== ======== ===== ========== =====

Figures from the flow's own extraction (slow setup, hold over slow and fast).
The global route's gate admits up to 100 overflow; the 45 left are single
tracks at the column's corners, and detailed routing was clean. This departs
from starting detailed routing with no overflow, and is listed as such.

The early bank branch taps the net behind the tree's root buffer: a driver, a
splitter at the column's east edge midway between the channels, one buffer in
each channel and one delay stage tuned on the global route's parasitics. On
the final layout (``make clock-stripe``, extracted parasitics, a corner a
session):

=============================== ========== ==========
figure                          slow       fast
=============================== ========== ==========
insertion delay, mean (ns)      1.587      0.737
skew over 8,800 registers (ns)  0.209      0.101
bank lead (ns)                  0.462      0.188
=============================== ========== ==========

Sign-off's slack, electrical, placement, routing and antenna checks pass on
this layout (setup +0.193 ns, hold +0.100 ns at its own extraction, which reads
long wires up to 0.5 ns slower than the flow's: the flow now extracts with the
kit LEF's via resistance and repairs the routed design with 0.5 ns of setup
margin). Die 1,488.48 x 1,980.72 um (2,948,253 um2), core 2,875,000 um2,
routed utilization 51.6%.
