T3: the top on the resized partition
====================================

The top was built again on the views of run P5e and on the RTL that keeps the
ring node's committed set apart from its working registers (commit 3119522):
``make final-top handoff-top flat-timing``, 8 threads. Four partitions of
1,469.76 x 1,954.26 um in a row with 40 um channels, the north band of 34
rows and 20 um margins give a die of 6,040.32 x 2,139.48 um (12,923,144 um2,
2.82:1), against the outline goal of 12,950,000 um2. The top's own logic grew
from 6,123 to 6,832 cells after synthesis, mostly the 233 flops of the
committed set and their enables.

Flat hold at the vector outputs
-------------------------------

Run T2 read +0.072 ns of hold at the ``m_vout`` ports at the fast corner in
the top's own analysis, and +0.008 ns in flat timing. Port budgets count from
the mean clock arrival of the registers. The top's own analysis sees the
partitions as macros and takes the mean over the top's 1,872 registers, while
flat timing takes it over all 37,072, so it follows the partitions'
registers. The clock tree step balanced each partition pin against the middle
of its view's shortest and longest insertion delay, but the shortest is the
banks' early clock, so that middle lay about 0.2 ns before the registers'
mean, and the partitions' registers ran behind the top's. In flat timing the
reference register was then later, and so was the required time of every
output's hold check.

The partition's view stage now writes the registers' mean latency at each
corner beside its Liberty file, and the top balances the partitions to that
at the slow corner. The two analyses now agree to within the partitions'
spread:

========================================= ============== ==============
figure                                    run T2         run T3
========================================= ============== ==============
partitions' registers less the top's,     not measured   -0.13 to -0.17
slow, final layout (ns)
the same at fast (ns)                     about +0.2     +0.006 to +0.032
top's own hold at fast (ns)               +0.072         +0.064
flat hold at fast, func (ns)              +0.008         +0.047
worst flat hold endpoint                  ``m_vout_tdata[57]``  ``scan_in[17]`` to a
                                                         histogram register
========================================= ============== ==============

Run T2's fast figure comes from its flat timing report, where the top's
output registers were clocked at 0.92 to 0.95 ns and a partition register
at 1.16 ns.

Figures by stage
----------------

The top's own figures, from its flow, with the partitions by their views.

============== ========= ========= ========= ========= ======== ===== ========
stage          setup     setup     hold      hold      overflow DRC   cell area
               slow (ns) fast (ns) slow (ns) fast (ns)                (um2)
============== ========= ========= ========= ========= ======== ===== ========
placed         +1.554    not run   not run   not run   not run  no    214,896
clock tree     +1.389    +3.086    +0.231    +0.059    not run  no    227,018
global route   +1.640    +3.034    +0.240    +0.058    0        no    242,466
routed, final  +1.545    +3.140    +0.246    +0.064    no       0     242,471
============== ========= ========= ========= ========= ======== ===== ========

Flat timing of both netlists with their SPEF (``make flat-timing``): func
slow setup +0.491 ns, func fast hold +0.047 ns, shift slow setup +18.432 ns,
shift fast hold +0.047 ns. The sign-off command's slack and electrical checks
on the top (``--only slack,electrical``) passed: setup +1.318 ns, hold
+0.052 ns.

The top's Liberty views, a corner a session (setup and hold in the view's own
session): slow +1.549 and +0.234 ns, typical +2.711 and +0.108 ns, fast
+3.097 and +0.046 ns.

At slow the partitions' registers now run 0.13 to 0.17 ns ahead of the top's
on the final layout, against 0.01 to 0.05 ns after the tree step, because
the later repair and routing lengthened the top's own branches. This costs
the paths into the partitions nothing (+1.5 ns of setup at the top) and is
left as it is.
