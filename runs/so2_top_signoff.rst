SO2: whole sign-off of the top
==============================

``signoff run signoff/mvu_top.toml --record`` on the final layout of T2, with
the partition's views and GDS from B1, after the partition's own whole run
(SO1) gave SIGNOFF PASS.

A first whole run stopped on two items. Crossings found 702 crossings with no
entry: the flags and handshakes between ``clk`` and ``ring_clk``, both reset
inputs, and two held-data crossings (the histogram snapshot read by the ring
node, the configuration set copied by the core). Each is now listed by its
scheme with its reason in ``signoff/mvu_top.toml``. Electrical failed
``port_buffers`` on ``rst_n``: the port buffers skipped it and later repair
removed the slew buffer that stood there, so ``rst_n`` met the reset
synchronizer directly. Both reset ports now get a buffer of their own, kept
from repair, in the clock-tree stage. The top was rebuilt from there and run
again; the lines of that run::

    PASS  structure    6 of 6 items passed, 8 s
    PASS  crossings    7 of 7 items passed, 28 s
    PASS  electrical   19 of 19 items passed, 175 s
    PASS  slack        45 of 45 items passed, 180 s
    PASS  gatesim      14 of 14 items passed, 355 s
    PASS  ir           2 of 2 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 1022 s
    PASS  lvs          10 of 10 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 3504 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mvu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================== ==================
figure                               value
==================================== ==================
setup slack, worst mode and corner   +1.771 ns
hold slack, worst mode and corner    +0.075 ns
clock latency (mean)                 2.337 ns
clock skew (the top's registers)     0.129 ns
port skew                            0.073 ns
static IR drop                       0.109% (1.31 mV)
power (workload, with partitions)    171.2 mW
die area                             13,245,156 um2
cells, all levels                    105,275
synthesized cells of the top         6,359
==================================== ==================

The top is timed by the partition's Liberty views, as the command does for a
hardened block; flat timing across both levels is the project's own run (T2).
The level check read the partition's SIGNOFF PASS on the same GDS and RTL. The
top has 9,396 cells of its own, under the 10,000 above which the extra DRC
rules may be left out, so they ran here and passed. Density was not checked.
